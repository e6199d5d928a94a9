# CI wall time on this machine

CI aims at about twenty minutes. `.ci/run` was run on a clean clone with an empty HOME and an empty build folder,
`env -i PATH HOME FLOW_HOME PDK_ROOT PYTHON_EXE CI=true bash .ci/run`, with nothing else of ours on the machine.
The machine has 15 cores; `vmstat` beside each run shows how much of their time the host took away (steal).

## Run 1: commit f0cdacb, 1,790 s

50 checks passed and the listed miss `small-judge` failed as listed. 250 minutes of user time in 30 minutes of wall
time, so the 15 cores were used about 8.4 at a time.

| Step | Wall s |
|---|---|
| small-start (8 threads) | 577 |
| small-owner | 166 |
| small-baseline, beside the finishing run | 477 |
| small-finish | 513 |
| small-replay | 154 |
| small-judge (12 cores) | 380 |
| faults, beside the chain | 797 |

The chain ran start, owner, finish, replay and judge one after another: 1,790 s. Within it:

- `make faults` ran three full ctest passes (a control that repeated the unit step and one for each planted engine
  row). ctest starts the longest tests first, so `f02`, caught by 2 s tests, ran 206 s, and `f01` 131 s.
- The start's sign-off runs and decks waited for the owner script although they do not read its result.
- The judge waited for the replay check, which it does not read.
- In the finishing run round 1's plan took 212 s: the via planner 135 s on 4 threads at 196% CPU, and 75 s of KLayout
  measuring the gates inside the masters before the antenna planner could start.
- In the judge the decks' chain took 309 s: 165 s holding the GDS to the database on one core, then the kit's decks
  on 6 threads, where the back-end deck waited 95 s for a thread.

## Thread counts of the reduced start, alone on the machine

The same stages rebuilt from `4_1_cts.odb` of the start, with nothing else running:

| Stage | Threads | Wall s | Of it |
|---|---|---|---|
| whole start | 14 | 590 | global placement 25, repair_timing in global routing 89, detailed routing 200 |
| global routing | 4 | 213 | pin access 48, repair_timing 113 |
| global routing | 8 | 124 | pin access 35, repair_timing 57 |

The 14-thread start gave the adopted database (`6_final.odb` sha256 `a1176e20e67cc05f...`), as the 8-thread start
of run 1 did. So `make pktbuf-small-start` now runs the stages to global routing on `PKTBUF_SMALL_CORES` and the
rest on `PKTBUF_SMALL_ROUTE_CORES`; CI gives 8 and 12.

## Run 2: commit 1063d9f, 2,079 s, failed

Faults took the unit step's results for its control and ran quick tests first; the start's sign-off ran beside the
owner script and the replay beside the judge. The start took 1,019 s, and in it global placement 114 s of wall time
and 312 s of CPU against 20 s and 47 s in run 1. `vmstat` showed 35 to 52% steal during detailed routing.
`make faults` failed: its timing control read the reduced block's start before the start was written. The planted
faults now wait for the start.

## OpenMP's wait policy

Global placement of the reduced block on 8 threads (`do-3_3_place_gp`), alone and beside ten busy processes:

| Beside it | OMP_WAIT_POLICY | global_placement s |
|---|---|---|
| nothing | ACTIVE | 21 |
| nothing | PASSIVE | 23 |
| ten busy processes | unset | 104, 84 |
| ten busy processes | ACTIVE | 38 |
| ten busy processes | PASSIVE | 26, 14 |

Global routing of the same block on 8 threads alone took 132 s with PASSIVE and 129 s unset; detailed routing on 12
threads alone took 247 s with PASSIVE (200 s on 14 threads unset). The threads spin while they wait for each other,
and beside other work the spinning takes the cores that the others need. The Makefile and `bin/lihir` set
`OMP_WAIT_POLICY=PASSIVE` unless the environment sets it.

## Run 3: commit 5c0772e, 1,939 s

52 checks passed and `small-judge` failed as listed. The finishing run on 6 threads wrote the same `final.def`,
`changes.txt`, `unfixed.tsv`, `ca_after.tsv` and `density.tsv` (sha256) as run 1's on 4.

| Step | Wall s |
|---|---|
| small-start (8, then 12 threads) | 846 |
| small-owner | 211 |
| small-baseline-start, beside the owner script | 360 |
| small-baseline-layout, beside the finishing run | 373 |
| small-finish (6 threads) | 447 |
| small-replay, beside the judge | 232 |
| small-judge (12 cores) | 428 |
| faults, after the start | 370 |

