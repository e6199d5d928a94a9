export DESIGN_NAME     = pktbuf
export DESIGN_NICKNAME = pktbuf_drop

PKTBUF_DROP_FLOW := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PKTBUF_DROP_HOME := $(abspath $(PKTBUF_DROP_FLOW)/..)
PKTBUF_RELEASE   := $(abspath $(PKTBUF_DROP_HOME)/../pktbuf)

# SYNTHESIS
# The release's modules that the drop leaves unchanged, and the drop's own
PKTBUF_RTL = $(addprefix $(PKTBUF_RELEASE)/rtl/,pktbuf_allocator.sv pktbuf_async_fifo.sv pktbuf_counter.sv \
  pktbuf_link.sv pktbuf_port_in.sv pktbuf_port_out.sv pktbuf_reset_sync.sv pktbuf_round_robin.sv pktbuf_sync.sv) \
  $(addprefix $(PKTBUF_DROP_HOME)/rtl/,pktbuf.sv pktbuf_express.sv pktbuf_ingress.sv pktbuf_regs.sv pktbuf_reset_tree.sv \
  pktbuf_scheduler.sv)

include $(PKTBUF_RELEASE)/flow/config.mk

# FLOORPLAN
# The express queue's site: its lower left corner in um, and its orientation,
# at the right end of the logic band, which leaves the band whole between the
# banks (trials d5 to d12)
export PKTBUF_EXPRESS_SITE ?= 2202.24 283.50 R0
export MACRO_PLACEMENT_TCL = $(PKTBUF_DROP_FLOW)/macro_place.tcl
