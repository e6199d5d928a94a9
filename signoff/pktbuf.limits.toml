kind = "block"
kit = "ihp-sg13g2"
cells = 32000

[timing]
max_delay_ns = 8.0

[[timing.clock]]
name = "clk_port"
period_ns = 8.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "clk_core"
period_ns = 7.3
uncertainty_ns = [0.05, 0.2]

[[timing.port]]
name = "cfg_*"
input_pct = [4, 40]
output_pct = [0, 40]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
input_ns = [0.2, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[crossing]]
scheme = "reset"
from = ["rst_port_n", "rst_core_n"]
reason = "asynchronous resets, asserted at once and released through a two-flop reset synchroniser in each domain that they clear"

[[crossing]]
scheme = "synchroniser"
from = ["*u_fifo.wr_gray", "*u_fifo.rd_gray", "*_link.flush", "*_link.ack"]
reason = "Gray-coded FIFO pointers and the link handshake, each through two flip-flops"

[[crossing]]
scheme = "qualified"
from = ["*u_fifo.memory"]
reason = "FIFO words, read only where the synchronised write pointer has passed and written only where the synchronised read pointer has freed them"