Steal averaged 9% over the run and reached 22 to 40% during detailed routing, which took 393 s against 200 s alone;
the cores were idle 45% of the time on average, most of it while the owner script and the finishing run, both on few
threads, held the chain.

## Run 4: commit dd2ba3d, 1,820 s

The judge's decks took 10 threads while the judge held 6 cores for them, the unit tests and planted faults ran
reniced by 5, and the finishing run measured the gates inside the masters beside its start timing. 52 checks passed
and `small-judge` failed as listed.

| Step | Wall s |
|---|---|
| small-start (8, then 12 threads) | 834 |
| small-owner | 213 |
| small-baseline-start, beside the owner script | 352 |
| small-baseline-layout, beside the finishing run | 417 |
| small-finish (6 threads) | 442 |
| small-replay, beside the judge | 205 |
| small-judge (12 cores, decks on 10 threads) | 326 |
| faults, after the start | 383 |

The judge lost 102 s. In the finishing run round 1's plan took 165 s against 193 s: the gates took 88 s beside the
start timing, so round 1 still waited about 50 s for them. The unit tests ran beside the start's detailed routing,
which took 336 s against 200 s alone.

## Run 5: commit 99852c3, 1,635 s

The unit tests and planted faults waited for the start, and detailed routing took 14 threads. 52 checks passed and
`small-judge` failed as listed. 27 minutes 21 seconds of wall time with apt.

| Step | Wall s |
|---|---|
| small-start (8, then 14 threads) | 689 |
| small-owner | 168 |
| small-baseline-start, beside the owner script | 281 |
| small-baseline-layout, beside the finishing run | 373 |
| small-finish (6 threads) | 421 |
| small-replay, beside the judge | 185 |
| small-judge (12 cores, decks on 10 threads) | 352 |
| unit tests (280 s of ctest) and faults (326 s), after the start | |

Detailed routing took 304 s, with the cores 50 to 70% idle: on 14 threads with PASSIVE its first iteration took
80 s and 414 s of CPU, against 44 s and 269 s on 14 threads without it alone (the 14-thread start above).

## The wait policy again, alone and loaded

After run 5, on the same copy of the start; the host was slower than at the first measurement (PASSIVE alone 33 s
against 23 s):

| Stage | Beside it | unset | PASSIVE | GOMP_SPINCOUNT=20000 |
|---|---|---|---|---|
| global placement, 8 threads | nothing | 76, 47 | 25, 33 | 32, 50 |
| global placement, 8 threads | ten busy processes | 158 | 43 | 67, 72 |
| detailed routing to iteration 1, 14 threads | nothing | 174 (iteration 0: 64) | 204 (77) | 170 (70) |

PASSIVE stays: it costs detailed routing about 15% alone and saves global placement a factor of two to four.

## What limits it

The chain holds the run's longest path, and its steps run one after another because each reads the one before:
start, owner script (one thread of Tcl), finishing run (6 threads, mostly one or two busy) and judge. In run 5 they
took 689 + 168 + 421 + 352 = 1,630 s of the 1,635. The start took 590 s alone on 14 threads, and the other three
steps 941 s in run 5, so the chain alone exceeds twenty minutes on this machine before any test runs beside it. On
the earlier machine at commit 0843a73 the same steps took 284 + 68 + 185 + 122 s (722 s for the whole run), less than
half the time here.

`vmstat` beside run 5 averaged 51% user time, 43% idle and 3% steal.

## Run 6: commit 121db32, 1,840 s

The same code as run 5, with documents only changed; the check of the submitted commit. 52 checks passed and
`small-judge` failed as listed, in 30 minutes 46 seconds with apt. Steal averaged 9% against 3% in run 5, and 20 to
30% during the start.

| Step | Wall s |
|---|---|
| small-start (8, then 14 threads) | 788 |
| small-owner | 219 |
| small-baseline-start, beside the owner script | 340 |
| small-baseline-layout, beside the finishing run | 423 |
| small-finish (6 threads) | 481 |
| small-replay, beside the judge | 203 |
| small-judge (12 cores, decks on 10 threads) | 345 |
| unit tests (345 s of ctest) and faults (383 s), after the start | |

The chain took 788 + 219 + 481 + 345 = 1,833 s. The owner script, on one thread, took 219 s against 168 s in run 5,
so the same work varies by about a third with the host's load.

## Run 7: commit 6dea341, 1,800 s

