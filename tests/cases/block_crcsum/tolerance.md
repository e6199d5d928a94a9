# Timing tolerance of crcsum

We measured the tolerance on the routed start that `scripts/test_blocks.sh` built at commit a3bcf0e, with
`tclsh tests/cases/block_crcsum/tolerance.tcl OUT`. Each of the five runs draws its own set of signal nets with
`lihir::draw_nets`, seeds 1 to 5, from the 1,179 candidates of `lihir::tolerance_candidates` (clock and dont-touch
nets left out). The set has 20 nets, the minimum of `lihir::tolerance_set_size`, since 1% of the candidates would be 12.
Every set is rerouted by `lihir::reroute` in a scratch session with every other net held, spliced into the start, and
timed by `bin/lihir time`, one thread for each run.

| Run | Attempts | Setup WNS slow | Setup TNS slow | Hold WNS fast | Hold TNS fast |
|---|---|---|---|---|---|
| 1 | 2 | 0.5719 | 0 | 0.0718 | 0 |
| 2 | 2 | 0.5425 | 0 | 0.0718 | 0 |
| 3 | 2 | 0.5722 | 0 | 0.0718 | 0 |
| 4 | 3 | 0.5718 | 0 | 0.0718 | 0 |
| 5 | 3 | 0.5720 | 0 | 0.0718 | 0 |
| Start | | 0.5712 | 0 | 0.0718 | 0 |

Times are in ns. The tolerance of each figure is 5.60 x 1.414 x s, with floors of 3 ps for WNS and 30 ps for TNS, as
the specification derives it. The script writes it to `tolerance.tsv`, which is committed beside it.

| Figure | s (ns) | Tolerance (ns) |
|---|---|---|
| Setup WNS, slow | 0.0132 | 0.104 |
| Setup TNS, slow | 0 | 0.030 (floor) |
| Hold WNS, fast | 0 | 0.003 (floor) |
| Hold TNS, fast | 0 | 0.030 (floor) |

Run 2 sets the setup figure alone. Its set holds `net373`, which lies on a CRC path 22 ps behind the worst one at the
start, and its new wiring put that path 29 ps under the start's WNS. The other four runs land within 1 ps of the start.

## Sets that did not route

No first draw routed. With every neighbour held, the router left one to four markers at cell pins on Metal2 (12
spacing markers and one short over the eight failed attempts), and `lihir::reroute` fails on any marker, as the driver
does in a round. The driver would take such a reroute back, so the script replaces the nets that a marker names with
the next nets of the same draw and routes the set again. The replaced nets were:

- run 1: `_0551_`
- run 2: `net356`
- run 3: `_0244_`, `_0402_`
- run 4: `_0538_`, `net368`, `_0457_`
- run 5: `_0285_`, `slots\[0\]\[12\]`, `_0503_`

A failed attempt ran the router's 16 iterations and took 4 to 13 minutes, a routed one 25 to 55 s. The tolerance
counts only sets that routed, which is what a finished layout can hold.
