# Timing tolerance of pktbuf_small

`make pktbuf-small-tolerance` measured the tolerance of the 5.9 ns start (adopted from the trial `small_ct_5p9`, see
`runs/pktbuf-start.md`) by the specification's rule, before lihir ran on that start. Each run draws 56 of the 5,501
candidate signal nets (1%, rounded up) with its own seed, reroutes
them with `lihir::reroute` with every other net held, splices them into the start and times the result with
`bin/lihir time`. Every set routed with no router marker on its first draw.

| Run | Seed | Wall time (s) | Setup WNS slow | Setup TNS slow | Hold WNS fast | Hold TNS fast |
|---|---|---|---|---|---|---|
| Start | | 27 | 0.0144 | 0 | 0.0634 | 0 |
| 1 | 1 | 290 | 0.0144 | 0 | 0.0634 | 0 |
| 2 | 2 | 289 | 0.0144 | 0 | 0.0665 | 0 |
| 3 | 3 | 287 | 0.0142 | 0 | 0.0646 | 0 |
| 4 | 4 | 247 | 0.0144 | 0 | 0.0633 | 0 |
| 5 | 5 | 258 | 0.0143 | 0 | 0.0634 | 0 |

Times are in ns, and wall times include a machine shared with the full block's flow trials. The tolerance of each
figure is S - m + 6.13 s, with floors of 3 ps (WNS) and 30 ps (TNS), and is stored in `runs/pktbuf_small/tolerance.tsv`:

| Figure | s (ns) | Tolerance (ns) |
|---|---|---|
| Setup WNS, slow | 0.00009 | 0.003 (floor) |
| Setup TNS, slow | 0 | 0.030 (floor) |
| Hold WNS, fast | 0.00137 | 0.0076 |
| Hold TNS, fast | 0 | 0.030 (floor) |

One reroute (seed 2) improved hold WNS at fast by 3.1 ps, which sets the hold tolerance above its floor. Setup moved
by at most 0.2 ps.

## Tolerance of the 6.0 ns start

`make pktbuf-small-tolerance` measured the tolerance of the 6.0 ns start (build digest of
`build/pktbuf_small/stamps`, adopted from the trial `small_740_6p0`, see `runs/pktbuf-start.md`) by the
specification's rule. Each run draws 58 of the 5,728 candidate signal nets (1%, rounded up) with its own seed,
reroutes them with `lihir::reroute` with every other net held, splices them into the start and times the result with
`bin/lihir time`. Every set routed with no router marker on its first draw.

| Run | Seed | Wall time (s) | Setup WNS slow | Setup TNS slow | Hold WNS fast | Hold TNS fast |
|---|---|---|---|---|---|---|
| Start | | 34 | 0.0036 | 0 | 0.0668 | 0 |
| 1 | 1 | 231 | 0.0035 | 0 | 0.0667 | 0 |
| 2 | 2 | 244 | 0.0036 | 0 | 0.0668 | 0 |
| 3 | 3 | 232 | 0.0037 | 0 | 0.0668 | 0 |
| 4 | 4 | 401 | 0.0036 | 0 | 0.0663 | 0 |
| 5 | 5 | 339 | 0.0035 | 0 | 0.0670 | 0 |

Times are in ns and wall times include a machine shared with other runs (load average about 40 on 15 cores). The
tolerance of each figure is S - m + 6.13 s, with floors of 3 ps (WNS) and 30 ps (TNS):

| Figure | s (ns) | Tolerance (ns) |
|---|---|---|
| Setup WNS, slow | 0.00008 | 0.003 (floor) |
| Setup TNS, slow | 0 | 0.030 (floor) |
| Hold WNS, fast | 0.00026 | 0.003 (floor; computed 0.0017) |
| Hold TNS, fast | 0 | 0.030 (floor) |

Every figure sits at its floor. A reroute of 1% of the nets moved setup WNS by at most 0.1 ps and hold WNS by at most
0.5 ps. A finishing run that keeps the start's WNS within 3 ps therefore has to keep its edits off the paths near
the worst one.

## Earlier measurement, whole-block reroutes on the 6.7 ns start

This measurement decided that the rule had to change: a whole-block reroute measures the spread of a new layout, not
the noise of the reroutes that lihir makes, and on the full block it gave 204 ps of setup WNS.

`make pktbuf-small-tolerance` reroutes every signal net of the start five times and times each result with signoff.
Each run destroys the signal wires, keeps the clock and supply wiring and the global-route guides, and routes again
with `detailed_route` at `-or_k 0.5`, a different seed in every run and 1 to 3 threads. With the stock `-or_k 0` the
router gave the same wiring for two seeds in a probe, so the shuffle is what makes the runs differ.

| Run | Threads | Route (s) | Setup WNS slow | Setup TNS slow | Hold WNS fast | Hold TNS fast |
|---|---|---|---|---|---|---|
| 1 | 1 | 899 | 0.0524 | 0 | 0.0561 | 0 |
| 2 | 2 | 479 | 0.0468 | 0 | 0.0554 | 0 |
| 3 | 3 | 335 | 0.0477 | 0 | 0.0561 | 0 |
| 4 | 1 | 861 | 0.0487 | 0 | 0.0552 | 0 |
| 5 | 2 | 468 | 0.0467 | 0 | 0.0557 | 0 |
| Start | | | 0.0498 | 0 | 0.0578 | 0 |

Times are in ns. The tolerance of each figure is 7.9 s, with floors of 3 ps (WNS) and 30 ps (TNS), as the
specification derives it. It is stored in `runs/pktbuf_small/tolerance.tsv`.

| Figure | s (ns) | Tolerance (ns) |
|---|---|---|
| Setup WNS, slow | 0.00233 | 0.0184 |
| Setup TNS, slow | 0 | 0.030 (floor) |
| Hold WNS, fast | 0.00041 | 0.0032 |
| Hold TNS, fast | 0 | 0.030 (floor) |

Every reroute lands 1 to 3 ps under the start's setup WNS but one. A finishing run that reroutes most nets would pay
that before any edit counts; lihir reroutes only the nets its antenna edits touch.
