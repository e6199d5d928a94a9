export PLATFORM         = ihp-sg13g2
export DESIGN_NAME      = pktparse
export DESIGN_NICKNAME ?= pktparse

PKTPARSE_FLOW := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PKTPARSE_HOME := $(abspath $(PKTPARSE_FLOW)/..)
PKTBUF_FLOW   := $(abspath $(PKTPARSE_HOME)/../pktbuf/flow)

# SYNTHESIS
export VERILOG_FILES      = $(sort $(wildcard $(PKTPARSE_HOME)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(PKTPARSE_FLOW)/pktparse.sdc
export PKTPARSE_SDC       = $(SDC_FILE)

# The shortest period in steps of 0.1 ns at which the routed start meets
# timing in signoff.
export PKTPARSE_PERIOD ?= 6.2

# ABC's speed script maps the window, aligner and rule multiplexers with mux
# cells. Its netlist held 25,100 cells without ABC's buffers, against 35,800
# with the area script, which spends about three gates on every multiplexer.
export ABC_AREA               = 0
export ABC_CLOCK_PERIOD_IN_PS = $(shell echo "$(PKTPARSE_PERIOD) * 1000 / 1" | bc)

# ABC leaves about one buffer for every logic cell. They are removed at the
# floorplan and the resizer buffers again where it needs to.
export REMOVE_ABC_BUFFERS = 1

# Both corners are repaired in one session, so that hold is fixed at fast and setup at slow.
export CORNERS = slow fast

# FLOORPLAN
PKTPARSE_DIE_WIDTH  ?= 1050
PKTPARSE_DIE_HEIGHT ?= 1055
export DIE_AREA  = 0 0 $(PKTPARSE_DIE_WIDTH) $(PKTPARSE_DIE_HEIGHT)
export CORE_AREA = 20.16 22.68 $(shell echo "$(PKTPARSE_DIE_WIDTH) - 20.16" | bc) $(shell echo "$(PKTPARSE_DIE_HEIGHT) - 22.68" | bc)

export IO_CONSTRAINTS = $(PKTPARSE_FLOW)/io.tcl
export MAKE_TRACKS    = $(PKTBUF_FLOW)/make_tracks.tcl
export FASTROUTE_TCL  = $(PKTBUF_FLOW)/fastroute.tcl

# Wire estimates use signoff's corner factors on the platform's figures.
export LAYER_PARASITICS_FILE = $(PKTBUF_FLOW)/layer_rc.tcl

# Repair aims past zero, because detailed routing lengthens what global
# routing estimated.
export HOLD_SLACK_MARGIN  = 0.1
export SETUP_SLACK_MARGIN = 0.2

# The estimates before routing read up to a third less than the extracted
# slow corner, so repair aims at half of each capacitance limit.
export CAP_MARGIN  = 50
export SLEW_MARGIN = 20

# PLACEMENT
export PLACE_DENSITY ?= 0.72

# CLOCK TREE
# The kit's fanout limit of 8 binds the tree too, so leaves get 8 sinks at
# most, and every branch longer than 10 um gets a buffer so that no buffer
# drives more than 8 branches.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
  -distance_between_buffers 100 -branching_point_buffers_distance 10

# Port budgets count from the built tree, so timing is repaired after the SDC is read again.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(PKTPARSE_FLOW)/post_cts.tcl

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(PKTBUF_FLOW)/pre_global_route.tcl

# Decap cells break M1.b beside some cells, so the rows get plain fillers only.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
