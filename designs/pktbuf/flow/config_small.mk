export DESIGN_NAME     = pktbuf_small
export DESIGN_NICKNAME = pktbuf_small

export PKTBUF_CORE_PERIOD = 6.0

PKTBUF_DIE_WIDTH  = 740
PKTBUF_DIE_HEIGHT = 400
export PKTBUF_PIN_BOTTOM = 190
export PKTBUF_PIN_TOP    = 30

include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))config.mk
