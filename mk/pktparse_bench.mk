PKTPARSE_BENCH_ROOT := $(patsubst %/mk/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PKTPARSE_BENCH_JOBS ?= 3

# Every case of the testbench in designs/pktparse/design.json, built with Verilator as sign-off builds it
.PHONY: pktparse-bench
pktparse-bench:
	python3 $(PKTPARSE_BENCH_ROOT)/scripts/design_bench.py $(PKTPARSE_BENCH_ROOT)/designs/pktparse/design.json \
	  $(PKTPARSE_BENCH_ROOT)/build/pktparse_bench --jobs $(PKTPARSE_BENCH_JOBS)
