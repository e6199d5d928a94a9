LIHIR_ROOT := $(patsubst %/mk/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

$(if $(BLOCKS),,$(error mk/lihir.mk needs the blocks that mk/baseline.mk reads, so it must be read after it))

# FINISHING RUNS
# Each run writes the block's configuration into its folder and runs again only when the content of an input has
# changed. A block whose row in scripts/blocks.txt names a change list is finished by the replay of that list and the
# rounds after it, in build/BLOCK/finish, and its fresh run on the same start goes to build/BLOCK/fresh for the run
# time.
BLOCK_REPLAYS := $(shell awk '$$1 !~ /^\#/ && NF && $$5 != "-" { print $$1 "=" $$5 }' $(LIHIR_ROOT)/scripts/blocks.txt)

define finish_block
.PHONY: $(2)-finish
$(2)-finish:
	$$(MAKE) --no-print-directory -C $(LIHIR_ROOT) engine JOBS=4
	cd $(LIHIR_ROOT) && tclsh scripts/judge/finish.tcl $(1)
endef

define replay_block
.PHONY: $(2)-finish $(2)-replay $(2)-fresh
$(2)-finish: $(2)-replay

$(2)-replay:
	$$(MAKE) --no-print-directory -C $(LIHIR_ROOT) engine JOBS=4
	cd $(LIHIR_ROOT) && tclsh scripts/judge/finish.tcl $(1) build/$(1)/finish $(3)

$(2)-fresh:
	$$(MAKE) --no-print-directory -C $(LIHIR_ROOT) engine JOBS=4
	cd $(LIHIR_ROOT) && tclsh scripts/judge/finish.tcl $(1) build/$(1)/fresh
endef

block_replays = $(patsubst $(1)=%,%,$(filter $(1)=%,$(BLOCK_REPLAYS)))
$(foreach block,$(BLOCKS),$(if $(call block_replays,$(block)),\
  $(eval $(call replay_block,$(block),$(subst _,-,$(block)),$(call block_replays,$(block)))),\
  $(eval $(call finish_block,$(block),$(subst _,-,$(block))))))

# JUDGES AND CHAINS
# Every bar of the specification on the finished layout, in fresh processes, against the start and the baseline.
# A finishing run that failed is judged as far as it got, so its failure does not stop the judge, which then fails
# on its own. A chain makes the start, its tolerance, the baseline, the finishing run and the judge one after the
# other. Each step keeps its result while the content of its inputs is unchanged, so a release from a clean checkout
# runs them all.
define judge_block
.PHONY: $(2)-judge $(2)-chain
$(2)-judge: $(2)-baseline
	-$$(MAKE) --no-print-directory -C $(LIHIR_ROOT) $(2)-finish
	cd $(LIHIR_ROOT) && tclsh scripts/judge.tcl $(1)

$(2)-chain:
	$$(MAKE) --no-print-directory -C $(LIHIR_ROOT) $(2)-start
	$$(MAKE) --no-print-directory -C $(LIHIR_ROOT) $(2)-tolerance
	$$(MAKE) --no-print-directory -C $(LIHIR_ROOT) $(2)-judge
endef

$(foreach block,$(BLOCKS),$(eval $(call judge_block,$(block),$(subst _,-,$(block)))))

# REPLAY
# The reduced block's change list replayed onto its own start must give the layout that the run finished with. A list
# of an older version takes what it lacks from the finished layout (--resign).
PKTBUF_SMALL_REPLAY_FLAGS ?= --no-rounds --resign
.PHONY: pktbuf-small-replay
pktbuf-small-replay:
	$(MAKE) --no-print-directory -C $(LIHIR_ROOT) engine JOBS=4
	cd $(LIHIR_ROOT) && bash scripts/replay_check.sh $(PKTBUF_SMALL_REPLAY_FLAGS) build/pktbuf_small/finish \
	  build/pktbuf_small/results build/pktbuf_small/replay

# RENAME-ONLY REPLAY
# The full block's change list replayed onto its start with every generated instance and net renamed, outside CI.
# Every entry must apply, and the replayed layout must be the finished one but for names. The replay's checks give
# the router's checker twice the threads, so 3 threads take 6 cores.
PKTBUF_RENAME_FINISH ?= build/pktbuf/finish
PKTBUF_RENAME_START ?= build/pktbuf/results/ihp-sg13g2/pktbuf/base
PKTBUF_RENAME_THREADS ?= 3
.PHONY: pktbuf-rename-replay
pktbuf-rename-replay:
	$(MAKE) --no-print-directory -C $(LIHIR_ROOT) engine JOBS=4
	cd $(LIHIR_ROOT) && REPLAY_THREADS=$(PKTBUF_RENAME_THREADS) bash scripts/rename_replay.sh $(PKTBUF_RENAME_FINISH) \
	  $(PKTBUF_RENAME_START) build/pktbuf/rename_replay
