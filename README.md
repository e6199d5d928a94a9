# lihir

lihir finishes a routed IHP SG13G2 block of up to 35,000 cells. It repairs antenna violations with layer jumps and
diodes, fills every layer to the kit's density limits and doubles single-cut vias, while the timing at the slow and
fast corners holds. It writes a change list that can be replayed onto a later netlist, the finished DEF with its fill,
a report of what it left unfixed and why, and the critical area of each layer before and after.

The engine (`lihir-engine`, C++17) makes every decision. The driver (Tcl in OpenROAD) extracts and times the block,
reroutes the nets that the engine edited, and checks every round. The brute-force sampler (`lihir-sampler`) checks
the engine's critical area and judges the critical-area bar.

## Build and test

```
make engine        # lihir-engine and lihir-sampler in build/cmake
make unit          # the engine's unit tests, case runners and driver tests under ctest, on our test block crcsum
make ci            # the test command: unit tests and planted faults beside the reduced pktbuf through the flow,
                   # its baseline, lihir on it, the replay of its change list, and the judge
```

`.ci/run` installs what the project uses and calls `make ci`. A step or test listed in `tests/known_misses` may fail
and is counted apart; one that passes while listed fails the run. `build/` may be a link to a cache folder, and every
stage is redone when the content of its inputs changes, not their dates. CI ends with a table of its steps' wall times.

Thread counts change no result. `make pktbuf-small-start` takes `PKTBUF_SMALL_CORES` up to global routing and
`PKTBUF_SMALL_ROUTE_CORES` after it, `scripts/block_config.tcl` writes `LIHIR_THREADS` (every core, `nproc`, by default) into the
finishing run's configuration, and the judge takes `JUDGE_CORES` and `JUDGE_DECK_THREADS`. `make faults` takes the
unit tests' ctest log named by `FAULTS_CONTROL` as its control. The Makefile and `bin/lihir` set
`OMP_WAIT_POLICY=PASSIVE` unless the environment sets it (runs/ci.md).

## Running lihir

```
bin/lihir check-inputs --config BLOCK.tcl
bin/lihir finish --config BLOCK.tcl --out DIR
bin/lihir replay --config BLOCK.tcl --changes LIST --out DIR
bin/lihir time --config BLOCK.tcl --def LAYOUT.def --out DIR
```

doc/user_guide.rst takes a block owner through a run. The configuration keys, the outputs and the rounds are described
in doc/usage.rst. The test block's configuration is written by `scripts/block_config.tcl`.

## Targets

| Target | What it makes |
|---|---|
| `make pktbuf-small-start`, `make pktbuf-start` | the routed start of the reduced and full pktbuf through the stock flow |
| `make pktbuf-small-baseline`, `make pktbuf-baseline` | the baseline: stock fill and the owner via script on the start, judged by signoff |
| `make pktbuf-small-owner` | the reduced baseline's owner script, fill and single-cut count alone |
| `make pktbuf-small-baseline-start`, `make pktbuf-small-baseline-layout` | the reduced baseline's sign-off runs and decks of the start alone, and of the baseline layout alone |
| `make pktbuf-small-tolerance`, `make pktbuf-tolerance` | the block's own timing tolerance from ten reroutes of 0.1% of the start's nets |
| `make pktbuf-small-finish`, `make pktbuf-finish` | lihir on the start |
| `make pktbuf-small-replay` | the reduced block's change list replayed onto its start and compared with the finished layout |
| `make pktbuf-small-judge`, `make pktbuf-judge` | every bar of the finished layout, in fresh processes, into runs/BLOCK/judge.md, with the timing tolerance of the run's own rerouted nets |
| `make pktbuf-rename-replay` | the full block's change list replayed onto its start with every generated name changed, and compared with the finished layout through the name map |
| `make pktbuf-chain` | the full block's start, tolerance, baseline, finishing run and judge, one after the other |
| `make pktparse-baseline`, `-tolerance`, `-finish`, `-judge`, `-chain` | the same for the packet parser, from its start `make pktparse-start` |
| `make pktbuf-drop-baseline`, `-tolerance`, `-finish`, `-judge`, `-chain` | the same for the dropped pktbuf, from its start `make pktbuf-drop-start`, with `-replay` as its finishing run |
| `make pktbuf-drop-replay` | the full block's change list (build/pktbuf/finish/changes.txt) replayed onto the dropped start, and the rounds that finish the rest, into build/pktbuf_drop/finish |
| `make pktbuf-drop-fresh` | a fresh finishing run on the dropped start into build/pktbuf_drop/fresh, for the run time |
| `make pktbuf-small-bench`, `make pktparse-bench`, `make pktbuf-drop-bench` | the testbench runs of the reduced pktbuf, pktparse and the dropped pktbuf against their models |
| `make pktbuf-images`, `make pktparse-image`, `make pktbuf-drop-image` | the placement pictures in doc/img from the blocks' final databases |
| `make release` | the three full-size chains, `make pktbuf-chain`, `make pktparse-chain` and `make pktbuf-drop-chain`, one after the other |
| `make test-blocks` | our test block crcsum through the flow, for the unit tests |
| `make faults` | the planted faults of tests/faults/table.tsv |

Every block of scripts/blocks.txt has the baseline, tolerance, finish, judge and chain targets, named after its flow
name with dashes, so a new block needs a row there and a start target. CI runs the reduced block's targets, the three
benches and `make faults`. The full-size targets and `make pktbuf-small-tolerance` run outside CI; a release runs
`make release` from a clean checkout.

## Documents

| Document | Content |
|---|---|
| doc/spec.rst | what the tool does: inputs, outputs, invariants, bars, tolerance and run-time budget |
| doc/formats.rst | every file format |
| doc/usage.rst | the command, its configuration and the rounds |
| doc/user_guide.rst | finishing a block: its inputs, policy and configuration, runs, outputs and what to do with what is left |
| doc/critical_area.rst | defect model, both definitions, the quadrature and its error bound |
| doc/density.rst | density measurement, fill planning, keepouts, and the density arithmetic of both blocks |
| doc/pktbuf.rst | the packet buffer: ports, clocks, resets, memories and registers |
| doc/design_review.rst | the review table |
| runs/ | the record of each run that decided something |

## Status

### Starts of the mended scheduler

The scheduler of pktbuf and of the drop begins no readout on a disabled egress port (doc/pktbuf.rst, Operation),
which the benches' `egress_disable` and `express_disable` runs check. Every pktbuf layout was built again from that
RTL through the flow, and every step after the start ran again on it: start, tolerance, baseline, finishing run and
judge (runs/pktbuf-rebuild.md). pktparse is another design and keeps the results of release 2.0 below.

- The full block ran `make pktbuf-chain` in a clean clone brought to commit 2af6438 (runs/pktbuf/start.md, judge.md). Its
  routed layout now gets the post-route timing repair that the drop had, because signoff read -0.346 ns on it
  without one. The same start came out byte for byte at commit 0280601.
- The reduced block moved from 5.9 to 6.0 ns, the shortest period at which its new start met (runs/pktbuf_small/start.md).
  Its start, tolerance and judge ran in the same clone, and CI on commit 8ec8fd2 rebuilt the start byte for byte and
  gave the same judge figures (runs/ci.md, run 22), as did CI on commit 29bf2ea in 827 s (run 23).
- The drop ran `make pktbuf-drop-start`, `-tolerance`, `-baseline` and `-chain` in a clean clone of commit 0280601,
  replaying the full block's new change list (runs/pktbuf_drop/start.md, replay.md, judge.md). Its start misses setup
  by 438 ps, because the repair's rounds did not close it on this placement (Known issues, item 26). At commit
  8e4f6d1, which changed only a comment in the drop's RTL, synthesis gave the same netlist (runs/pktbuf_drop/start.md).
