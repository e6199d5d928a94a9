SHELL := /bin/bash
JOBS ?= $(shell nproc)
# OpenROAD's OpenMP threads spin while they wait. Beside ten busy processes global placement took 84 to 158 s so,
# against 14 to 43 s when they sleep (runs/ci.md), so waiting threads sleep unless the environment says otherwise.
# Detailed routing alone pays about 15% for it.
export OMP_WAIT_POLICY ?= PASSIVE
CMAKE_BUILD := build/cmake

.PHONY: all engine test-blocks unit ci clean-engine

all: engine

# ENGINE
# Targets that run side by side each build the engine first, so one build at a time holds the folder.
engine:
	mkdir -p $(CMAKE_BUILD)
	flock $(CMAKE_BUILD).lock sh -c 'cmake -S . -B $(CMAKE_BUILD) -DCMAKE_BUILD_TYPE=Release >/dev/null && \
	  cmake --build $(CMAKE_BUILD) -j $(JOBS)'

# Several tests read our routed test blocks of tests/cases/block_*, each built once into build/NAME
test-blocks:
	scripts/test_blocks.sh

unit: engine test-blocks
	ctest --test-dir $(CMAKE_BUILD) --output-on-failure -j $(JOBS)

clean-engine:
	rm -rf $(CMAKE_BUILD)

# BLOCKS, BASELINE, FINISHING RUNS
-include mk/*.mk

# CI
ci:
	bash scripts/ci.sh