A comment moved in the driver and documents changed since run 6. 52 checks passed and `small-judge` failed as
listed, in 30 minutes 6 seconds with apt; steal averaged 7%. Start 748 s, owner script 243 s, finishing run 447 s,
judge 353 s, replay 219 s beside it, planted faults 362 s after the start.

## Run 8: commit 2fe09ca, 2,712 s, failed

The path budgets, the tolerance of the run's own reroutes, the marker take-back, replay by connectivity and the two
benches, merged. Three flows of pktparse and the dropped pktbuf and a judge of the full block ran on the machine
throughout (load average 20 to 45), so the times say little about CI alone. 63 checks passed, `small-judge` failed
as listed, and `small-replay` failed:

```
lihir: replay: checks 1
Error: lihir.tcl, 1228 can't read "input_def": no such variable
```

The round's judge reads the layout that the edits start from when it traces a path that lost its budget, and replay
and the deck revert did not give it. They give it since commit 361fbb7. Run by hand on this run's reduced block,
replay then applied 26,510 of 26,511 entries and adapted one wiring record, which `scripts/replay_check.sh` fails:

```
replay_check: line 28334 wiring adapted on net2241: rerouted, routed again with branches, its wiring comes 0.400 um from an obstruction of u_pktbuf.gen_bank\[0\].u_payload on Metal3 at (237.500 141.860)
replay_check: FAILED, 1 entries or records
```

Replay's wiring check takes the spacing table at the obstruction's full width, while the router's checker and the
kit's deck pass the finished layout, so `small-replay` is listed in tests/known_misses. The reduced block's judge
also missed a second bar, 2 LEF windows low, and left 5,324 single cuts (runs/pktbuf_small/judge.md).

| Step | Wall s |
|---|---|
| small-start (8, then 14 threads) | 618 |
| small-owner | 268 |
| small-baseline-start, beside the owner script | 508 |
| small-baseline-layout, beside the finishing run | 544 |
| small-finish | 818 |
| small-replay, beside the judge | 375 |
| small-judge | 606 |
| pktbuf-small-bench, pktparse-bench, beside the unit tests | 78, 90 |
| faults, after the start | 1,036 |

## Run 9: commit 06801b3, 1,955 s

Replay's judge context fixed, `small-replay` listed, and the finished layout's sign-off configuration written under
a name of its own. 64 checks passed, and `small-judge` and `small-replay` failed as listed. The machine still ran a
judge of the full block and flows of the two new blocks (load average 20 to 30). Under its own configuration name the reduced
block's finished layout passed signoff's drc, where the start's fill rows had failed it with nothing under them:

```
PASS  drc          3 of 3 items passed, 214 s
SIGNOFF PARTIAL final_pktbuf_small (not signed off): 2 passed; not run: ...
```

| Step | Wall s |
|---|---|
| small-start (8, then 14 threads) | 767 |
| small-owner | 234 |
| small-baseline-start, small-baseline-layout | 354, 353 |
| small-finish | 568 |
| small-replay, beside the judge | 222 |
| small-judge | 297 |
| pktbuf-small-bench, pktparse-bench | 22, 29 |
| faults, after the start | 375 |

## Run 10: commit 0cc9b31, 781 s

The first run on a new machine of the same kind, whose cache folder started empty, with nothing else of ours running
for most of it (a start of the full block ran through its first half beside it). 64 checks passed, and `small-judge`
and `small-replay` failed as listed. The reduced start was rebuilt byte for byte.

```
known misses: 2, listed with their reasons in tests/known_misses
ci: 64 passed, 0 failed, 781 s
```

| Step | Wall s |
|---|---|
| small-start | 229 |
| small-owner | 74 |
| small-baseline-start, small-baseline-layout | 127, 160 |
| small-finish | 308 |
| small-replay, beside the judge | 128 |
| small-judge | 166 |
| pktbuf-small-bench, pktparse-bench | 23, 25 |
| faults, after the start | 234 |

Every step took a third to a half of its time in run 9, so the loaded machine, not the steps, had set the earlier
figures. The `time` of the whole `.ci/run`, apt included, was 13 min 4 s.

## Run 11: commit 550b9a0, 774 s

Replay measures the SRAM's obstructions as the router does, so `small-replay` passed and left the known misses. 65
checks passed, and `small-judge` failed as listed. The machine was idle but for one test writer on 4 cores.