- signoff's crossing check, with the waiver of the FIFO pointers narrowed to the top bit's binary name where a
  netlist carries it, passes on the full and the reduced block and fails on the drop's core reset tree (item 26).

Figures of `make BLOCK-judge` on the new starts (runs/BLOCK/judge.md), at commit 2af6438 for the full and the
reduced block and 0280601 for the drop; the code of the finishing run and the judge is that of release 2.0. Timing figures are lihir's fill-bounded
extraction; the start's own figure is given beside the final one.

| Bar | pktbuf | pktbuf after the drop (replay) | reduced pktbuf | Result |
|---|---|---|---|---|
| Antenna, signoff's check_antennas | 0 | 3 nets left of the start's 5 | 0 | missed on the drop |
| Antenna, the kit's strict deck | 22 markers left, of 2 SRAM input nets | 40 markers left, all at the start | 0 | missed |
| Density, signoff's drc with the kit's density rules | 0 | 0 | 0 | met |
| Density, the LEF's 200 um windows | 182 of 1,008 | 274 of 1,008 | 1 of 147 | missed |
| Single-cut signal vias, at most half the baseline's | 37,151 (bar 29,190) | 54,578 (bar 34,454) | 5,308 (bar 4,316) | missed |
| Setup WNS slow, fill bounded, within tolerance (met where the start met) | +128.3 ps (start +126.6) | -421.8 ps (start -437.9, not met there) | +35.2 ps (start +35.6) | met |
| Hold WNS fast, within tolerance and met | +50.9 ps (start +51.0) | +48.7 ps (start +49.1) | +91.5 ps (start +91.6) | met |
| Setup and hold TNS, within tolerance | 0 | setup -6.745 ns (start -7.328), hold 0 | 0 | met |
| Signoff's timing checks that pass at the start | 79 pass | 78 pass | 79 pass | met |
| Short CA on each metal no higher than the baseline's | Metal1 52 to 61 um2 higher, six metals lower or equal | lower or equal on all seven | lower or equal on all seven | missed |
| Placement, routing, LVS, equiv, frozen, no new DRC, clock wiring | all pass | all pass | all pass | met |
| Finishing run, wall time alone, reroutes included, at most 30 minutes | 1,327 s (1,490 s shared) | 2,243 s with replay (2,497 s shared) | 294 s in CI, beside the drop's judge | missed on the drop |

Both full-size blocks lose bars that their earlier starts met: on the new starts more via swaps are refused for
timing (4,539 on the full block against 1,312, and 15,388 on the drop against 4,337, whose failing paths leave no budget),
two SRAM input nets of the full block keep their antenna violation because every repair was refused for room or
timing, the full block's Metal1 short CA ends above the baseline's, and the drop's finishing run takes 2,243 s alone (items 1, 2
and 27).

