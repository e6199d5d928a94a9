# Timing tolerance of pktbuf

We measured the block's own tolerance of the 7.3 ns start by the specification's rule with `make pktbuf-tolerance`
at commit 5539441 (the reroute and timing code of fb92cac), on the release's start (`6_final.odb` sha256
`5cd010937a37f940...`) copied into our build folder. Each run draws 34 of the 33,801 candidate signal nets (0.1%,
rounded up) with its seed, reroutes them with `lihir::reroute` with every other net held and the router shuffled by
the same seed, splices them into the start and times the result with `bin/lihir time`. Every set routed on its first
draw. The runs went three at a time on 2 threads each, on a machine at a load of about 24 on 15 cores, and the whole
measurement took 72 minutes of wall time after the start's timing (173 s).

| Run | Seed | Nets | Wall time (s) | Setup WNS slow | Setup TNS slow | Hold WNS fast | Hold TNS fast |
|---|---|---|---|---|---|---|---|
| Start | | | 173 | 0.1922 | 0 | 0.0204 | 0 |
| 1 | 1 | 34 | 1,228 | 0.1923 | 0 | 0.0204 | 0 |
| 2 | 2 | 34 | 1,076 | 0.1923 | 0 | 0.0204 | 0 |
| 3 | 3 | 34 | 1,151 | 0.1923 | 0 | 0.0204 | 0 |
| 4 | 4 | 34 | 1,047 | 0.1922 | 0 | 0.0204 | 0 |
| 5 | 5 | 34 | 1,261 | 0.1922 | 0 | 0.0200 | 0 |
| 6 | 6 | 34 | 1,121 | 0.1922 | 0 | 0.0204 | 0 |
| 7 | 7 | 34 | 1,337 | 0.1922 | 0 | 0.0204 | 0 |
| 8 | 8 | 34 | 1,192 | 0.1930 | 0 | 0.0183 | 0 |
| 9 | 9 | 34 | 1,179 | 0.1922 | 0 | 0.0202 | 0 |
| 10 | 10 | 34 | 845 | 0.1922 | 0 | 0.0204 | 0 |

Times are in ns, and each wall time covers the reroute and the timing of one run. The tolerance of each figure is
max(S - m + 3.8698 s, floor), stored in `runs/pktbuf/tolerance.tsv`:

| Figure | m (ns) | s (ns) | S - m + 3.8698 s (ns) | Tolerance (ns) |
|---|---|---|---|---|
| Setup WNS, slow | 0.19231 | 0.00025 | 0.0008 | 0.003 (floor) |
| Setup TNS, slow | 0 | 0 | 0 | 0.030 (floor) |
| Hold WNS, fast | 0.02013 | 0.00066 | 0.0028 | 0.003 (floor) |
| Hold TNS, fast | 0 | 0 | 0 | 0.030 (floor) |

Every figure sits at its floor. No set drew a net of the worst setup path, and setup WNS moved by at most 0.8 ps
(run 8, which made it faster). Run 8 also lowered hold WNS at fast by 2.1 ps and sets the hold figure at 2.8 ps, just
under its floor. We did not trace which of its nets did it.

## The earlier rule

Five reroutes of 1% of the nets (339) gave 241 ps of setup WNS, more than the start's own margin of 192 ps, because
one set drew the few long nets of the worst path, a scheduler's deficit register, and moved it by 77 ps. The setup bar
would then have passed a finished layout at -49 ps. The rule was replaced because a figure from random sets of a fixed
size depends on the draw, and a finishing run's own set, a few long antenna nets, is unlike a random one. The judge
now measures the bar's tolerance on the run's own rerouted nets, and the block's figure, from ten sets of 0.1%, only
guides the rounds. The whole-block reroutes before that rule gave 204 ps on the 8.9 ns start.
