# Timing tolerance of the dropped pktbuf

The block's own tolerance of the start of the mended RTL (runs/pktbuf_drop/start.md) was measured by `make
pktbuf-drop-tolerance` in a clean clone of commit 0280601, three reroutes at a time beside the full block's runs.
Each run draws 37 of the start's signal nets, reroutes them with every other net held, and is timed as the judge
times. The start misses setup, so the setup figures are negative.

| Run | Seed | Nets | Wall time (s) | Setup WNS slow | Setup TNS slow | Hold WNS fast | Hold TNS fast |
|---|---|---|---|---|---|---|---|
| Start | | | 100 | -0.4379 | -7.3281 | 0.0491 | 0 |
| 1 | 1 | 37 | 352 | -0.4380 | -7.3265 | 0.0491 | 0 |
| 2 | 2 | 37 | 320 | -0.4379 | -7.3181 | 0.0491 | 0 |
| 3 | 3 | 37 | 349 | -0.4381 | -7.3262 | 0.0492 | 0 |
| 4 | 4 | 37 | 275 | -0.4379 | -7.3280 | 0.0491 | 0 |
| 5 | 5 | 37 | 296 | -0.4402 | -7.4063 | 0.0491 | 0 |
| 6 | 6 | 37 | 276 | -0.4384 | -7.3497 | 0.0490 | 0 |
| 7 | 7 | 37 | 301 | -0.4378 | -7.3344 | 0.0491 | 0 |
| 8 | 8 | 37 | 303 | -0.4379 | -7.3219 | 0.0496 | 0 |
| 9 | 9 | 37 | 354 | -0.4379 | -7.3554 | 0.0491 | 0 |
| 10 | 10 | 37 | 243 | -0.4382 | -7.3379 | 0.0491 | 0 |

Times are in ns. The tolerance of each figure is max(S - m + 3.8698 s, floor), stored in
`runs/pktbuf_drop/tolerance.tsv`: setup WNS 3.1 ps, setup TNS 113 ps, hold WNS 3 ps (floor), hold TNS 30 ps (floor).

## Tolerance of the start before the scheduler repair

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
of setup WNS at slow, while the other nine moved it by at most 0.4 ps. The same ten runs on the start of commit 00df802, whose layout differs only in its supply connections,
gave the same figures. This figure guides the rounds; the judge takes its own tolerance from ten reroutes of the nets
that the finishing run sends to the router.

## Run 5 traced

The release runs of commit ce7f093 made the tolerance again from a clean clone with an empty build folder, and every
figure of the ten runs came out the same (run 5 again at 0.0036 ns); only the wall times differ (203 to 265 s). Its
loss was traced in that build (`build/baseline/pktbuf_drop/tolerance`) by comparing the worst setup path's stages in
`lihir time`'s path lists (`start/layout.slow.paths`, `run_5/time/layout.slow.paths`) and the coupling of the two
stages that moved in the slow extractions without fill (`layout.removed.slow.spef`):

| Stage of `gen_ingress[1].u_ingress.crc[10]` (setup, slow) | Start (ns) | Run 5 (ns) | Change |
|---|---|---|---|
| `_28037_` | 0.468 | 0.493 | +25 ps |
| `_01862_` | 0.197 | 0.205 | +8 ps |
| each of the other 29 stages | | | within 1 ps |
| path slack | 0.0392 | 0.0036 | -35.6 ps |

Neither net is in run 5's set. One that is, `_27784_`, was routed anew beside `_28037_`: the extraction of run 5 gives
the two nets 3.76 fF of coupling that the start does not have, and `_28037_`'s total capacitance rises from 27.07 to
29.64 fF. `_01862_` gains 0.20 fF beside `_27946_`, another net of the set; the rest of its 8 ps was not split between
that coupling and the slower transition that it receives from `_28037_`. The start's worst path thus lies beside a
net of run 5's draw, and the reroute of that one net costs it 36 ps, which sets the block's figure. The judge takes
its tolerance from the finishing run's own rerouted nets, not from this figure.