![The dropped pktbuf's placement](doc/img/pktbuf_drop_placement.png)

The dropped pktbuf's start (`make pktbuf-drop-image`): twelve SRAMs above and below the core band, as in the
released block, and the express queue's SRAM at the band's right end.

### Release 2.0, on the starts before the scheduler repair


Release 2.0 is commit ce7f093. `make pktbuf-chain`, `make pktparse-chain` and `make pktbuf-drop-chain` ran from one
clean clone of it with an empty build folder, side by side on one machine (15 cores, load average 4 to 16); the
judges' reports are runs/pktbuf/judge_ce7f093.md, runs/pktparse/judge.md and runs/pktbuf_drop/judge_ce7f093.md, and
runs/release-2.0.md gives each step's time. The commits after it add the make targets `release`, which runs the same
three chains one after the other, and `pktbuf-drop-image`, and then the scheduler repair above, which replaced the
three pktbuf starts; pktparse's figures below stand for the current code, whose changes since do not touch its flow
or the finishing run. Each start came
out byte for byte the adopted one, each tolerance gave its stored figures, and each finished DEF and change list are
byte for byte those of the earlier chains (pktbuf and pktparse at commit c70468d, the drop at 9dd5370), so the
figures equal those of the tables below, whose runs the paragraphs under them name; the reports that the release's
judges replaced differed from theirs only in the judge's own run time. Two bars are missed on every full-size block: the via bar and the LEF's
200 um windows (Known issues, items 1 and 2). The reduced block is judged in CI on every landing (`small-judge`, a listed miss of
the via bar, item 1).

| Bar | pktbuf | pktparse | pktbuf after the drop (replay) | Result |
|---|---|---|---|---|
| Antenna, signoff's check_antennas | 0 | 0 | 0 | met |
| Antenna, the kit's strict deck | 0 | 0 | 0 | met |
| Density, signoff's drc with the kit's density rules | 0 | 0 | 0 | met |
| Density, the LEF's 200 um windows | 183 of 1,008 | 179 of 700 | 208 of 1,008 | missed |
| Single-cut signal vias, at most half the baseline's | 30,429 (bar 28,775) | 34,142 (bar 30,154) | 40,655 (bar 32,668) | missed |
| Setup WNS slow, fill bounded, within tolerance and met | +192.7 ps (start +192.2) | +112.7 ps (start +112.5) | +40.0 ps (start +39.2) | met |
| Hold WNS fast, within tolerance and met | +20.1 ps (start +20.4) | +88.0 ps (start +89.3) | +42.9 ps (start +43.0) | met |
| Setup and hold TNS | 0 | 0 | 0 | met |
| Signoff's timing checks that pass at the start | 79 pass | 75 pass | 79 pass | met |
| Short CA on each metal no higher than the baseline's | lower or equal on all seven | same | same | met |
| Placement, routing, LVS, equiv, frozen, no new DRC, clock wiring | all pass | all pass | all pass | met |
| Finishing run, wall time alone, reroutes included, at most 30 minutes | 964 s | 1,096 s | 1,705 s with replay (1,243 s fresh) | met |

### Earlier runs

The runs below were made on the starts before the scheduler repair.

Both blocks were refrozen on starts that meet setup and hold at both corners in signoff: the reduced block at 5.9 ns
and the full block at 7.3 ns, each the shortest period in steps of 0.1 ns that met in the tries of
runs/pktbuf-start.md. Each start, its baseline and its tolerance were made by their make targets before lihir ran on
that start (runs/BLOCK/start.md, baseline.md, tolerance.md).

The reduced block's figures come from `make pktbuf-small-judge` with the engine and driver of commit b8f3021,
recorded in runs/pktbuf_small/judge_cace171.md. CI on commit 99852c3 gave the same figures from a start that it rebuilt
itself, byte for byte the adopted one. The record was written again at commit cace171 by `make pktbuf-small-finish`
(642 s on 4 threads) and the judge's step (`scripts/judge.tcl`, 593 s on 6 cores) on the start and baseline of the
reduced block's last CI build. Every figure came out the same, and the timing bars now take their tolerance from
the run's one rerouted net and hold setup and hold met.

| Bar | Start | Baseline | lihir | Result |
|---|---|---|---|---|
| Antenna, signoff's check_antennas | 0 | 0 | 0 | met |
| Antenna, the kit's strict deck | 10 | 10 | 0 | met |
| Density, signoff's drc with the kit's density rules | 8 rules | 6 rules | 0 | met |
| Density, the LEF's 200 um windows | 147 | 83 | 0 | met |
| Single-cut signal vias, at most half the baseline's | 31,232 | 8,538 | 4,545 (bar 4,269) | missed |
| Setup WNS slow, fill bounded, within 3 ps and met | +14.4 ps | +2.1 ps | +12.3 ps | met |
| Hold WNS fast, within 3 ps and met | +63.4 ps | +62.3 ps | +62.4 ps | met |
| Setup and hold TNS, within 30 ps | 0 | 0 | 0 | met |
| Signoff's timing checks that pass at the start | 79 | | 79 pass | met |
| Short CA on each metal no higher than the baseline's (sampler) | | | lower or equal on all seven | met |
| Placement, routing, LVS, equiv, frozen, no new DRC, clock wiring | | | all pass | met |
| Run time, reroute excluded | | | 268 s | met |

The full block was finished again by `make pktbuf-judge` (which makes the finishing run first) in the checkout at
commit cfb2c75, whose engine and driver are those of commit a84964d, on the start rebuilt byte for byte on this
machine and its baseline, both kept by their stamps (runs/pktbuf/finish.md and judge.md). Every path is held to its
budget above the start's worst slack plus the block's own tolerance (3 ps of WNS from ten sets of 0.1% of its nets),
a path over its budget has only the edits that explain its loss taken back (doc/spec.rst, Path budgets), and a swap
taken back for timing forbids its site. The judge took the tolerance from ten reroutes of the six nets that the run
sent to the router, which came out alike. The machine was shared with other flows throughout. The runs of commits
a6530a4 (runs/pktbuf/judge_a6530a4.md), f893698 (judge_f893698.md) and 9c9ab7f (engine and driver of 8132266,
judge_9c9ab7f.md) are given beside it.

| Bar | Start | Baseline | lihir (cfb2c75) | lihir (a6530a4) | lihir (f893698) | lihir (9c9ab7f) | Release 1.0 | Result |
|---|---|---|---|---|---|---|---|---|
| Antenna, signoff's check_antennas | 0 | 0 | 0 | 0 | 0 | 0 | 0 | met |
| Antenna, the kit's strict deck | 58 | 58 | 0 | 0 | 0 | 0 | 0 | met |
| Density, signoff's drc with the kit's density rules | 8 rules | 6 rules | 0 | 0 | 0 | 0 | 0 | met |
| Density, the LEF's 200 um windows (of 1,008) | 1,037 | 594 | 183 | 184 | 179 | 191 | 156 | missed |
| Single-cut signal vias, at most half the baseline's | 213,246 | 57,550 | 30,429 (bar 28,775) | 30,344 | 30,918 | 30,848 | 29,693 | missed |
| Setup WNS slow, fill bounded, within 3 ps and met | +192.2 ps | +117.0 ps | +192.7 ps | +192.7 ps | +192.3 ps | +192.7 ps | +160.3 ps | met |
| Hold WNS fast, within 3 ps and met | +20.4 ps | +18.6 ps | +20.1 ps | +20.2 ps | +19.8 ps | +19.8 ps | +18.7 ps | met |
| Setup and hold TNS, within 30 ps and met | 0 | 0 | 0 | 0 | 0 | 0 | 0 | met |
| Signoff's timing checks that pass at the start | 79 | | 79 pass | 79 pass | 79 pass | 79 pass | all pass | met |
| Short CA on each metal no higher than the baseline's (sampler) | | | lower or equal on all seven | same | same | same | same | met |
| Placement, routing, LVS, equiv, frozen, no new DRC, clock wiring | | | all pass | all pass | all pass | all pass | all pass | met |
| Run time, reroute excluded | | | about 1,424 s alone (1,595 s with reroute, at 9530b97, same layout); 2,051 s with reroute, shared | 3,547 s, shared | 2,990 s, shared | 3,041 s, shared | 2,080 s | met |

Under the run set's tolerance the release layout fails its setup bar, 31.9 ps lost against 3 ps
(runs/pktbuf/release_judge_tolerance.md). The run of 9c9ab7f keeps the start's setup, loses 0.6 ps of hold, and
repairs all six antenna nets: the charge of net13142, whose diode the router's checker refused in round 1, was
returned, and round 2 placed its diode again, so the strict deck shows no marker. The run of f893698 does the same,
with a planner that refuses defined vias whose rectangles the router's checker would flag. In the run of a6530a4
round 1 drew no checker marker, and the rounds took back 34, 27 and 27 via swaps for paths over their budgets where
the run of f893698 took back 1,167, 1,023 and 983, most of them beside the clock trees of two hold paths whose loss
stayed. It keeps 574 fewer single cuts. In the run of cfb2c75 no path lost more than its budget after round 1, so
round 3 had nothing to take back and the run ended after two rounds in 2,051 s, with 85 single cuts more than the
run of a6530a4 and 1,654 over the bar. The same run at commit 9530b97, with nothing else on the machine, gave
that layout byte for byte in 1,595 s, of which the two scratch reroutes took about 171 s (runs/pktbuf/finish.md, Run
alone).

pktparse, frozen at 6.2 ns, was finished alone by `make pktparse-finish` at commit 1bbe90d, which forbids the
sites of swaps taken back for timing, and judged by `make pktparse-judge`, in the clone that had made its baseline
and tolerance, with the start and baseline kept by their stamps (runs/pktparse/finish.md and judge.md). Its figures
equal those of commit a6530a4 (judge_a6530a4.md) on every bar. The run of commit 4de96ec, made by `make pktparse-chain` as one target in the same clone
(runs/pktparse/chain.md and judge_4de96ec.md), and that of commit 1b54ea9 (finished alone in a clean clone of
2da2aa6, judge_1b54ea9.md) are given beside it. The judge's tolerance comes from ten reroutes of the three nets that
each run sent to the router. The kit's extra DRC rules found no marker on the finished layout of 4de96ec
(runs/pktparse/extra_rules.md).

| Bar | Start | Baseline | lihir (1bbe90d) | lihir (a6530a4) | lihir (4de96ec) | lihir (1b54ea9) | Result |
|---|---|---|---|---|---|---|---|
| Antenna, signoff's check_antennas | 0 | 0 | 0 | 0 | 0 | 0 | met |
| Antenna, the kit's strict deck | 0 | 10 | 0 | 0 | 0 | 0 | met |
| Density, signoff's drc with the kit's density rules | 12 rules | 10 rules | 0 | 0 | 0 | 0 | met |
| Density, the LEF's 200 um windows (of 700) | 687 | 458 | 179 | 179 | 251 | 286 | missed |
| Single-cut signal vias, at most half the baseline's | 224,820 | 60,308 | 34,142 (bar 30,154) | 34,142 | 35,617 | 35,698 | missed |
| Setup WNS slow, fill bounded, within 3 ps and met | +112.5 ps | +37.3 ps | +112.7 ps | +112.7 ps | +112.7 ps | +112.7 ps | met |
| Hold WNS fast, within 3 ps and met | +89.3 ps | +89.8 ps | +88.0 ps | +88.0 ps | +87.9 ps | +87.9 ps | met |
| Setup and hold TNS, within 30 ps and met | 0 | 0 | 0 | 0 | 0 | 0 | met |
| Signoff's timing checks that pass at the start | 75 | | 75 pass | 75 pass | 75 pass | 75 pass | met |
| Short CA on each metal no higher than the baseline's (sampler) | | | lower or equal on all seven | same | same | same | met |
| No new DRC marker, signoff's drc without density | 0 | 0 | 0 | 0 | 0 | 4 V1.c | met |
| Placement, routing, LVS, equiv, frozen, clock wiring | | | all pass | all pass | all pass | all pass | met |
| Run time, reroute excluded | | | about 2,068 s alone (2,151 s with reroute) | 3,410 s with reroute, shared | 2,737 s with reroute, shared | 2,561 s with reroute, alone | missed then; 1,096 s alone with reroutes at the release, on another machine |

The dropped pktbuf was started by `make pktbuf-drop-start` at commit adf9cf2 at the frozen 7.3 ns, with the
post-route repair of its flow (runs/pktbuf_drop/start.md), and its baseline and tolerance were made before replay ran
on it (baseline.md, tolerance.md). `make pktbuf-drop-chain` at commit 9dd5370, in the clean clone that had built the
full block's chain and then this start from an empty build folder, replayed the full block's change list onto it
(133 entries applied, 80 adapted, 184,721 dropped, mostly because the drop is a new placement and route) and let the
rounds finish the rest in 1,466 s, against 1,123 s for a fresh run on the same start with the same figures, both on a
shared machine (replay.md). Its judge (judge_ce7f093.md, the release's run of the same layout):

| Bar | Start | Baseline | lihir (replay, 9dd5370) | Result |
|---|---|---|---|---|
| Antenna, signoff's check_antennas | 1 | 1 | 0 | met |
| Antenna, the kit's strict deck | 88 | 118 | 0 | met |
| Density, signoff's drc with the kit's density rules | 9 rules | 9 rules | 0 | met |
| Density, the LEF's 200 um windows (of 1,008) | 1,030 | 919 | 208 | missed |
| Single-cut signal vias, at most half the baseline's | 234,602 | 65,337 | 40,655 (bar 32,668) | missed |
| Setup WNS slow, fill bounded, within 3 ps and met | +39.2 ps | +19.5 ps | +40.0 ps | met |
| Hold WNS fast, within 3 ps and met | +43.0 ps | +42.5 ps | +42.9 ps | met |
| Setup and hold TNS, within 30 ps and met | 0 | 0 | 0 | met |
| Signoff's timing checks that pass at the start | 79 | | 79 pass | met |
| Short CA on each metal no higher than the baseline's (sampler) | | | lower or equal on all seven | met |
| No new DRC marker, signoff's drc without density | 0 | 0 | 0 | met |
| Placement, routing, LVS, equiv, frozen, clock wiring | | | all pass | met |
| Run time, reroute excluded | | | 1,466 s with replay and reroutes, shared | met |

The full block's and pktparse's chains ran from a clean clone of commit c70468d with an empty build folder on a new
machine and reproduced every judge figure in the two tables above (runs/pktbuf/chain.md, runs/pktparse/chain.md).

Release 1.0 is the full block's `make pktbuf-chain` from a clean clone of commit 3341d78 with an empty build folder
(runs/pktbuf/finish.md and judge.md). The tag v1.0 is the commit that records it, and differs from 3341d78 only in
documents, run records and the list of known misses. The start came out byte for byte the adopted one
(`6_final.odb` sha256 `5cd010937a37f940...`) and the tolerance's reroutes gave the stored tolerance again. The
baseline target was started by hand in the same clone beside the tolerance's second wave, and the chain found it done.

| Bar | Start | Baseline | lihir | Result |
|---|---|---|---|---|
| Antenna, signoff's check_antennas | 0 | 0 | 0 | met |
| Antenna, the kit's strict deck | 58 | 58 | 0 | met |
| Density, signoff's drc with the kit's density rules | 8 rules | 6 rules | 0 | met |
| Density, the LEF's 200 um windows (of 1,008) | 1,003 | 580 | 156 | missed |
| Single-cut signal vias, at most half the baseline's | 213,246 | 57,550 | 29,693 (bar 28,775) | missed |
| Setup WNS slow, fill bounded, within 241 ps | +192.2 ps | +117.0 ps | +160.3 ps | met |
| Hold WNS fast, within 3 ps | +20.4 ps | +18.6 ps | +18.7 ps | met |
| Setup and hold TNS, within 30 ps | 0 | 0 | 0 | met |
| Signoff's timing groups that pass at the start | all | | all pass | met |
| Short CA on each metal no higher than the baseline's (sampler) | | | lower or equal on all seven | met |
| Placement, routing, LVS, equiv, frozen, no new DRC, clock wiring | | | all pass | met |
| Run time, reroute excluded | | | 2,080 s with reroute, on a shared machine | missed |

The run of commit 02c4b12 before it (runs/pktbuf/finish.md) left 31,092 single cuts and 214 LEF windows low, at
+165.4 ps of setup WNS, in 1,346 s.

`.ci/run` passed in a clean clone with an empty HOME on commit 0cc9b31 in 781 s on a new machine, with 64 checks
passed and `small-judge` and `small-replay` failing as listed (runs/ci.md, run 10). Commit c1c4fd7 then made replay
measure the SRAM's obstructions as the router does, and the reduced block's replay, run on that CI build, applied
all 26,511 entries as recorded with 0 adapted, so `small-replay` left the known misses. `.ci/run` on a clean clone
of 550b9a0 then passed in 774 s with 65 checks passed and `small-judge` failing as listed (runs/ci.md, run 11).
On a clean clone of 1b54ea9 `.ci/run` passed with 74 checks and `small-judge` failing as listed, in 3,083 s while
the full block's judge, pktparse's baseline and tolerance and a start of the dropped block loaded the machine
(runs/ci.md, run 12). On a clean clone of 77da66c, the last commit that changed code, benches or tests but for
the reason text of tests/known_misses, it passed with 78 checks and `small-judge` failing as listed (2 LEF windows
low and 5,329 single cuts against 4,269), in 2,070 s beside two trials of the dropped block's start (runs/ci.md,
run 14), and on a clean clone of fce701f, which changed documents, run records and a picture's make target since,
in 1,670 s with nothing else of ours running (run 15), above its aim of about twenty minutes (item 9). On a clean clone of 28a8561, with the traced take-backs and
their tests, it passed with 82 checks and `small-judge` failing as listed (2 LEF windows low and 4,767 single cuts
against 4,269), in 1,794 s beside the full block's finishing run (runs/ci.md, run 16). On a clean clone of 6e50578,
which holds the latest code, flow files and tests, it passed with 82 checks and the same figures in 1,739 s
beside pktparse's judge (run 17). Records that name commits not in this history
are explained in runs/README.md.

`.ci/run` passed in a clean clone with an empty HOME on commit 06801b3 in 1,955 s, with 64 checks passed and the
listed misses `small-judge` and `small-replay` failing as listed, while flows of pktparse and the dropped pktbuf and
the full block's judge ran on the same machine (runs/ci.md, runs 8 and 9). The figures below are of an earlier run.

`.ci/run` passed in a clean clone with an empty HOME on commit 99852c3 in 1,635 s (27 minutes) of wall time, apt
included, on this machine with nothing else of ours running (runs/ci.md, run 5): 52 checks passed and the listed miss
`small-judge` failed as listed. Its finishing run wrote the same layout, change list and reports as on 4 threads.
The chain's steps read each other's results, and the rest runs beside them:

| Step | Wall time (s) |
|---|---|
| reduced block through the flow (8 threads, routing on 14) | 689 |
| owner script, fill and count | 168 |
| start's sign-off runs and decks, beside the owner script | 281 |
| baseline layout's sign-off runs and decks, beside the finishing run | 373 |
| finishing run (6 threads) | 421 |
| replay check, beside the judge | 185 |
| judge (12 cores, its decks on 10 threads) | 352 |
| unit tests and planted faults, built beside the start and run after it | 280 (ctest), 326 (faults) |

Run again on commit 121db32, which changed documents only, it passed the same way in 1,840 s while the host took
9% of the cores on average against 3% (runs/ci.md, run 6), and on commit 6dea341 in 1,800 s (run 7). The same run took 1,790 s on commit f0cdacb (run 1), and
722 s on commit 0843a73 on an earlier machine. CI missed its aim of about twenty minutes on that machine (Known
issues); on a new machine it passed on commit adf9cf2 in 873 s (runs/ci.md, run 19), and on commit be15c96, after
the release runs, in 751 s (run 20).

## Known issues

Missed targets, failing tests and parts not built, each with its cause.

1. Single-cut vias, both blocks (figures of the earlier starts; item 27 gives those of the current ones): the release run on the full block keeps 29,693 against a bar of 28,775 and the
   reduced block 4,545 against 4,269. On both the Metal1 short-CA budget binds. The baseline's owner script adds
   609 um2 of Metal1 short CA on the full block, lihir spends all of it less the sampler reserve, and 5,733 Via1 sites
   (873 on the reduced block) are then refused by it, while 23,723 sites (16,669 Via1, 6,255 Via2) have no legal
   variant. Four attempts missed: the planner that models the checker's tiles, judges critical nets by delay and
   spends the budget where it buys the most cuts (4,718 against 4,399 on the earlier reduced start); rounds that
   learn from a timing take-back, so that round 2 is kept (4,545 against 4,269); patches that close gaps to the via's
   own net, which a census on the reduced start found legal at 109 sites and worth 53 cuts in a plan, so they were
   not built; and a reserve that holds back the tolerance only up to the policy's margin, which freed 1,610 of the
   full block's 1,847 sites that the setup margin refused in the final layout (31,092 single cuts before, 29,693
   after). Swaps that add coupling now draw on the path budgets of their own net and the nets beside them, and
   planned again on round 1's inputs at the release's reserve the via planner keeps 33,548 single cuts against
   31,221 (runs/pktbuf/setup_loss.md). The full block's run with the path budgets (commit b8c1552) keeps 30,802
   against the bar of 28,775, its run of commit 9c9ab7f 30,848 (runs/pktbuf/judge_9c9ab7f.md), and its run of
   commit f893698 30,918 (runs/pktbuf/judge_f893698.md). A fifth attempt traced the path budgets' take-backs. In
   the runs of f893698 and 4de96ec each round took back 983 to 1,495 via swaps beside the clock tree of one or two
   hold paths whose loss stayed, because every edit beside every net of a lost path was taken back and a hold path
   listed only its capture clock. The loss lay elsewhere: at `gen_egress[1].u_queue/A_ADDR[5]` in the memory's hold
   time, after the swaps of the address net sharpened its transition, and at `cfg_rdata[8]` in the register that the
   block's constraints pick anew on each layout as the output delay's reference (items 23 and 24). Commit a6530a4
   lays a loss to the stages that cost it and to the nets at the endpoint, and takes back only those causes. Its
   runs keep 30,344 single cuts on the full block (1,569 over the bar, runs/pktbuf/judge_a6530a4.md; 30,429 at
   commit cfb2c75, runs/pktbuf/judge_ce7f093.md) and 34,142 on pktparse
   (3,988 over its bar of 30,154, runs/pktparse/judge.md), with 27 to 34 and 5 to 6 via swaps taken back a round.
   What limits both now: on the full block 23,134 sites have no legal variant and 5,865 are refused by the Metal1
   short-CA budget, on pktparse 27,507 (19,945 of them Via1) and 5,194, and 1,318 and 1,436 are refused by timing. The
   dropped pktbuf keeps 40,655 against its bar of 32,668 (runs/pktbuf_drop/judge_ce7f093.md). In the release runs of commit
   ce7f093 its unfixed report gives 27,232 sites with no legal variant (17,655 of them Via1), 9,086 refused by the
   Metal1 short-CA budget and 4,337 by timing; the timing refusals are more than three times the full block's 1,312.
   The drop's start meets setup by 39 ps where the full block's meets it by 192 ps, which leaves smaller path
   budgets; the refusals were not traced site by site to that cause.
