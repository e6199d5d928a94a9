include = "signoff/pktbuf.limits.toml"
design = "build/pktbuf_small/design.json"

# The SDC takes the core period from the flow configuration of each block.
[[mode]]
name = "func"
sdc = ["designs/pktbuf/flow/pktbuf.sdc"]
vars = { PKTBUF_CORE_PERIOD = "6.0" }

[files]
synth = "build/pktbuf_small/results/ihp-sg13g2/pktbuf_small/base/1_2_yosys.v"
odb = "build/pktbuf_small/results/ihp-sg13g2/pktbuf_small/base/6_final.odb"
gds = "build/pktbuf_small/results/ihp-sg13g2/pktbuf_small/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[decks]
density = true

# Synthesis merges the top Gray bit of a FIFO pointer with the equal top bit of
# its binary count, bit 2 of every three-bit pointer here (DEPTH_LOG2 = 2), and
# the merged flop takes either name. Only the names that this block's netlist
# gives are listed, because the lower binary bits must never cross.
[[crossing]]
scheme = "synchroniser"
from = ["*u_fifo.wr_bin[2]", "*u_fifo.rd_bin[2]"]
reason = "top bit of a FIFO pointer, equal in the binary and the Gray code, through two flip-flops"
