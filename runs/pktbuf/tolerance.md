# Timing tolerance of pktbuf

The block's own tolerance of the start of the mended RTL (runs/pktbuf/start.md) was measured by `make
pktbuf-tolerance`, the second step of `make pktbuf-chain`, in a clean clone of commit 2af6438, three reroutes at a
time beside the drop's and the reduced block's runs. Each run draws 34 of the start's signal nets with its seed,
reroutes them with every other net held, and is timed as the judge times.

| Run | Seed | Nets | Wall time (s) | Setup WNS slow | Setup TNS slow | Hold WNS fast | Hold TNS fast |
|---|---|---|---|---|---|---|---|
| Start | | | 71 | 0.1266 | 0 | 0.0510 | 0 |
| 1 | 1 | 34 | 270 | 0.1263 | 0 | 0.0511 | 0 |
| 2 | 2 | 34 | 228 | 0.1254 | 0 | 0.0512 | 0 |
| 3 | 3 | 34 | 250 | 0.1189 | 0 | 0.0520 | 0 |
| 4 | 4 | 34 | 224 | 0.1188 | 0 | 0.0508 | 0 |
| 5 | 5 | 34 | 280 | 0.1170 | 0 | 0.0510 | 0 |
| 6 | 6 | 34 | 281 | 0.1266 | 0 | 0.0510 | 0 |
| 7 | 7 | 34 | 287 | 0.1267 | 0 | 0.0515 | 0 |
| 8 | 8 | 34 | 245 | 0.1266 | 0 | 0.0511 | 0 |
| 9 | 9 | 34 | 241 | 0.1234 | 0 | 0.0521 | 0 |
| 10 | 10 | 34 | 228 | 0.1266 | 0 | 0.0510 | 0 |

Times are in ns. The tolerance of each figure is max(S - m + 3.8698 s, floor), stored in `runs/pktbuf/tolerance.tsv`:
setup WNS 18.0 ps (m 0.12363, s 0.00389; runs 3 to 5 lost 7.7 to 9.6 ps), setup TNS 30 ps (floor), hold WNS 3 ps
(floor), hold TNS 30 ps (floor). The reroutes of this start lose setup where those of the earlier start did not, and
the traces were not read.

## Tolerance of the start before the scheduler repair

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
