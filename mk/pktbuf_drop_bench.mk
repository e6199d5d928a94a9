PKTBUF_DROP_BENCH_ROOT := $(patsubst %/mk/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PKTBUF_DROP_BENCH_JOBS ?= 3

# Every case of the testbench in designs/pktbuf_drop/design.json, with the kit's memory models
.PHONY: pktbuf-drop-bench
pktbuf-drop-bench:
	python3 $(PKTBUF_DROP_BENCH_ROOT)/scripts/design_bench.py $(PKTBUF_DROP_BENCH_ROOT)/designs/pktbuf_drop/design.json \
	  $(PKTBUF_DROP_BENCH_ROOT)/build/pktbuf_drop_bench --jobs $(PKTBUF_DROP_BENCH_JOBS)
