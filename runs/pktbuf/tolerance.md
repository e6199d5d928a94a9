# Timing tolerance of pktbuf

`make pktbuf-tolerance` measured the tolerance of the 7.3 ns start by the specification's rule, before lihir ran on
that start. Each run draws 339 of the 33,801 candidate signal nets (1%, rounded up) with its own seed, reroutes them
with `lihir::reroute` with every other net held, splices them into the start and times the result with
`bin/lihir time`, three runs at a time on 2 threads each beside the baseline's sign-off runs.

| Run | Seed | Wall time (s) | Setup WNS slow | Setup TNS slow | Hold WNS fast | Hold TNS fast |
|---|---|---|---|---|---|---|
| Start | | 94 | 0.1922 | 0 | 0.0204 | 0 |
| 1 | 1 | 777 | 0.2692 | 0 | 0.0207 | 0 |
| 2 | 2 | 775 | 0.1790 | 0 | 0.0202 | 0 |
| 3 | 3 | 903 | 0.1880 | 0 | 0.0210 | 0 |
| 4 | 4 | 764 | 0.1920 | 0 | 0.0205 | 0 |
| 5 | 5 | 642 | 0.1672 | 0 | 0.0203 | 0 |

Times are in ns. The tolerance of each figure is S - m + 6.13 s, with floors of 3 ps (WNS) and 30 ps (TNS), and is
stored in `runs/pktbuf/tolerance.tsv`:

| Figure | s (ns) | Tolerance (ns) |
|---|---|---|
| Setup WNS, slow | 0.0403 | 0.2406 |
| Setup TNS, slow | 0 | 0.030 (floor) |
| Hold WNS, fast | 0.0003 | 0.003 (floor) |
| Hold TNS, fast | 0 | 0.030 (floor) |

Every run's worst setup path ends at the same register, `gen_egress[0].u_scheduler.deficit[61]`, whose path crosses
the die on a few long nets. A run that drew one of them moved the path by up to 77 ps (run 1, which made it faster),
the others by 0 to 25 ps. The rule turns that spread into a setup tolerance of 241 ps, more than the start's own
margin of 192 ps, so the setup bar of this start would pass a finished layout at -49 ps of WNS. The hold figures
stay within 1 ps.

## Tolerance of the 8.9 ns start, whole-block reroutes

`make pktbuf-tolerance` rerouted every signal net of the full block's start five times, two at a time with 2 or 3
threads each, at `-or_k 0.5` and a different seed in every run, and timed each result with signoff.

| Run | Route (s) | Setup WNS slow | Setup TNS slow | Hold WNS fast | Hold TNS fast |
|---|---|---|---|---|---|
| 1 | 1,367 | -0.1721 | -2.3863 | 0.0421 | 0 |
| 2 | 2,017 | -0.1868 | -2.4775 | 0.0395 | 0 |
| 3 | 1,357 | -0.2329 | -4.2137 | 0.0418 | 0 |
| 4 | 1,996 | -0.2232 | -3.7849 | 0.0395 | 0 |
| 5 | 1,404 | -0.1903 | -2.7005 | 0.0402 | 0 |
| Start | | -0.1501 | -2.0316 | 0.0370 | 0 |

Times are in ns. Every reroute is worse in setup than the start, by 22 to 83 ps of WNS, because the start's paths miss
timing at slow and a full reroute redraws the long bank-data nets that set them.

| Figure | s (ns) | Tolerance (ns) |
|---|---|---|
| Setup WNS, slow | 0.0258 | 0.204 |
| Setup TNS, slow | 0.831 | 6.57 |
| Hold WNS, fast | 0.0013 | 0.0099 |
| Hold TNS, fast | 0 | 0.030 (floor) |

The setup figures spread far more than on the reduced block, where the start meets timing. The tolerance is what the
specification's rule gives from these runs, and it is stored in `runs/pktbuf/tolerance.tsv`.