2. Density, the LEF's 200 um windows on the full block (figures of the earlier starts; item 27 gives those of the
   current ones): the release run leaves 156 of 1,008 low (126 held free by
   keepouts, 28 by congested routing, 2 beside clocks, by `scripts/window_causes.py`), 75 of them on TopMetal1 and
   TopMetal2, where the baseline's stock fill reaches 30% everywhere. The fill planner's per-path budget refuses them:
   a net on a path under the reserve has no budget, so any charge on it refuses a candidate, and the via swaps of a
   round now draw on the same budgets first. Four attempts missed: fill bounded in timing by two parasitic sets with
   keepouts graded by slack, per-path fill budgets and fill charged shape by shape with packed windows, which together
   leave no window low on the reduced block (214 windows low on the full block); the reserve held back only up to the
   policy's margin (Metal2 to Metal4 went from 115 windows to 50); and fill charges on the top metals from their own
   OpenRCX measurement, which lowered the charge of a TopMetal2 shape about three times but spread it 3.2 um beside
   each Metal5 wire, so TopMetal1 and TopMetal2 went from 65 windows to 75. Planned again on round 1's inputs with the shared budgets (runs/pktbuf/setup_loss.md), the
   fill leaves 172 windows low at the release's reserve against 157, 167 with a reserve of W plus 20 ps and 258 with
   the whole 241 ps tolerance held back. The full block's run with the path budgets (commit b8c1552) leaves 181
   windows low by the engine's count, against the release's 156, because its rounds took back the fill tiles
   beside the paths that lost more than their budgets, and its run of commit 9c9ab7f leaves 191 by the judge's
   count. pktparse leaves 251 of 700 low at commit 4de96ec, 226 of them reported with no room for fill; at commit
   1b54ea9 it left 286, after the deck's revert had taken fill back with the via swaps under its V1.c markers
   (runs/pktparse/chain.md). At commit a6530a4, whose closing pass took back 16 edits where it had taken back
   1,294, pktparse leaves 179 low and the full block 184, and the engine reports 216 and 269 pairs of window and layer
   with no room for fill.
   The dropped pktbuf leaves 208 windows low (runs/pktbuf_drop/judge_ce7f093.md), and the engine reports 249 pairs of window
   and layer with no room for fill in the release runs of commit ce7f093; they were not sorted by what holds them
   free.
   The reduced block has no window out.
