# Timing tolerance of crcsum

We measured the tolerance on the routed start that the driver's tests read (`route_def` of `build/crcsum`, kept by
`scripts/test_blocks.sh` for the current block sources), with
`LIHIR_ENGINE=... tclsh tests/cases/block_crcsum/tolerance.tcl OUT` at commit 42fe3bb. The script times the start
with `bin/lihir time`, runs `baseline/reroute.tcl` once for each of the seeds 1 to 10, times every rerouted DEF the
same way and hands the runs to `baseline/figures.py tolerance`. The sets, the reroute with the router's seed and the
statistic are therefore those of the baseline's `reroute` and `tolerance` steps.

The start has 1,179 candidate nets. A set holds 20 nets, the minimum, because 0.1% of the candidates would be 2. The
set of seed 10 left a router marker, so run 10 drew again with seed 20, which routed. Each reroute ran on one thread,
three at a time, and the whole measurement took 678 s on a machine at a load of about 24 on 15 cores.

| Run | Seed | Failed seeds | Setup WNS slow | Setup TNS slow | Hold WNS fast | Hold TNS fast |
|---|---|---|---|---|---|---|
| 1 | 1 | - | 0.5715 | 0 | 0.0718 | 0 |
| 2 | 2 | - | 0.5713 | 0 | 0.0718 | 0 |
| 3 | 3 | - | 0.5712 | 0 | 0.0718 | 0 |
| 4 | 4 | - | 0.5718 | 0 | 0.0718 | 0 |
| 5 | 5 | - | 0.5714 | 0 | 0.0718 | 0 |
| 6 | 6 | - | 0.5730 | 0 | 0.0718 | 0 |
| 7 | 7 | - | 0.5712 | 0 | 0.0718 | 0 |
| 8 | 8 | - | 0.5715 | 0 | 0.0718 | 0 |
| 9 | 9 | - | 0.5718 | 0 | 0.0718 | 0 |
| 10 | 20 | 10 | 0.5733 | 0 | 0.0718 | 0 |
| Start | | | 0.5712 | 0 | 0.0718 | 0 |

Times are in ns. For each figure the tolerance is max(S - m + 3.8698 s, floor), as the specification derives it.
The script stores it in `tolerance.tsv`, which also keeps the start, the runs, the means and the bounds.

| Figure | S (ns) | m (ns) | s (ns) | S - m + 3.8698 s (ns) | Tolerance (ns) |
|---|---|---|---|---|---|
| Setup WNS, slow | 0.5712 | 0.57180 | 0.00075 | 0.0023 | 0.003 (floor) |
| Setup TNS, slow | 0 | 0 | 0 | 0 | 0.030 (floor) |
| Hold WNS, fast | 0.0718 | 0.0718 | 0 | 0 | 0.003 (floor) |
| Hold TNS, fast | 0 | 0 | 0 | 0 | 0.030 (floor) |

Every run lands at or above the start, and the figures stay those of the earlier five runs of 1%, whose first five
sets were the same 20 nets. Runs 1 to 5 gave the same figures as then, since the router's seed changes nothing where
no router worker holds three nets of a set.

## Five runs of 1%

The earlier rule took five runs and the factor 5.60 x sqrt(1 + 1/5) = 6.13. Its sets were the same 20 nets as runs 1
to 5 here, and it gave the same floors.

## Change from the earlier measurement

The earlier figures came from sets drawn while the held nets were still written as special boxes of type NONE, which
the router lengthened. No first draw routed then, and the nets named by a marker were replaced by later nets of the
same draw. The spread was also scaled by 5.60 x sqrt(2) with no offset for the start.

| Figure | Earlier tolerance (ns) | Now (ns) |
|---|---|---|
| Setup WNS, slow | 0.104 | 0.003 |
| Setup TNS, slow | 0.030 | 0.030 |
| Hold WNS, fast | 0.003 | 0.003 |
| Hold TNS, fast | 0.030 | 0.030 |

The earlier setup figure came from run 2 alone, whose reroute of `net373` put a CRC path 29 ps under the start's WNS.
The set of seed 2 now holds both `net356` (replaced then) and `net373`, and routes at the first draw. The worst setup
slack through `net373` goes from 0.5931 to 0.5811 ns, 10 ps above the start's worst path.

## Driver tests with the new tolerance

We ran the tests that read `tolerance.tsv` in a Release build of the working tree at commit 5e270a2 with `ctest`.

| Test | Result |
|---|---|
| driver_rounds | pass |
| driver_forbid_swaps | pass |
| fill_extraction | pass |
| driver_swaps | fail |

The first round of `lihir finish` on crcsum (5,781 via changes, 62 fill shapes and 3 antenna changes) takes the
setup WNS from 0.5712 to 0.5641 ns. That loss of 7.1 ps was inside the earlier 104 ps, but it exceeds the 3 ps floor.
No edit can be traced to it, so the driver drops the round.

- `driver_swaps` needs the double-cut vias of round 1 for the jump that it plants in round 2. With the round dropped,
  `planted_jump.tcl` finds no such via and `lihir finish` stops. With the earlier tolerance the same round is a
  checkpoint at 0.5642 ns and the test passes.
- `driver_rounds` still passes. Its rounds 1 and 2 now fail on timing as well as on the planted short (0.5641 and
  0.5673 ns), and the round that reroutes `_0000_` is still kept.

The tolerance was not checked against the reroute noise of a finishing run that sends more than 20 nets to the
router.
