export DESIGN_NAME     = pktbuf_small
export DESIGN_NICKNAME = pktbuf_small

export PKTBUF_CORE_PERIOD = 6.0

PKTBUF_DIE_WIDTH  = 740
PKTBUF_DIE_HEIGHT = 400
export PKTBUF_PIN_BOTTOM = 190
export PKTBUF_PIN_TOP    = 30

include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))config.mk

# The port clock's sinks lie close together, so the tree's branches are short
# and the tree builder leaves them unbuffered. One net then took 16 branches
# against the kit's fanout limit of 8, so every branch longer than 10 um gets a buffer.
export CTS_ARGS += -branching_point_buffers_distance 10
