export PLATFORM         = ihp-sg13g2
export DESIGN_NAME     ?= pktbuf
export DESIGN_NICKNAME ?= $(DESIGN_NAME)

PKTBUF_FLOW := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PKTBUF_HOME := $(abspath $(PKTBUF_FLOW)/..)

# SYNTHESIS
PKTBUF_RTL ?= $(sort $(wildcard $(PKTBUF_HOME)/rtl/*.sv $(PKTBUF_HOME)/rtl/*.v))
export VERILOG_FILES       = $(PKTBUF_RTL)
export SYNTH_HDL_FRONTEND  = slang
export SDC_FILE            = $(PKTBUF_FLOW)/pktbuf.sdc
export PKTBUF_SDC          = $(SDC_FILE)

# The shortest period in steps of 0.1 ns at which the routed start meets
# timing in signoff. The reduced block gives its own.
export PKTBUF_CORE_PERIOD ?= 7.3

# ABC's area script maps the bank read path as fast as its delay script here.
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = $(shell echo "$(PKTBUF_CORE_PERIOD) * 1000 / 1" | bc)

# ABC leaves about one buffer for every logic cell. They are removed at the
# floorplan and the resizer buffers again where it needs to.
export REMOVE_ABC_BUFFERS = 1

# MEMORIES
PKTBUF_SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
PKTBUF_SRAMS    = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist

export ADDITIONAL_LEFS      = $(foreach m,$(PKTBUF_SRAMS),$(PKTBUF_SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS       = $(foreach m,$(PKTBUF_SRAMS),$(PKTBUF_SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_LIBS      = $(foreach m,$(PKTBUF_SRAMS),$(PKTBUF_SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_TYP_LIBS  = $(ADDITIONAL_LIBS)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(PKTBUF_SRAMS),$(PKTBUF_SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(PKTBUF_SRAMS),$(PKTBUF_SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)

# Both corners are repaired in one session, so that hold is fixed at fast and setup at slow.
export CORNERS = slow fast

# FLOORPLAN
PKTBUF_DIE_WIDTH  ?= 2460
PKTBUF_DIE_HEIGHT ?= 690
export DIE_AREA  = 0 0 $(PKTBUF_DIE_WIDTH) $(PKTBUF_DIE_HEIGHT)
export CORE_AREA = 20.16 22.68 $(shell echo "$(PKTBUF_DIE_WIDTH) - 20.16" | bc) $(shell echo "$(PKTBUF_DIE_HEIGHT) - 22.68" | bc)

export MACRO_PLACE_HALO    = 40 40
export MACRO_PLACEMENT_TCL = $(PKTBUF_FLOW)/macro_place.tcl
export TAPCELL_TCL         = $(PKTBUF_FLOW)/tapcell.tcl
export PDN_TCL             = $(PKTBUF_FLOW)/pdn.tcl
export MAKE_TRACKS         = $(PKTBUF_FLOW)/make_tracks.tcl
export FASTROUTE_TCL       = $(PKTBUF_FLOW)/fastroute.tcl
export IO_CONSTRAINTS      = $(PKTBUF_FLOW)/io.tcl
export PKTBUF_PIN_BOTTOM  ?= 190
export PKTBUF_PIN_TOP     ?= 190

# Wire estimates use signoff's corner factors on the platform's figures.
export LAYER_PARASITICS_FILE = $(PKTBUF_FLOW)/layer_rc.tcl

# Repair aims past zero, because detailed routing lengthens what global
# routing estimated. On the full block the routed layout lost 0.15 to 0.21 ns
# against the repair's result after the tree, so it aims further.
export HOLD_SLACK_MARGIN = 0.1
ifeq ($(DESIGN_NAME),pktbuf)
export SETUP_SLACK_MARGIN = 0.3
else
export SETUP_SLACK_MARGIN = 0.2
endif

# The memory outputs allow 64 fF. The estimates before routing read up to a
# third less than the extracted slow corner, so repair aims at half the limit.
export CAP_MARGIN  = 50
export SLEW_MARGIN = 20

# PLACEMENT
export PLACE_DENSITY ?= 0.72

# The reduced block's one payload bank sits beside its logic, so only the full
# block moves its banks' read registers in front of their pins.
ifeq ($(DESIGN_NAME),pktbuf)
export POST_GLOBAL_PLACE_TCL = $(PKTBUF_FLOW)/read_registers.tcl
endif

# CLOCK TREE
# The kit's fanout limit of 8 binds the tree too, so leaves get 8 sinks at
# most. The memories hang on the register tree, without the delay buffers that
# would match a tree of their own to the registers' latency. Those buffers
# would come straight off the bank read path, which sets the core period.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
  -distance_between_buffers 100 -no_insertion_delay

# Port budgets count from the built tree, so timing is repaired after the SDC is read again.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(PKTBUF_FLOW)/post_cts.tcl

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(PKTBUF_FLOW)/pre_global_route.tcl

# The full block and the drop are repaired again on their routed layouts
# (post_route_repair.tcl): the hook extracts the layout as signoff does,
# repairs setup by sizing and pin swaps past a margin and hold, and routes
# again only the changed nets and those beside the changed cells, every other
# net keeping its wires, in rounds until the extraction meets. Their routed
# layouts read up to 1.7 ns worse in signoff than the flow's last repair
# (runs/pktbuf_drop/start.md, runs/pktbuf/start.md). PKTBUF_POST_ROUTE_REPAIR=0
# leaves it out. The driver's files that the reroute sources are listed so
# that the stage runner digests them; it names no stage for these settings,
# so a change to any of them builds the block again from synthesis.
ifeq ($(DESIGN_NAME),pktbuf)
export PKTBUF_POST_ROUTE_REPAIR ?= 1
endif
ifeq ($(PKTBUF_POST_ROUTE_REPAIR),1)
export POST_DETAIL_ROUTE_TCL          = $(PKTBUF_FLOW)/post_route_repair.tcl
export PKTBUF_RCX_RULES               = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
export PKTBUF_POST_ROUTE_SETUP_MARGIN ?= 0.1
export PKTBUF_POST_ROUTE_SETUP_ARGS   ?= -skip_buffering -skip_gate_cloning
export PKTBUF_POST_ROUTE_HOLD_MARGIN  ?= 0
export PKTBUF_POST_ROUTE_ROUNDS       ?= 3
export PKTBUF_POST_ROUTE_DRIVER       = $(sort $(wildcard $(abspath $(PKTBUF_HOME)/../..)/driver/*.tcl))
endif

# Decap cells break M1.b beside some cells, so the rows get plain fillers only.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