3. Timing tolerance: the judge takes the tolerance of the timing bars from ten reroutes of exactly the nets that
   the run sent to the router, and the block's own figure, from ten sets of 0.1% of the nets, guides the rounds.
   Every figure sits at its floor on both blocks (runs/BLOCK/tolerance.md). Under this rule the release layout of
   the full block fails the setup bar: it lost 31.9 ps of setup WNS at slow against 3 ps, which the earlier
   tolerance of 241 ps let pass (runs/pktbuf/release_judge_tolerance.md). The router's seed
   (`detailed_route -or_seed`) changes a reroute only where three or more nets of the set share a router worker, so
   the ten runs of a run's few antenna nets come out alike, as they did on both blocks, and the judge's tolerance is
   then the floor or the start's distance to that one result. The reduced block's hold figure fell from 7.6 ps to
   its 3 ps floor, which narrows the rounds' hold margin, and CI was not run again on it.
   The rounds do not lean on the tolerance alone: a path may spend only its budget, its slack above max(W, 0)
   plus the block's tolerance, and a path that loses more has the edits on and beside its nets taken back
   (runs/pktbuf/setup_loss.md). The full block's run of commit 9c9ab7f meets its timing bars under the run
   set's tolerance (+0.5 ps of setup, -0.6 ps of hold, runs/pktbuf/judge_9c9ab7f.md), and so does its run of commit
   f893698 (+0.1 ps of setup, -0.6 ps of hold, runs/pktbuf/judge_f893698.md).
