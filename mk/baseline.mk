BASELINE_ROOT := $(patsubst %/mk/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
BASELINE_STEP = cd $(BASELINE_ROOT) && tclsh baseline/baseline.tcl
BASELINE_MAKE = $(MAKE) --no-print-directory -C $(BASELINE_ROOT) -f mk/baseline.mk

# BLOCKS
# Every block of scripts/blocks.txt by its flow name. Its targets are named with dashes (pktbuf-small-baseline).
BLOCKS := $(shell awk '$$1 !~ /^\#/ && NF { print $$1 }' $(BASELINE_ROOT)/scripts/blocks.txt)

# Each step keeps its result while the content of its inputs is unchanged. The two sign-off runs and the two
# antenna decks share 6 cores, three steps at a time. The tolerance's reroutes run three at a time on 2 threads each,
# and each then times its layout in two one-thread sessions.
define block_baseline
.PHONY: $(2)-baseline
$(2)-baseline:
	$(BASELINE_MAKE) -j 3 baseline-$(1)
endef

$(foreach block,$(BLOCKS),$(eval $(call block_baseline,$(block),$(subst _,-,$(block)))))

# The owner script, fill and single-cut count alone, which the finishing run needs before it starts
.PHONY: pktbuf-small-owner
pktbuf-small-owner:
	$(BASELINE_MAKE) baseline-pktbuf_small-count

# The judges of the start alone, which need no owner script and so can run beside it, and those of the baseline
# layout alone, once its count is made. pktbuf-small-baseline then keeps both and writes the figures.
.PHONY: pktbuf-small-baseline-start pktbuf-small-baseline-layout
pktbuf-small-baseline-start:
	$(BASELINE_MAKE) -j 3 baseline-pktbuf_small-signoff-start baseline-pktbuf_small-antenna-start \
	  baseline-pktbuf_small-tiles-start

pktbuf-small-baseline-layout:
	$(BASELINE_MAKE) -j 3 baseline-pktbuf_small-signoff-baseline baseline-pktbuf_small-antenna-baseline \
	  baseline-pktbuf_small-tiles-baseline

# BASELINE AND ITS JUDGES
define baseline_block
.PHONY: baseline-$(1) baseline-$(1)-owner baseline-$(1)-fill baseline-$(1)-count baseline-$(1)-gds
.PHONY: baseline-$(1)-signoff-start baseline-$(1)-signoff-baseline baseline-$(1)-antenna-start
.PHONY: baseline-$(1)-antenna-baseline baseline-$(1)-tiles-start baseline-$(1)-tiles-baseline
baseline-$(1): baseline-$(1)-count baseline-$(1)-signoff-start baseline-$(1)-signoff-baseline \
  baseline-$(1)-antenna-start baseline-$(1)-antenna-baseline baseline-$(1)-tiles-start baseline-$(1)-tiles-baseline
	$(BASELINE_STEP) figures $(1) start
	$(BASELINE_STEP) figures $(1) baseline

baseline-$(1)-owner:
	$(BASELINE_STEP) owner $(1)

baseline-$(1)-fill: baseline-$(1)-owner
	$(BASELINE_STEP) fill $(1)

baseline-$(1)-count: baseline-$(1)-fill
	$(BASELINE_STEP) count $(1)

baseline-$(1)-gds: baseline-$(1)-count
	$(BASELINE_STEP) gds $(1)

baseline-$(1)-signoff-start:
	$(BASELINE_STEP) signoff $(1) start

baseline-$(1)-signoff-baseline: baseline-$(1)-gds
	$(BASELINE_STEP) signoff $(1) baseline

baseline-$(1)-antenna-start:
	$(BASELINE_STEP) antenna $(1) start

baseline-$(1)-antenna-baseline: baseline-$(1)-gds
	$(BASELINE_STEP) antenna $(1) baseline

baseline-$(1)-tiles-start:
	$(BASELINE_STEP) tiles $(1) start

baseline-$(1)-tiles-baseline: baseline-$(1)-gds
	$(BASELINE_STEP) tiles $(1) baseline
endef

# TIMING TOLERANCE
# The block's own figure from ten reroutes of 0.1% of its nets. A block joins with one line below.
TOLERANCE_RUNS := 1 2 3 4 5 6 7 8 9 10

define tolerance_block
.PHONY: $(subst _,-,$(1))-tolerance tolerance-$(1) tolerance-$(1)-start
.PHONY: $(foreach run,$(TOLERANCE_RUNS),tolerance-$(1)-$(run))
$(subst _,-,$(1))-tolerance:
	$(BASELINE_MAKE) -j 3 tolerance-$(1)

tolerance-$(1): $(foreach run,$(TOLERANCE_RUNS),tolerance-$(1)-$(run))
	$(BASELINE_STEP) tolerance $(1)

tolerance-$(1)-start:
	$(BASELINE_STEP) reroute $(1) start

$(foreach run,$(TOLERANCE_RUNS),tolerance-$(1)-$(run)): tolerance-$(1)-start
	$(BASELINE_STEP) reroute $(1) $$(subst tolerance-$(1)-,,$$@)
endef

$(foreach block,$(BLOCKS),$(eval $(call baseline_block,$(block))))
$(foreach block,$(BLOCKS),$(eval $(call tolerance_block,$(block))))
