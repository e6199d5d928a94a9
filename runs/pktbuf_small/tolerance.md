# Timing tolerance of pktbuf_small

The block's own tolerance of the 6.0 ns start of the mended RTL was measured by `make pktbuf-small-tolerance` in a
clean clone of commit 2af6438, beside the full block's and the drop's starts. Each run draws 20 of the start's
candidate signal nets with its seed, reroutes them with `lihir::reroute` with every other net held, splices them
into the start and times the result with `bin/lihir time`. Run 10's first draw failed to route and its second,
seed 20, routed.

| Run | Seed | Nets | Wall time (s) | Setup WNS slow | Setup TNS slow | Hold WNS fast | Hold TNS fast |
|---|---|---|---|---|---|---|---|
| Start | | | 16 | 0.0356 | 0 | 0.0916 | 0 |
| 1 | 1 | 20 | 106 | 0.0356 | 0 | 0.0916 | 0 |
| 2 | 2 | 20 | 92 | 0.0350 | 0 | 0.0916 | 0 |
| 3 | 3 | 20 | 100 | 0.0356 | 0 | 0.0916 | 0 |
| 4 | 4 | 20 | 86 | 0.0356 | 0 | 0.0916 | 0 |
| 5 | 5 | 20 | 79 | 0.0356 | 0 | 0.0916 | 0 |
| 6 | 6 | 20 | 78 | 0.0355 | 0 | 0.0915 | 0 |
| 7 | 7 | 20 | 112 | 0.0356 | 0 | 0.0916 | 0 |
| 8 | 8 | 20 | 73 | 0.0342 | 0 | 0.0842 | 0 |
| 9 | 9 | 20 | 83 | 0.0357 | 0 | 0.0918 | 0 |
| 10 | 20 | 20 | 231 | 0.0356 | 0 | 0.0916 | 0 |

Times are in ns. The tolerance of each figure is max(S - m + 3.8698 s, floor), stored in
`runs/pktbuf_small/tolerance.tsv`: setup WNS 3 ps (floor), setup TNS 30 ps (floor), hold WNS 9.8 ps (m 0.09087,
s 0.00235, from run 8, which lost 7.4 ps), hold TNS 30 ps (floor).

## Tolerance of the 5.9 ns start

We measured the block's own tolerance of the 5.9 ns start by the specification's rule with the code of commit
5539441, on the start of the reduced block's last CI build copied into our build folder. Each run draws 20 of the
5,501 candidate signal nets (0.1% would be 6, so the minimum holds) with its seed, reroutes them with
`lihir::reroute` with every other net held and the router shuffled by the same seed, splices them into the start and
times the result with `bin/lihir time`. Every set routed on its first draw. The runs were made one at a time on 2
threads (`make -f mk/baseline.mk -j 1 tolerance-pktbuf_small`, the steps of `make pktbuf-small-tolerance`) beside
the full block's measurement, on a machine at a load of about 24 on 15 cores.

| Run | Seed | Nets | Wall time (s) | Setup WNS slow | Setup TNS slow | Hold WNS fast | Hold TNS fast |
|---|---|---|---|---|---|---|---|
| Start | | | 39 | 0.0144 | 0 | 0.0634 | 0 |
| 1 | 1 | 20 | 234 | 0.0145 | 0 | 0.0634 | 0 |
| 2 | 2 | 20 | 266 | 0.0144 | 0 | 0.0633 | 0 |
| 3 | 3 | 20 | 251 | 0.0144 | 0 | 0.0634 | 0 |
| 4 | 4 | 20 | 231 | 0.0144 | 0 | 0.0634 | 0 |
| 5 | 5 | 20 | 196 | 0.0144 | 0 | 0.0634 | 0 |
| 6 | 6 | 20 | 278 | 0.0144 | 0 | 0.0634 | 0 |
| 7 | 7 | 20 | 363 | 0.0143 | 0 | 0.0634 | 0 |
| 8 | 8 | 20 | 239 | 0.0144 | 0 | 0.0634 | 0 |
| 9 | 9 | 20 | 284 | 0.0144 | 0 | 0.0634 | 0 |
| 10 | 10 | 20 | 182 | 0.0144 | 0 | 0.0634 | 0 |

Times are in ns. The ten runs took 2,524 s in all, reroute and timing. The tolerance of each figure is
max(S - m + 3.8698 s, floor), stored in `runs/pktbuf_small/tolerance.tsv`:

| Figure | m (ns) | s (ns) | S - m + 3.8698 s (ns) | Tolerance (ns) |
|---|---|---|---|---|
| Setup WNS, slow | 0.01440 | 0.000047 | 0.0002 | 0.003 (floor) |
| Setup TNS, slow | 0 | 0 | 0 | 0.030 (floor) |
| Hold WNS, fast | 0.06339 | 0.000032 | 0.0001 | 0.003 (floor) |
| Hold TNS, fast | 0 | 0 | 0 | 0.030 (floor) |

Every figure sits at its floor. No run moved setup or hold WNS by more than 0.1 ps.

## What the router's seed changes

Before the measurement we rerouted fixed sets on this start twice, with the router's seeds 1 and 2
(`detailed_route -or_seed N -or_k 1`). A set of 20 nets gave byte-identical layouts for both seeds. A set of 100 nets
gave two layouts in which 5 of the 100 nets were drawn differently. With the global router's net order shuffled by
the same seed as well (`set_global_routing_random -seed N`), the 20 nets still came out alike for both seeds and the
100 nets of seed 1 came out byte for byte as without it. The global router's capacity perturbation stopped OpenROAD
26Q2 with a segmentation fault in `perturbCapacities`, at 1% and at 50% of the edges, in this held-net session. The seed therefore varies a
reroute only where several nets of the set share a router worker, and the block's figure spreads mainly by the draw
of its sets.

## The judge's tolerance of the CI run

`tclsh scripts/judge_timing.tcl pktbuf_small build/pktbuf_small/finish`, with `JUDGE_CORES=2`, judged the timing bars
of the finished layout of the reduced block's last CI build, copied into that folder at the time. That run sent one net to
the router, `net2241`, a layer jump of round 1, which we wrote to `rerouted_nets.txt` from the run's round scripts
with the driver's own `lihir::sent_nets`, as a finishing run now does itself. The ten reroutes of that net on the
start gave byte-identical layouts, as a lone net in every router worker must, with 0.0144 ns of setup WNS and
0.0636 ns of hold WNS, so s is zero and every tolerance is its floor. The finished layout passed all four timing bars
(setup WNS 0.0123 ns against at least 0.0114, hold WNS 0.0624 ns against at least 0.0604, both TNS at 0). The judge
took 805 s on 2 cores, of which each reroute took 18 to 33 s and each timing 35 to 56 s.

## The earlier rule

Five reroutes of 1% of the nets (56) gave 3 ps of setup WNS and 7.6 ps of hold WNS, the latter because one set
improved hold by 3.1 ps. The rule was replaced because a figure from random sets of a fixed size depends on the draw,
and a finishing run's own set, a few long antenna nets, is unlike a random one. The judge now measures the bar's
tolerance on the run's own rerouted nets, and the block's figure, from ten sets of 0.1%, only guides the rounds.
Before that rule, whole-block reroutes had measured the spread of a new layout.
