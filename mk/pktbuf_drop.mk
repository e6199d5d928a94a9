PKTBUF_DROP_ROOT := $(patsubst %/mk/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PKTBUF_DROP_CORES ?= 8

# The drop is built by the release's stage runner from its own configuration,
# which includes the release's frozen settings.
.PHONY: pktbuf-drop-start
pktbuf-drop-start:
	$(STAGE_ENV) tclsh $(PKTBUF_DROP_ROOT)/designs/pktbuf/flow/stages.tcl $(PKTBUF_DROP_ROOT)/designs/pktbuf_drop/flow/config.mk \
	  $(PKTBUF_DROP_ROOT)/build/pktbuf_drop $(PKTBUF_DROP_CORES)

# The placement picture for the documents, drawn from the start's final database as pktbuf's pictures are
.PHONY: pktbuf-drop-image
pktbuf-drop-image:
	IMAGE_ODB=$(PKTBUF_DROP_ROOT)/build/pktbuf_drop/results/ihp-sg13g2/pktbuf_drop/base/6_final.odb \
	  IMAGE_PNG=$(PKTBUF_DROP_ROOT)/doc/img/pktbuf_drop_placement.png $(PKTBUF_IMAGE)