4. The full block's period limit rests on noisy trials. With the setup margin of 0.2 ns every trial from 6.6 to 7.4
   ns missed, and with 0.3 ns 7.0 ns missed by 192 ps while 7.3 ns met by 192 ps; the placements at 7.1 and 7.2 ns
   ended their repairs below zero before routing. The failing paths start at the core link's run signal or cross the
   die through a bank arbiter's round trip from an ingress request to the grant that enables its FIFO read. A
   registered link or a write buffer beside each bank would shorten them and was not tried.
5. A router marker in a round's scratch reroute takes back only the edits of the nets under it: those that its
   sources name, those whose wiring it touches, or else the nearest edited nets within its layer's largest spacing.
   A marker with no edited net within that reach, a reroute that fails without markers and a third failed pass still
   take back every antenna edit of the round, and a reroute that leaves a net unrouted without a marker writes no
   marked file. Replay's reroute uses the same passes and drops only the marked nets' diodes and jumps
   (`replay_reroute_marker`, `replay_reroute_routed`). No full-size run has been made with the nearest-net rule. The
   second pass that follows a net drawn afresh and taken back is tested with a stand-in for the router only. The
   charges of repairs taken back with the whole round are dropped with them, while every other edit that a round
   takes back stays charged in later rounds, so the budgets of a block with many take-backs shrink. In the routed
   replay case the router drew a replayed jump's net straight along Metal3 through the gap in its guides, without
   the Metal4 hop, and the diode alone cleared the gate; this was not looked into.
6. The fill planner's charges stop at the keepout and at each pair's measured reach, and the extraction couples a
   wire to fill farther out in a routed block: on the full block, fill 2 to 4 um from one net of the worst path cost
   it 29 ps and was charged nothing (runs/pktbuf/setup_loss.md). The driver traces and takes back such fill after the
   round's extraction. On crcsum, round 1 of `driver_rounds` loses 3.3 ps, every round leaves 2 or 3 paths over their
   budget, whose edits are taken back, and the closing pass keeps 0.5715 ns against the start's 0.5712 ns.
7. Replay onto the dropped pktbuf (`make pktbuf-drop-chain` at commit 9dd5370, runs/pktbuf_drop/replay.md) applied
   133 of the full block's 184,934 entries as recorded, adapted 80 and dropped 184,721, in 318 s: 143,019 via swaps
   and 11 antenna entries found no net with their signature, 38,538 via swaps found their net but no via at the
   recorded place, 937 via swaps matched more than one net, and the rest were refused by a check or had lost their
   evidence. The drop is a new synthesis, placement and route of the block, so the repair buffers and the wires that
   the list's via swaps and fill refer to are not there; the rounds after replay then did the work. The
   release runs of commit ce7f093 gave the same counts and the same finished DEF (runs/release-2.0.md). The
   rename-only case of the full block applies all 185,298 entries of the release's list and gives its finished
   layout but for names, in 1,181 s of replay (runs/pktbuf/rename_replay.md). Replay finds a refusal's evidence
   again by any shape of the flagged net in the flagged box, not by the shape that the checker measured, and a
   refused diode or jump is carried but bars nothing. Take-backs for the placement check, antenna check, parasitics
   and the kit's deck keep no learned record. A list of version 1 or 2 needs its finished layout (`--signed-on`),
   without which a net that shares the first level of its signature with another is found only by its name.
8. Run time: at release 2.0 (commit ce7f093), each finishing run measured alone after the chains, reroutes
   included, stays under 30 minutes: 964 s on the full pktbuf, 1,096 s on pktparse, and 1,705 s for the dropped
   block's replay with its rounds against 1,243 s for a fresh run on the same start (runs/release-2.0.md,
   runs/pktbuf_drop/replay.md). Planning stays over its 240 s item in each: 402 s, 373 s, and 521 s (replay) and
   541 s (fresh). The figures below are earlier. Release 1.0's finishing run took 2,080 s against 30 minutes, reroute included, while the judge of
   another clone shared the machine, and no run alone was made at that commit. Planning took 991 s against its 240 s
   item (the via planner of round 1 alone 781 s) and the split kit deck 447 s against 300. The run of commit 02c4b12
   took 1,346 s. The run with the path budgets (commit b8c1552) took 4,284 s on 15 threads while three other flows
   kept the load average between 25 and 45, with planning at 1,531 s over three rounds and a closing pass; round 1's
   plan took 851 s, about what the via planner alone takes on 4 threads, so the threads bought little on a full
   machine (runs/pktbuf/runtime.md). The run of commit 9c9ab7f took 3,041 s on 15 threads at a load of 15 to 27,
   with planning at 1,049 s, checks, extraction and timing at 1,215 s and the kit deck at 433 s
   (runs/pktbuf/finish.md). The run of commit f893698 took 2,990 s on 15 threads, shared with three other flows,
   with planning at 1,133 s and the round checks at 1,150 s. pktparse's finishing run was measured alone: 2,561 s on 15 threads, reroutes
   included, with planning at 680 s against 240, the round checks at 870 s against 720, and the kit deck's revert
   and clip recheck at 504 s against 180, after the deck flagged 100 V1.c markers at Via1 swaps
   (runs/pktparse/finish.md). With no deck marker left to take back, pktparse's chain at commit 4de96ec spent 0 s
   on the revert and clip recheck, and its finishing run took 2,737 s on a machine shared with three other flows,
   planning 771 s and the round checks 1,272 s (runs/pktparse/chain.md). The runs of commit a6530a4 ran side by
   side with each other, a start trial of the dropped block and the kit's extra rules, at a load of 10 to 34 on 15
   cores: 3,547 s on the full block (planning 1,425 s) and 3,410 s on pktparse (round checks 1,565 s). The full
   block's run of commit cfb2c75 needed two rounds and took 2,051 s at a load of 9 to 16, planning 811 s against
   240 and the kit deck 350 s against 300. The full pktbuf, measured alone at commit 9530b97, took 1,595 s with its
   reroutes and about 1,424 s without, under the 30 minutes, with planning at 679 s against its 240 s item.
   pktparse, measured alone at commit 1bbe90d, took 2,151 s with its one reroute and about 2,068 s without, 268 s
   over: planning 741 s against 240, and four timing sessions at 873 s against 720, of which the closing pass only
   takes back the 11 edits of the `cfg_rdata[8]` hold path of item 23 (runs/pktparse/finish.md). On a new machine of the
   same kind, in the chains from a clean clone of commit c70468d, the finishing runs took 1,096 s on the full pktbuf
   and 1,287 s on pktparse, reroutes included, beside other flows (load average 3 to 32), with the same rounds and
   figures; planning took 404 s and 427 s against its 240 s item (runs/pktbuf/chain.md, runs/pktparse/chain.md).
   Both were measured alone at release 2.0, as given at the top of this item.
9. On a new machine of the same kind, mostly idle, CI passed on commit 0cc9b31 in 781 s (13 min 4 s with apt,
   runs/ci.md, run 10), within the aim. On this machine with nothing else of ours running, it took 1,670 s on commit
   fce701f (run 15), the reduced block's start 576 s and its finishing run 573 s of it; the cause of the difference
   from run 10 was not looked into. The earlier figures below were taken under load. CI took 1,635 s on commit 99852c3 on the earlier machine, and 1,840 s on the same code with more of the cores taken by the
   host, against its aim of about twenty minutes (runs/ci.md). Three attempts: the reduced block brought to one bank
   and its steps run side by side (722 s on an earlier machine at commit 0843a73, 1,790 s here at f0cdacb); planted
   faults without a second run of the unit tests, the start's sign-off beside the owner script and the replay beside
   the judge (1,939 s, with up to 40% of the cores taken by the host during routing); and OpenMP threads that sleep
   while they wait, the gates measured beside the start timing, more threads for routing and the judge's decks, and
   the unit tests after the start (1,635 s). What limits it is the chain of start, owner script, finishing run and
   judge, each of which reads the one before: 1,630 s of the 1,635, with the start alone at 590 s and the owner script
   on one thread of Tcl, while the cores stood idle 43% of the time on average in that run. On a second new machine of
   the same kind CI passed on commit ef47c3b in 1,262 s (21 min 6 s with apt, run 18) while the dropped block's
   baseline and pktparse's chain ran beside it, a minute over the aim, and on commit adf9cf2 in 873 s (14 min 35 s,
   run 19) beside the dropped block's start, within it, and on commit be15c96 in 751 s (12 min 33 s, run 20) with
   nothing else of ours running.