```
replay_check: 26511 records, 26511 entries, 26511 applied, 0 adapted (0 windows with every shape kept), 0 dropped
known misses: 1, listed with their reasons in tests/known_misses
ci: 65 passed, 0 failed, 774 s
```

## Run 12: commit 1b54ea9, 3,083 s

The first run with the dropped block's bench as a step, the nearest-net rule for router markers, replay's per-net
drop and the tests of the filler take-back. The machine was far from idle: the full block's judge, pktparse's
baseline and tolerance and a start of the dropped block ran beside it, at a load average of 25 to 44 on 15 cores,
so its times say little about CI alone. 74 checks passed, and `small-judge` failed as listed, with the same two
failed bars as in run 8 (2 LEF windows low and 5,324 single cuts against 4,269). Replay's check applied all
26,511 entries as recorded.

```
known misses: 1, listed with their reasons in tests/known_misses
ci: 74 passed, 0 failed, 3083 s
```

| Step | Wall s |
|---|---|
| small-start | 1,031 |
| small-owner | 280 |
| small-baseline-start, small-baseline-layout | 455, 541 |
| small-finish | 960 |
| small-replay, beside the judge | 291 |
| small-judge | 442 |
| pktbuf-small-bench, pktparse-bench, pktbuf-drop-bench | 139, 78, 47 |
| faults, after the start | 294 |

The `time` of the whole `.ci/run`, apt included, was 51 min 37 s.

## Run 13: commit f893698, 2,575 s

The first run with the via planner's grown-cut enclosure check and its refusal of defined vias with rectangles
narrower than the layer's width, the deck's tracing of markers inside via cells, the unfixed report's replaced edits
and the stage runner started without the outer make's command-line variables. The dropped block's start, pktparse's
tolerance and finishing run ran beside it at a load average of 11 to 42 on 15 cores. 77 checks passed, and
`small-judge` failed as listed: 2 LEF windows low and 5,325 single cuts against 4,269 (one more than in run 12).
Replay's check applied all 26,511 entries as recorded.

```
known misses: 1, listed with their reasons in tests/known_misses
ci: 77 passed, 0 failed, 2575 s
```

| Step | Wall s |
|---|---|
| small-start | 685 |
| small-owner | 198 |
| small-baseline-start, small-baseline-layout | 311, 475 |
| small-finish | 862 |
| small-replay, beside the judge | 361 |
| small-judge | 484 |
| pktbuf-small-bench, pktparse-bench, pktbuf-drop-bench | 145, 180, 57 |
| faults, after the start | 292 |

The `time` of the whole `.ci/run`, apt included, was 43 min 0 s.

## Run 14: commit 77da66c, 2,070 s

The first run with the planner's refusal of defined vias whose rectangles of one layer meet in a thin patch, its
test, and the dropped block's reset tree in the bench. Two trials of the dropped block's start ran beside it, at a
load average of 17 to 20. 78 checks passed, and `small-judge` failed as listed: 2 LEF windows low and 5,329 single
cuts against 4,269 (four more than in run 13; the thin-patch refusal is the only change to the planner between
the two). Replay's check applied
all 26,506 entries as recorded.

```
known misses: 1, listed with their reasons in tests/known_misses
ci: 78 passed, 0 failed, 2070 s
```

| Step | Wall s |
|---|---|
| small-start | 834 |
| small-owner | 205 |
| small-baseline-start, small-baseline-layout | 371, 436 |
| small-finish | 702 |
| small-replay, beside the judge | 215 |
| small-judge | 323 |
| pktbuf-small-bench, pktparse-bench, pktbuf-drop-bench | 34, 60, 102 |
| faults, after the start | 295 |

The `time` of the whole `.ci/run`, apt included, was 34 min 38 s.

## Run 15: commit fce701f, 1,670 s

The landing candidate, which differs from run 14's commit in documents, run records, the pktparse picture's make
target and the reason text of the known misses. Nothing else of ours ran beside it. 78 checks passed, and
`small-judge` failed as listed with the figures of run 14 (2 LEF windows low, 5,329 single cuts against 4,269).
Replay's check applied all 26,506 entries as recorded.

```
known misses: 1, listed with their reasons in tests/known_misses
ci: 78 passed, 0 failed, 1670 s
```

| Step | Wall s |
|---|---|
| small-start | 576 |
| small-owner | 195 |
| small-baseline-start, small-baseline-layout | 305, 285 |
| small-finish | 573 |
| small-replay, beside the judge | 209 |
| small-judge | 320 |
| pktbuf-small-bench, pktparse-bench, pktbuf-drop-bench | 44, 32, 73 |
| faults, after the start | 314 |

