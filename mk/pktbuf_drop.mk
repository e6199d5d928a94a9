PKTBUF_DROP_ROOT := $(patsubst %/mk/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PKTBUF_DROP_CORES ?= 8

# The drop is built by the release's stage runner from its own configuration,
# which includes the release's frozen settings.
.PHONY: pktbuf-drop-start
pktbuf-drop-start:
	$(STAGE_ENV) tclsh $(PKTBUF_DROP_ROOT)/designs/pktbuf/flow/stages.tcl $(PKTBUF_DROP_ROOT)/designs/pktbuf_drop/flow/config.mk \
	  $(PKTBUF_DROP_ROOT)/build/pktbuf_drop $(PKTBUF_DROP_CORES)
