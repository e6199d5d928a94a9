LIHIR_ROOT := $(patsubst %/mk/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

# FINISHING RUNS
# Each run writes the block's configuration into build/BLOCK/finish and runs again only when the content of an input
# has changed.
.PHONY: pktbuf-finish pktbuf-small-finish
pktbuf-finish:
	$(MAKE) --no-print-directory -C $(LIHIR_ROOT) engine JOBS=4
	cd $(LIHIR_ROOT) && tclsh scripts/judge/finish.tcl pktbuf

pktbuf-small-finish:
	$(MAKE) --no-print-directory -C $(LIHIR_ROOT) engine JOBS=4
	cd $(LIHIR_ROOT) && tclsh scripts/judge/finish.tcl pktbuf_small

# JUDGES
# Every bar of the specification on the finished layout, in fresh processes, against the start and the baseline.
# A finishing run that failed is judged as far as it got, so its failure does not stop the judge, which then fails
# on its own.
.PHONY: pktbuf-judge pktbuf-small-judge
pktbuf-judge: pktbuf-baseline
	-$(MAKE) --no-print-directory -C $(LIHIR_ROOT) pktbuf-finish
	cd $(LIHIR_ROOT) && tclsh scripts/judge.tcl pktbuf

pktbuf-small-judge: pktbuf-small-baseline
	-$(MAKE) --no-print-directory -C $(LIHIR_ROOT) pktbuf-small-finish
	cd $(LIHIR_ROOT) && tclsh scripts/judge.tcl pktbuf_small

# FULL-SIZE CHAIN
# The start, its tolerance, the baseline, the finishing run and the judge of the full block, one after the other.
# Each step keeps its result while the content of its inputs is unchanged, so a release from a clean checkout runs
# them all.
.PHONY: pktbuf-chain
pktbuf-chain:
	$(MAKE) --no-print-directory -C $(LIHIR_ROOT) pktbuf-start
	$(MAKE) --no-print-directory -C $(LIHIR_ROOT) pktbuf-tolerance
	$(MAKE) --no-print-directory -C $(LIHIR_ROOT) pktbuf-judge

# REPLAY
# The reduced block's change list replayed onto its own start must give the layout that the run finished with.
PKTBUF_SMALL_REPLAY_FLAGS ?= --no-rounds
.PHONY: pktbuf-small-replay
pktbuf-small-replay:
	$(MAKE) --no-print-directory -C $(LIHIR_ROOT) engine JOBS=4
	cd $(LIHIR_ROOT) && bash scripts/replay_check.sh $(PKTBUF_SMALL_REPLAY_FLAGS) build/pktbuf_small/finish \
	  build/pktbuf_small/results build/pktbuf_small/replay
