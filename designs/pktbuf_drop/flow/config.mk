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

# ROUTING
# The timing repair on the routed layout (post_route_repair.tcl) extracts it as
# signoff does, repairs setup by sizing and pin swaps past a margin and hold,
# and routes again only the changed nets and those beside the changed cells,
# every other net keeping its wires, in rounds until the extraction meets
# (runs/pktbuf_drop/start.md, d13 to d16). PKTBUF_POST_ROUTE_REPAIR=0 leaves it
# out. The driver's files that the reroute sources are listed so that the
# stage runner digests them; the frozen runner names no stage for these
# settings, so a change to any of them builds the block again from synthesis.
export PKTBUF_POST_ROUTE_REPAIR ?= 1
ifeq ($(PKTBUF_POST_ROUTE_REPAIR),1)
export POST_DETAIL_ROUTE_TCL          = $(PKTBUF_DROP_FLOW)/post_route_repair.tcl
export PKTBUF_RCX_RULES               = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
export PKTBUF_POST_ROUTE_SETUP_MARGIN ?= 0.1
export PKTBUF_POST_ROUTE_SETUP_ARGS   ?= -skip_buffering -skip_gate_cloning
export PKTBUF_POST_ROUTE_HOLD_MARGIN  ?= 0
export PKTBUF_POST_ROUTE_ROUNDS       ?= 3
export PKTBUF_POST_ROUTE_DRIVER       = $(sort $(wildcard $(abspath $(PKTBUF_DROP_HOME)/../..)/driver/*.tcl))
endif
