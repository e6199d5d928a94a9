PKTBUF_SMALL_BENCH_ROOT := $(patsubst %/mk/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

# The reduced block's bench, short enough for CI; PKTBUF_SMALL_BENCH_CORES cores build it and run it
.PHONY: pktbuf-small-bench
pktbuf-small-bench:
	$(PKTBUF_SMALL_BENCH_ROOT)/designs/pktbuf_tb/run_small_bench.sh
