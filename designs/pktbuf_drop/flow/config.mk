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
# PKTBUF_POST_ROUTE_REPAIR=1 extracts the routed layout as signoff extracts it,
# repairs setup on those parasitics past a margin and routes every signal net
# again (post_route_repair.tcl). It is off: the trials that used it lost their
# repair to the new route (runs/pktbuf_drop/start.md, d11 and d12). The flow
# erases the global router's settings before detailed routing, so the hook gets
# its own copies.
ifeq ($(PKTBUF_POST_ROUTE_REPAIR),1)
export POST_DETAIL_ROUTE_TCL          = $(PKTBUF_DROP_FLOW)/post_route_repair.tcl
export PKTBUF_RCX_RULES               = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
export PKTBUF_POST_ROUTE_SETUP_MARGIN ?= 0.4
export PKTBUF_POST_ROUTE_HOLD_MARGIN  ?= 0
export PKTBUF_PRE_GLOBAL_ROUTE_TCL    = $(PRE_GLOBAL_ROUTE_TCL)
export PKTBUF_GLOBAL_ROUTE_ARGS       = $(GLOBAL_ROUTE_ARGS)
endif
