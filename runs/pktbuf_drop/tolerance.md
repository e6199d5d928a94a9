# Timing tolerance of the dropped pktbuf

The block's own tolerance of the adopted 7.3 ns start, by the specification's rule, made by `make
pktbuf-drop-tolerance` in the clean clone that built the start (commit adf9cf2) before replay or lihir ran on it.
Each run draws 36 of the block's signal nets (0.1%) with its seed, reroutes them with every other net held and the
router shuffled by the same seed, splices them into the start and times the result with `bin/lihir time`. The runs
went three at a time beside the baseline.

| Run | Seed | Nets | Wall time (s) | Setup WNS slow | Setup TNS slow | Hold WNS fast | Hold TNS fast |
|---|---|---|---|---|---|---|---|
| Start | | | | 0.0392 | 0 | 0.0430 | 0 |
| 1 | 1 | 36 | 201 | 0.0389 | 0 | 0.0430 | 0 |
| 2 | 2 | 36 | 207 | 0.0391 | 0 | 0.0430 | 0 |
| 3 | 3 | 36 | 231 | 0.0394 | 0 | 0.0430 | 0 |
| 4 | 4 | 36 | 253 | 0.0392 | 0 | 0.0430 | 0 |
| 5 | 5 | 36 | 284 | 0.0036 | 0 | 0.0430 | 0 |
| 6 | 6 | 36 | 263 | 0.0396 | 0 | 0.0430 | 0 |
| 7 | 7 | 36 | 252 | 0.0392 | 0 | 0.0430 | 0 |
| 8 | 8 | 36 | 233 | 0.0392 | 0 | 0.0430 | 0 |
| 9 | 9 | 36 | 217 | 0.0392 | 0 | 0.0430 | 0 |
| 10 | 10 | 36 | 244 | 0.0392 | 0 | 0.0430 | 0 |

Times are in ns. The tolerance of each figure is max(S - m + 3.8698 s, floor), stored in
`runs/pktbuf_drop/tolerance.tsv`:

| Figure | m (ns) | s (ns) | Bound (ns) | Tolerance (ns) |
|---|---|---|---|---|
| Setup WNS, slow | 0.03566 | 0.01127 | -0.00794 | 0.0471 |
| Setup TNS, slow | 0 | 0 | 0 | 0.030 (floor) |
| Hold WNS, fast | 0.0430 | 0 | 0.0430 | 0.003 (floor) |
| Hold TNS, fast | 0 | 0 | 0 | 0.030 (floor) |

Unlike both pktbuf blocks and pktparse, the setup WNS figure is above its floor: run 5's set of 36 nets lost 35.6 ps
of setup WNS at slow, while the other nine moved it by at most 0.4 ps. The set of run 5 was not traced to the path
that lost. The same ten runs on the start of commit 00df802, whose layout differs only in its supply connections,
gave the same figures. This figure guides the rounds; the judge takes its own tolerance from ten reroutes of the nets
that the finishing run sends to the router.
