# Release layout of pktbuf against the judge's run-set tolerance

We judged the timing bars of the release's finished layout (the finishing run of release 1.0, `final.def` of
commit 3341d78's `make pktbuf-chain`) again, with the tolerance measured on the nets that the run itself sent to the
router. `JUDGE_CORES=4 tclsh scripts/judge_timing.tcl pktbuf build/pktbuf/finish` at commit 94074aa ran the judge's
timing jobs on a copy of that run's folder and the release's start in our build folder, and took 2,621 s on 4 cores
(each reroute 141 to 289 s, each timing 153 to 440 s), on a machine at a load of about 24 on 15 cores.

## The rerouted set

The release run predates `rerouted_nets.txt`, so we wrote the file from the run's own round scripts with the
driver's `lihir::sent_nets`, which a finishing run now calls itself: the union of the net lists of every
`lihir::reroute` call in `work/round*/reroute.tcl`. Round 1 sent six nets to the router (three by a branch) and its
reroute failed on one router marker. Round 2 sent the same six nets, all by a branch, and was kept. The six are the
nets of the six diodes in the change list:

`net13142`, `net13143`, `net13278`, `net13443`, `net13481`, `net14115`

The judge rerouted these six whole on the start, where they have no diodes, with every other net held.

## The ten reroutes

| Run | Router seed | Failed seeds | Setup WNS slow | Setup TNS slow | Hold WNS fast | Hold TNS fast |
|---|---|---|---|---|---|---|
| Start | | | 0.1922 | 0 | 0.0204 | 0 |
| 1 to 10 | 1 to 10 | none | 0.1924 | 0 | 0.0204 | 0 |

Times are in ns. The ten rerouted DEFs are byte for byte the same (one md5 over all ten), because no router worker
holds three or more of the six nets, so the seed changes nothing. With s = 0 and m at or above the start, every
tolerance is its floor.

| Figure | S - m + 3.8698 s (ns) | Tolerance (ns) |
|---|---|---|
| Setup WNS, slow | -0.0002 | 0.003 (floor) |
| Setup TNS, slow | 0 | 0.030 (floor) |
| Hold WNS, fast | 0 | 0.003 (floor) |
| Hold TNS, fast | 0 | 0.030 (floor) |

## Timing bars

The start meets setup at slow and hold at fast, so the finished layout must meet both as well as stay within the
tolerance.

| Bar | Start | Baseline | Release layout | Requirement | Result |
|---|---|---|---|---|---|
| Setup WNS, slow (fill bounded) | 0.1922 | 0.1170 | 0.1603 | at least 0.1892 | FAIL |
| Setup TNS, slow | 0 | 0 | 0 | 0 | pass |
| Hold WNS, fast | 0.0204 | 0.0186 | 0.0187 | at least 0.0174 | pass |
| Hold TNS, fast | 0 | 0 | 0 | 0 | pass |

The release layout loses 31.9 ps of setup WNS at slow, where the block's reroutes of its own six nets explain none,
so it fails the setup bar that it passed under the old tolerance of 241 ps. Its figures equal those of the release's
judge (`runs/pktbuf/judge.md`), so the fresh extraction agrees. Round 1 of the release run, whose reroute failed so
that its layout held no rerouted net, already timed 0.1601 ns (`run.txt`), so the loss comes from its via swaps and
fill, which the rounds accepted within the old tolerance, and not from the reroutes.

Not run here: every bar other than timing, and sign-off's own timing checks of the final layout, which the release's
judge recorded.
