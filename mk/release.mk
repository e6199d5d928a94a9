RELEASE_ROOT := $(patsubst %/mk/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

# RELEASE
# Every full-size result from committed files: the three chains, each to its judge, one after the other. The dropped
# block's chain replays the change list of the full block's finishing run, so it comes last. A chain whose judge
# misses a bar exits non-zero; the next chain still runs, and the release then fails as a whole. The reduced block's
# results are made by `make ci`.
RELEASE_CHAINS = pktbuf-chain pktparse-chain pktbuf-drop-chain

.PHONY: release
release:
	status=0; for chain in $(RELEASE_CHAINS); do \
	  $(MAKE) --no-print-directory -C $(RELEASE_ROOT) $$chain || { status=1; echo "release: $$chain failed"; }; \
	done; exit $$status