10. The reduced block has 5,761 placed cells against about 4,000 planned. One port, one bank and 16-bit counters are
    as small as the parameters go.
11. signoff's extraction does not see fill (tool: its timing of a block was identical with and without 3,305 fill
    shapes), so the timing bars are judged by `bin/lihir time`, which extracts the layout afresh and bounds the fill
    with two parasitic sets, and signoff's timing is recorded beside it.
12. signoff's frozen check does not count the antenna diodes that lihir adds, and fails an exception that matches
    nothing; the judge therefore gives none. The first judge of the full block failed the frozen bar on that
    exception alone.
13. The owner script takes back every swap on a net that goes over its antenna ratio, not only the one that pushed
    it over, and its notch check uses the layer's minimum spacing, not the spacing table.
    A diode's take-back now removes the fillers that closed its row and any later cell on a restored filler's place
    (`revert_diode_fillers`), which left overlapping cells before. A decap that replaced a gap filler of its own
    round cannot be taken back: the take-back stops, because that filler is in no layout that the round started
    from. No driver test takes back a diode or decap in a whole run; `driver_rounds` takes back fill and vias only.
14. The short-CA reserve rests on upper bounds of the sampler's error.
15. crcsum, our test block, has no net near an antenna violation, so the antenna repair is tested on drawn cases and
    on the two pktbuf blocks only. Round 1 still tries jumps at SRAM pins before diodes, and a branch may join its net
    above the violated layer, which the next round would only then see.
16. Two GDS streamers exist (`baseline/stream_gds.py` and `scripts/stream_gds.py`). A relative `engine` path in a
    block configuration counts from the current folder, unlike every other key. The stage and baseline digests name
    the checkout's files by absolute path, so a clone at another path builds every stage again (`stages.tcl --adopt`
    takes over a start). A defined via whose trimmed rectangle is narrower than its layer's width is now refused
    (`vias_min_width`), because the router's checker flagged one as Min Width on Metal2 in round 1 of each full-size
    block's run, and so is one whose two rectangles of a layer meet in a patch with a diagonal under that width
    (`vias_thin_overlap`), after an NS Metal marker in round 1 of the full block's run of commit f893698. Round 1 of
    the full block's run of commit a6530a4, the first with that refusal, drew no marker of the router's checker.
17. pktbuf's core clock (6.0 ns reduced, 7.3 ns full) differs from its port clock (8.0 ns). The spread workload moved
    0.389 words per port cycle at 7.3 ns. Four of 30 drawn mutants survive the bench. The reduced configuration (no
    word stage) has a short bench of its own in CI (`make pktbuf-small-bench`, six runs).
18. Some figures in doc/usage.rst, doc/critical_area.rst, doc/density.rst and doc/formats.rst were measured on the
    flow's gcd example before the tests moved to our own block crcsum, and were not measured again. No test builds or
    reads gcd any more.
19. pktparse: its specification, RTL, reference model and testbench are written, and the bench's 12 runs pass in
    CI (runs/pktparse/bench.md). Its start is frozen at 6.2 ns, the shortest period in steps of 0.1 ns at which the
    routed layout met signoff's timing group (trial `t6p2`, setup +0.113 ns at slow, hold +0.089 ns at fast). The
    trials at 6.0 and 6.1 ns missed by 0.050 and 0.425 ns on the same netlist, on two structural paths: the first
    register read stage, a 29-word multiplexer between registers spread over the die, and the output merge behind
    `result_index`. A further register stage in each was not tried, because it changes the read and output timing
    that the specification and the bench state (runs/pktparse/start.md). Its baseline and tolerance were made from
    a clean clone of commit 1b54ea9 (runs/pktparse/baseline.md, tolerance.md), and its finishing run followed in a
    clean clone of commit 2da2aa6 and its judge after it (runs/pktparse/finish.md, judge.md): both antenna bars,
    signoff's density, timing, short CA and the invariants but one are met, and the LEF windows, the via bar and
    the "no new DRC" bar were missed (items 1, 2 and 22). `make pktparse-chain` then ran as one target at commit
    4de96ec in that clone, keeping the start and baseline by their stamps and running the tolerance again with the
    same figures: every bar is met but the via bar and the LEF windows (runs/pktparse/chain.md). `make
    pktparse-judge` at commit a6530a4 in the same clone keeps the same two misses, with 34,142 single cuts and 179
    windows low (runs/pktparse/finish.md). `make pktparse-chain` then ran from a clean clone of commit c70468d with an
    empty build folder and gave the same figures on every bar (runs/pktparse/chain.md).
20. The dropped pktbuf (an express class in a fifth descriptor queue, held in a 13th SRAM): its specification,
    RTL, bench and flow are written (designs/pktbuf_drop, doc/pktbuf.rst), and its bench's 12 runs pass in CI
    (`make pktbuf-drop-bench`). Ten trials through the stock flow (`d1` to `d10`, runs/pktbuf_drop/start.md) missed
    setup at slow by 0.03 to 1.44 ns, at 7.3 ns after RTL changes to the express memory's inputs, the page return and
    the core reset's fanout and a second express site, and at 7.4 to 8.1 ns after them: the drop's 13th memory and
    6.1% more logic place it at 67% against the release's 58%, and its routed layouts lose 0.3 to 1.7 ns against the
    flow's last estimate, on a different path in each trial. A timing repair on the routed layout's own extraction
    that then routes every net again (`d11`, `d12`) lost its gain to the new route. The start adopted at the frozen
    7.3 ns comes from the same stock flow with a post-route repair (designs/pktbuf_drop/flow/post_route_repair.tcl,
    `d13` to `d16`): it extracts the routed layout as signoff does, repairs setup by sizing and pin swaps past a
    margin of 0.1 ns, routes again only the nets that it changed and those beside the changed cells with every other
    net held in its wires by the driver's reroute, and repeats on the routed result until the extraction meets.
    `make pktbuf-drop-start` at commit adf9cf2 met setup by 39 ps and hold by 43 ps in signoff after two rounds; its
    sources and settings are frozen in tests/frozen/pktbuf_drop.sha256, and its baseline and tolerance were recorded
    before replay ran (runs/pktbuf_drop/baseline.md, tolerance.md). Weaknesses of that start: the hook's reroute
    repairs no antennas, so the start carries one violation of signoff's antenna check (net15312, ratio 283 against
    200), which pktbuf's start does not; the hook sources lihir's driver files, whose digest counts in every stage of
    the start because the frozen stage runner names no stage for the hook's settings, so a change to the driver
    builds the start again from synthesis; and the repair's estimate of the nets that it changes was 0.13 to 0.16 ns
    optimistic in one round, which the second round closed on this layout only. A first form at a margin of 0.4 ns
    strung 49 `rebuffer` cells on one side path (`d13`, -0.566 ns), so buffering is left out. `make pktbuf-drop-chain` at commit 9dd5370 replayed the
    full block's list, finished the rest and judged the result: every bar is met but the via bar (40,655 single
    cuts against 32,668) and the LEF windows (208 low), as on the other full-size blocks (runs/pktbuf_drop/judge_ce7f093.md,
    replay.md). The release runs of commit ce7f093 built the start again byte for byte and gave the same figures. The
    block's own setup tolerance (47 ps) comes from one of its ten reroutes, which lost 36 ps: a net of that draw was
    routed anew beside a net of the start's worst path and added 3.8 fF of coupling to it (runs/pktbuf_drop/tolerance.md,
    Run 5 traced). The kit's extra DRC rules found no marker on its finished layout (runs/pktbuf_drop/extra_rules.md).
