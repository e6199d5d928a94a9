kind = "block"
kit = "ihp-sg13g2"
cells = 24000

[decks]
density = true
# The kit's extra rules take long on a block of this size, and a release leaves them out too.
extra_rules = false

[timing]
max_delay_ns = 8.0

[[timing.clock]]
name = "clk"
period_ns = 8.0
uncertainty_ns = [0.05, 0.2]

[[timing.port]]
name = "*"
input_pct = [4, 30]
output_pct = [0, 30]
driver = "sg13g2_buf_4"
load_ff = 10

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "asynchronous reset, asserted at once and released through a two-flop reset synchroniser"
