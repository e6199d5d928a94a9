# Timing tolerance of pktparse

The block's own tolerance of the 6.2 ns start, by the specification's rule, made by `make pktparse-tolerance` in a
clean clone of commit 1b54ea9 before lihir ran on the start. Each run draws 31 of the block's signal nets (0.1%)
with its seed, reroutes them with every other net held and the router shuffled by the same seed, splices them into
the start and times the result with `bin/lihir time`. The runs went three at a time on 2 threads each, beside the
baseline and the full block's judge.

| Run | Seed | Nets | Wall time (s) | Setup WNS slow | Setup TNS slow | Hold WNS fast | Hold TNS fast |
|---|---|---|---|---|---|---|---|
| Start | | | 301 | 0.1125 | 0 | 0.0893 | 0 |
| 1 | 1 | 31 | 1,272 | 0.1125 | 0 | 0.0893 | 0 |
| 2 | 2 | 31 | 1,169 | 0.1125 | 0 | 0.0893 | 0 |
| 3 | 3 | 31 | 1,276 | 0.1125 | 0 | 0.0893 | 0 |
| 4 | 4 | 31 | 1,277 | 0.1125 | 0 | 0.0893 | 0 |
| 5 | 5 | 31 | 1,270 | 0.1126 | 0 | 0.0893 | 0 |
| 6 | 6 | 31 | 1,149 | 0.1124 | 0 | 0.0894 | 0 |
| 7 | 17 | 31 | 1,568 | 0.1107 | 0 | 0.0893 | 0 |
| 8 | 8 | 31 | 734 | 0.1125 | 0 | 0.0893 | 0 |
| 9 | 9 | 31 | 847 | 0.1128 | 0 | 0.0893 | 0 |
| 10 | 10 | 31 | 571 | 0.1125 | 0 | 0.0893 | 0 |

Times are in ns. Run 7's set of seed 7 did not route with every other net held, so it drew again with seed 17, and
that set lost 1.8 ps of setup WNS. The tolerance of each figure is max(S - m + 3.8698 s, floor), stored in
`runs/pktparse/tolerance.tsv`:

| Figure | m (ns) | Bound (ns) | S - m + 3.8698 s (ns) | Tolerance (ns) |
|---|---|---|---|---|
| Setup WNS, slow | 0.11235 | 0.11007 | 0.0006 | 0.003 (floor) |
| Setup TNS, slow | 0 | 0 | 0 | 0.030 (floor) |
| Hold WNS, fast | 0.08931 | 0.08919 | 0.0000 | 0.003 (floor) |
| Hold TNS, fast | 0 | 0 | 0 | 0.030 (floor) |

Every figure sits at its floor, as on both pktbuf blocks.
