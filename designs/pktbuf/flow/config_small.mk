export DESIGN_NAME     = pktbuf_small
export DESIGN_NICKNAME = pktbuf_small

export PKTBUF_CORE_PERIOD = 6.0

PKTBUF_DIE_WIDTH  = 740
PKTBUF_DIE_HEIGHT = 400
export PKTBUF_PIN_BOTTOM = 190
export PKTBUF_PIN_TOP    = 30

# The one payload bank sits beside the logic, so its read registers need no band.
export MACRO_PLACEMENT_TCL = $(dir $(abspath $(lastword $(MAKEFILE_LIST))))macro_place.tcl

include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))config.mk
