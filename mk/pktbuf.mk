PKTBUF_ROOT := $(patsubst %/mk/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PKTBUF_FLOW = $(PKTBUF_ROOT)/designs/pktbuf/flow
# A variable given on an outer make's command line (JUDGE_CORES, say) reaches the flow through the environment and
# would change every stage's digest, so the stage runner starts without any of them.
STAGE_ENV = env -u MAKEFLAGS -u MAKEOVERRIDES -u MFLAGS \
  $(strip $(foreach variable,$(.VARIABLES),$(if $(filter command line,$(origin $(variable))),-u $(variable))))
PKTBUF_STAGES = $(STAGE_ENV) tclsh $(PKTBUF_FLOW)/stages.tcl

.PHONY: pktbuf-start pktbuf-small-start
pktbuf-start:
	$(PKTBUF_STAGES) $(PKTBUF_FLOW)/config.mk $(PKTBUF_ROOT)/build/pktbuf 8

PKTBUF_SMALL_CORES ?= 4
PKTBUF_SMALL_ROUTE_CORES ?= $(PKTBUF_SMALL_CORES)

# The reduced block is judged with a copy of the design description whose top
# is the reduced wrapper. Detailed routing gains from more threads than the
# stages before it, whose timing repair runs slower with over 8 threads on this
# kind of machine (runs/ci.md); the thread count changes no result.
pktbuf-small-start:
	$(PKTBUF_STAGES) $(PKTBUF_FLOW)/config_small.mk $(PKTBUF_ROOT)/build/pktbuf_small $(PKTBUF_SMALL_CORES) --to grt
	$(PKTBUF_STAGES) $(PKTBUF_FLOW)/config_small.mk $(PKTBUF_ROOT)/build/pktbuf_small $(PKTBUF_SMALL_ROUTE_CORES)
	sed -e 's|"top": "pktbuf"|"top": "pktbuf_small"|' \
	  -e 's|\("designs/pktbuf/rtl/pktbuf.sv"\)|\1, "designs/pktbuf/rtl/pktbuf_small.sv"|' \
	  -e 's|flow/config.mk|flow/config_small.mk|' \
	  $(PKTBUF_ROOT)/designs/pktbuf/design.json > $(PKTBUF_ROOT)/build/pktbuf_small/design.json

# Placement pictures for the documents, drawn from the final databases
PKTBUF_IMAGE = QT_QPA_PLATFORM=offscreen IMAGE_WIDTH=1000 openroad -no_init -exit $(PKTBUF_FLOW)/placement_image.tcl

.PHONY: pktbuf-images
pktbuf-images:
	IMAGE_ODB=$(PKTBUF_ROOT)/build/pktbuf/results/ihp-sg13g2/pktbuf/base/6_final.odb \
	  IMAGE_PNG=$(PKTBUF_ROOT)/doc/img/pktbuf_placement.png $(PKTBUF_IMAGE)
	IMAGE_ODB=$(PKTBUF_ROOT)/build/pktbuf_small/results/ihp-sg13g2/pktbuf_small/base/6_final.odb \
	  IMAGE_PNG=$(PKTBUF_ROOT)/doc/img/pktbuf_small_placement.png $(PKTBUF_IMAGE)