The `time` of the whole `.ci/run`, apt included, was 27 min 53 s.

## Run 16: commit 28a8561, 1,794 s

A clean clone with an empty HOME, on the commit that traces a lost path's loss to the stages that cost it and
forbids the sites of swaps taken back for timing, with their tests (`path_causes`, `core_paths`,
`vias_forbid_site`, `rounds_timing_sites`). The full block's finishing run and a start trial of the dropped block ran
beside it, at a load average of 12 to 16. 82 checks passed, and `small-judge` failed as listed, with 2 LEF windows
low and 4,767 single cuts against 4,269 (5,329 in runs 14 and 15). Replay's check applied all 27,072 entries as
recorded.

```
known misses: 1, listed with their reasons in tests/known_misses
ci: 82 passed, 0 failed, 1794 s
```

| Step | Wall s |
|---|---|
| small-start | 635 |
| small-owner | 181 |
| small-baseline-start, small-baseline-layout | 325, 330 |
| small-finish | 525 |
| small-replay, beside the judge | 243 |
| small-judge | 335 |
| pktparse-bench, pktbuf-drop-bench | 45, 60 |
| faults, after the start | 433 |

The `time` of the whole `.ci/run`, apt included, was 30 min 0 s.

## Run 17: commit 6e50578, 1,739 s

A clean clone with an empty HOME, on the commit that gives pktparse its own digest list of frozen sources and
settings (the check `frozen_blocks`, formerly `frozen_pktbuf`, now checks both lists). pktparse's judge ran beside it
on 8 cores, at a load average of 18 to 31. 82 checks passed, and `small-judge` failed as listed, with the figures of
run 16 (2 LEF windows low, 4,767 single cuts against 4,269). Replay's check applied all 27,072 entries as recorded.

```
known misses: 1, listed with their reasons in tests/known_misses
ci: 82 passed, 0 failed, 1739 s
```

| Step | Wall s |
|---|---|
| small-start | 623 |
| small-owner | 190 |
| small-baseline-start, small-baseline-layout | 316, 393 |
| small-finish | 537 |
| small-replay | 213 |
| small-judge | 335 |
| pktbuf-small-bench, pktparse-bench, pktbuf-drop-bench | 43, 46, 56 |
| faults | 393 |

The `time` of the whole `.ci/run`, apt included, was 29 min 4 s.

## Run 18: commit ef47c3b, 1,262 s

A clean clone with an empty HOME on a new machine of the same kind, on the commit that gives the dropped pktbuf its
digest list of frozen sources and settings (the check `frozen_blocks` now covers three lists). The dropped block's
baseline and tolerance and pktparse's chain ran beside it, at a load average of 11 to 32 on 15 cores. 82 checks
passed, and `small-judge` failed as listed, with the figures of run 16 (2 LEF windows low, 4,767 single cuts against
4,269). Replay's check applied all 27,072 entries as recorded.

```
known misses: 1, listed with their reasons in tests/known_misses
ci: 82 passed, 0 failed, 1262 s
```

| Step | Wall s |
|---|---|
| small-start | 349 |
| small-owner | 110 |
| small-baseline-start, small-baseline-layout | 199, 227 |
| small-finish | 393 |
| small-replay | 159 |
| small-judge | 255 |
| pktbuf-small-bench, pktparse-bench, pktbuf-drop-bench | 56, 111, 113 |
| faults | 141 |

The `time` of the whole `.ci/run`, apt included, was 21 min 6 s. The later commits change the dropped block's flow
hook, its digest list and run records; CI builds no full-size block.

## Run 19: commit adf9cf2, 873 s

A clean clone with an empty HOME on the commit whose drop hook carries the supply connections and global connection
rules, with the dropped block's digest list written for it. The dropped block's start was being built beside it on
12 cores (load average 3 to 16). 82 checks passed, and `small-judge` failed as listed, with the figures of run 16 (2
LEF windows low, 4,767 single cuts against 4,269). Replay's check applied all 27,072 entries as recorded.

```
known misses: 1, listed with their reasons in tests/known_misses
ci: 82 passed, 0 failed, 873 s
```

| Step | Wall s |
|---|---|
| small-start | 292 |
| small-owner | 92 |
| small-baseline-start, small-baseline-layout | 156, 178 |
| small-finish | 282 |
| small-replay | 114 |
| small-judge | 160 |
| pktbuf-small-bench, pktparse-bench, pktbuf-drop-bench | 17, 20, 28 |
| faults | 214 |

