export PLATFORM        = ihp-sg13g2
export DESIGN_NAME     = crcsum
export DESIGN_NICKNAME = crcsum

CRCSUM_FLOW := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
CRCSUM_HOME := $(abspath $(CRCSUM_FLOW)/..)

# SYNTHESIS
export VERILOG_FILES      = $(CRCSUM_HOME)/rtl/crcsum.sv
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(CRCSUM_FLOW)/crcsum.sdc
export CRCSUM_SDC         = $(SDC_FILE)
export ABC_AREA           = 1
export REMOVE_ABC_BUFFERS = 1

# Both corners are repaired in one session, setup at slow and hold at fast.
export CORNERS = slow fast

# FLOORPLAN
export DIE_AREA  = 0 0 336 151.2
export CORE_AREA = 20.16 22.68 315.84 128.52
export IO_CONSTRAINTS = $(CRCSUM_FLOW)/io.tcl
export MAKE_TRACKS    = $(CRCSUM_FLOW)/make_tracks.tcl
export FASTROUTE_TCL  = $(CRCSUM_FLOW)/fastroute.tcl

export SETUP_SLACK_MARGIN = 0.1
export HOLD_SLACK_MARGIN  = 0.05

# PLACEMENT
export PLACE_DENSITY = 0.65

# CLOCK TREE
# The kit's fanout limit of 8 binds the tree too.
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 8 -distance_between_buffers 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(CRCSUM_FLOW)/post_cts.tcl

# ROUTING
# Decap cells break M1.b beside some cells, so the rows get plain fillers only.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# FINISHING
# The flow's own metal fill goes into the final database only. The routed
# start that lihir reads is the route stage, without it.
export USE_FILL = 1