21. Release 2.0 (commit ce7f093, runs/release-2.0.md) misses two bars on every full-size block: the via bar and
    the LEF's 200 um windows (items 1 and 2). Its three chains ran side by side from one clean clone, and the dropped
    block's chain was started by hand once the full block's finishing run had written its change list; `make
    release`, added after the release, runs the same chains one after the other and was not run as a whole. Each
    chain's tolerance step writes the block's `runs/BLOCK/tolerance.tsv` in the checkout again, with the reroutes'
    new wall times, and the finishing run's configuration digests that file, so the finishing run's stamp depends on
    those wall times: restoring the committed file, or making the tolerance again, makes the finishing run run again
    although every figure is the same, and leaves the checkout with a changed file.
22. On pktparse at commit 1b54ea9 the run's deck found 100 V1.c markers (Metal1 enclosure of Via1), 96 in the top
    cell and 4 inside `Via1_DEF_99b6b4f2`, and the revert pass took back only the edits under the top cell's markers,
    so signoff's drc flagged 4 V1.c markers on the finished layout (runs/pktparse/finish.md, judge_1b54ea9.md). The
    cause was a pair of cuts moved 5 nm beside the corner where a cell pin narrows: every side kept the LEF's
    overhang, but the corner came 7 nm from the cut, and V1.c is measured in every direction. The planner now asks
    the smaller overhang in every direction (`vias_enclosure`), and the deck's markers inside a via cell are traced
    to the swaps at that via's placements (`deck_split`). pktparse's chain at commit 4de96ec then showed no deck
    marker and no new DRC marker. No full-size run has had a marker inside a via cell since, so the tracing is
    tested on drawn markers only.
23. pktparse's input and output delays are given at the register nearest the mean clock arrival, which the block's
    constraints pick afresh on every layout. At the start the hold path to `cfg_rdata[8]` is captured at
    `window[830]` under `clknet_leaf_120_clk`, after the edits at a register under `clknet_leaf_804_clk`, so the
    port's hold slack moves by 0.8 to 1.4 ps without a change on the path. No stage explains such a loss, so it goes
    to the nets at the endpoint, and each round of commit a6530a4 took back 16 edits for it without regaining it
    (runs/pktparse/finish.md). The judge times with the same constraints and its tolerance holds the loss. lihir
    does not pin the reference register, because the block owner's constraints are its input.
24. A via swap sharpens the transition of its net, and an SRAM's hold time rises with the transition at its pin: at
    `gen_egress[1].u_queue/A_ADDR[5]` of the full block the eight swaps on the address net cost 4 ps of the 5.5 ps
    that the path lost, while the stage delays moved by 1 ps. The via planner reads a hold path's early stages but
    does not budget them, so such losses are found only by the round's timing. The planner then made other variants
    at the same sites in rounds 2 and 3 of the run of commit a6530a4 and the path lost 5.3 and 5.1 ps again. Commit
    a84964d forbids every variant at a site whose swap a round took back for timing (`vias_forbid_site`,
    `rounds_timing_sites`), and in the full block's run of commit cfb2c75 the path came back to 0.5 ps below the
    start in round 2. Swaps carried in from an earlier run's learned records still forbid only their own variant.
25. The post-route repair of the full block and the drop (designs/pktbuf/flow/post_route_repair.tcl) has weaknesses
    found by reading it, left because a change to it builds both starts again: `pktbuf_take_nets` repeats what the driver's `lihir::splice` does (takes listed nets' statements from
    another DEF and adds missing vias), because `lihir::splice` replaces one net at a time in the whole DEF text and so
    takes time quadratic in the number of nets, which the hook's 36,000 held nets would feel; each pass parses the
    routed and repaired DEF files (about 40 MB each) again, up to five times a round; the test for a special or
    supply net is written three times; and `PKTBUF_POST_ROUTE_DRIVER` digests every driver file, those that the hook
    never sources included, so a change to any of them builds the start again. The finishing runs splice 3 to 13
    nets, where the quadratic replace was not seen to cost time. The database that the hook rebuilds from the
    repaired DEF takes its core area from the rows of the logic band (2,420 x 318 um on the full block, against the
    floorplan's 2,420 x 643 um), so signoff gives the full block's start a utilisation of 130%; the placement, routing
    and LVS checks pass on it, and no other figure was seen to depend on it.
26. The starts of the mended scheduler (runs/pktbuf-rebuild.md). The dropped block's start misses setup at slow by
    438 ps on 59 endpoints: its worst path runs from the core link's run signal into the ingress checker
    (`gen_ingress[3].u_ingress.word[14]`), as in the drop's earlier trials (item 20) and the full block's period
    limit (item 4). The new netlist's placement entered the post-route repair at -0.941 ns, where the earlier start
    entered at -0.13 ns; the rounds reached -0.518 and -0.438 ns, and the third could not legalise one changed cell,
    so the repair now keeps the second round's layout. One attempt was made; more rounds, buffering in the repair,
    another express site or another period were not tried. lihir's timing bars on the drop ask the start's setup to
    hold within the tolerance, not to meet. The start also breaks signoff's antenna check on 5 nets, which the hook's
    reroute does not repair. signoff's crossing check fails the drop's core reset synchroniser
    (`pktbuf_reset_tree.sv`): its first flop feeds ten copies of the second, so a metastable first flop at the
    reset's release can release the parts of the core one cycle apart, which the specification allows (Express
    class). Its logic is unchanged since trial `d4`, and the drop had not been judged on crossings before. The
    reduced block's period moved from 5.9 to 6.0 ns, because its new start missed setup by 131 ps at 5.9 ns on the
    memory read path; at 6.1 ns it missed by 70 ps, so its margin moves with each placement by more than a step of
    the period.
27. lihir on the starts of the mended scheduler misses bars that it met on the earlier starts (runs/BLOCK/judge.md).
    The full block keeps 37,151 single cuts against a bar of 29,190, leaves 182 LEF windows low, leaves the strict
    deck's 22 markers of two SRAM input nets (`gen_bank[2].u_payload/A_ADDR[4]`, `gen_bank[7].u_payload/A_DIN[21]`)
    whose jumps found no room and whose diodes were refused or taken back for timing, and ends Metal1 short CA 52 to
    61 um2 above the baseline's (the engine's own figures: start 23,995, baseline 24,614, final 24,672 um2). Its
    round 1 failed on two new antenna nets and 4 ps of hold and took back 1,908 edits, and the via planner refused
    4,539 sites for timing against 1,312 on the earlier start, whose setup margin was 192 ps against 127 ps now; why
    the Metal1 charge ends above its budget was not traced. The drop keeps 54,578 single cuts against 34,454, 274
    windows low, 3 of its start's 5 antenna nets (every repair refused for room or timing) and 40 strict-deck markers;
    15,388 via sites were refused for timing, because its paths that miss setup leave no budget. The reduced
    block keeps 5,308 against 4,316 and 1 window low. Measured alone, the full block's finishing run took 1,327 s and the drop's
    replay with its rounds 2,243 s, over the 30 minutes, with planning at 559 s and 595 s against its 240 s item
    (runs/pktbuf-rebuild.md).