The `time` of the whole `.ci/run`, apt included, was 14 min 35 s, within the aim of about twenty minutes.

## Run 20: commit be15c96, 751 s

`.ci/run` in a clean clone of be15c96 (`build/` linked to an empty cache folder), with
an empty HOME and only PATH, FLOW_HOME, PDK_ROOT, PYTHON_EXE and CI set, after the release runs had ended, with
nothing else of ours running. The commit adds `make release` and `make pktbuf-drop-image` to the make files since
run 19; the rest is documents and run records. 82 checks passed, and `small-judge` failed as listed, with the figures
of run 16 (2 LEF windows low, 4,767 single cuts against 4,269). Replay's check applied all 27,072 entries as
recorded.

```
known misses: 1, listed with their reasons in tests/known_misses
ci: 82 passed, 0 failed, 751 s
```

| Step | Wall s |
|---|---|
| small-start | 271 |
| small-owner | 92 |
| small-baseline-start, small-baseline-layout, small-baseline | 133, 121, 3 |
| small-finish | 224 |
| small-replay | 100 |
| small-judge | 161 |
| pktbuf-small-bench, pktparse-bench, pktbuf-drop-bench | 16, 25, 34 |
| faults | 153 |

The `time` of the whole `.ci/run`, apt included, was 12 min 33 s, within the aim of about twenty minutes.

## Run 21: commit 2af6438, 1,407 s

`.ci/run` in a clean clone of 2af6438, the first commit with the mended scheduler, the reduced block at 6.0 ns and
the narrowed crossing waiver, with an empty HOME, beside the full block's and the drop's starts and tolerances. 82
checks passed and `small-judge` failed as listed. The reduced block's start came out byte for byte that of the
clean clone of runs/pktbuf-rebuild.md (`928f842be6bb0248...`). Its finishing run still read the tolerance file of
the 5.9 ns start, so it left 5,299 single cuts where the run on the new tolerance left 5,308; the next commits put in
the new start's tolerance. The `time` of the whole run, apt included, was 23 min 32 s, over the aim under that load.

## Run 22: commit 8ec8fd2, 889 s

`.ci/run` in a clean clone of 8ec8fd2, with an empty HOME and only PATH, FLOW_HOME, PDK_ROOT, PYTHON_EXE and CI set,
beside the drop's judge. 82 checks passed, and `small-judge` failed as listed with every figure of
runs/pktbuf_small/judge.md (1 LEF window low, 5,308 single cuts against 4,316). Replay's check applied all 27,850
entries as recorded.

```
known misses: 1, listed with their reasons in tests/known_misses
ci: 82 passed, 0 failed, 889 s
```

| Step | Wall s |
|---|---|
| small-start | 330 |
| small-owner | 88 |
| small-baseline-start, small-baseline-layout, small-baseline | 135, 151, 4 |
| small-finish | 294 |
| small-replay | 107 |
| small-judge | 173 |
| pktbuf-small-bench, pktparse-bench, pktbuf-drop-bench | 23, 27, 56 |
| faults | 212 |

The `time` of the whole `.ci/run`, apt included, was 14 min 53 s, within the aim of about twenty minutes.

## Run 23: commit 29bf2ea, 827 s

`.ci/run` in a clean clone of 29bf2ea, whose only change to the drop's RTL is the reset tree's comment, with an empty
HOME and only PATH, FLOW_HOME, PDK_ROOT, PYTHON_EXE and CI set, with nothing else of ours on the machine. 82 checks
passed, and `small-judge` failed as listed with every figure of runs/pktbuf_small/judge.md (1 LEF window low, 5,308
single cuts against 4,316). The reduced start came out byte for byte (`928f842be6bb0248...`), and replay's check
applied all 27,850 entries as recorded. The frozen check passed on the rewritten drop list.

```
known misses: 1, listed with their reasons in tests/known_misses
ci: 82 passed, 0 failed, 827 s
```

| Step | Wall s |
|---|---|
| small-start | 260 |
| small-owner | 86 |
| small-baseline-start, small-baseline-layout, small-baseline | 129, 147, 3 |
| small-finish | 295 |
| small-replay | 101 |
| small-judge | 183 |
| pktbuf-small-bench, pktparse-bench, pktbuf-drop-bench | 31, 30, 47 |
| faults | 177 |

The `time` of the whole `.ci/run`, apt included, was 13 min 49 s, within the aim of about twenty minutes.
