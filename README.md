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
`PKTBUF_SMALL_ROUTE_CORES` after it, `scripts/block_config.tcl` writes `LIHIR_THREADS` (4 by default) into the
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
| `make pktbuf-small-tolerance`, `make pktbuf-tolerance` | the timing tolerance from five reroutes of 1% of the start's nets |
| `make pktbuf-small-finish`, `make pktbuf-finish` | lihir on the start |
| `make pktbuf-small-replay` | the reduced block's change list replayed onto its start and compared with the finished layout |
| `make pktbuf-small-judge`, `make pktbuf-judge` | every bar of the finished layout, in fresh processes, into runs/BLOCK/judge.md |
| `make pktbuf-chain` | the full block's start, tolerance, baseline, finishing run and judge, one after the other |
| `make test-blocks` | our test block crcsum through the flow, for the unit tests |
| `make faults` | the planted faults of tests/faults/table.tsv |

CI runs the reduced block's targets and `make faults`. The full-size targets and `make pktbuf-small-tolerance` run
outside CI; a release runs `make pktbuf-chain` from a clean checkout.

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

Both blocks were refrozen on starts that meet setup and hold at both corners in signoff: the reduced block at 5.9 ns
and the full block at 7.3 ns, each the shortest period in steps of 0.1 ns that met in the tries of
runs/pktbuf-start.md. Each start, its baseline and its tolerance were made by their make targets before lihir ran on
that start (runs/BLOCK/start.md, baseline.md, tolerance.md).

The reduced block's figures come from `make pktbuf-small-judge` with the engine and driver of commit b8f3021,
recorded in runs/pktbuf_small/judge.md. CI on commit 99852c3 gave the same figures from a start that it rebuilt
itself, byte for byte the adopted one.

| Bar | Start | Baseline | lihir | Result |
|---|---|---|---|---|
| Antenna, signoff's check_antennas | 0 | 0 | 0 | met |
| Antenna, the kit's strict deck | 10 | 10 | 0 | met |
| Density, signoff's drc with the kit's density rules | 8 rules | 6 rules | 0 | met |
| Density, the LEF's 200 um windows | 147 | 83 | 0 | met |
| Single-cut signal vias, at most half the baseline's | 31,232 | 8,538 | 4,545 (bar 4,269) | missed |
| Setup WNS slow, fill bounded, within 3 ps | +14.4 ps | +2.1 ps | +12.3 ps | met |
| Hold WNS fast, within 7.6 ps | +63.4 ps | +62.3 ps | +62.4 ps | met |
| Setup and hold TNS, within 30 ps | 0 | 0 | 0 | met |
| Signoff's timing checks that pass at the start | 79 | | 79 pass | met |
| Short CA on each metal no higher than the baseline's (sampler) | | | lower or equal on all seven | met |
| Placement, routing, LVS, equiv, frozen, no new DRC, clock wiring | | | all pass | met |
| Run time, reroute excluded | | | 268 s | met |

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
722 s on commit 0843a73 on an earlier machine. CI misses its aim of about twenty minutes on this machine (Known
issues).

## Known issues

Missed targets, failing tests and parts not built, each with its cause.

1. Single-cut vias, both blocks: the release run on the full block keeps 29,693 against a bar of 28,775 and the
   reduced block 4,545 against 4,269. On both the Metal1 short-CA budget binds. The baseline's owner script adds
   609 um2 of Metal1 short CA on the full block, lihir spends all of it less the sampler reserve, and 5,733 Via1 sites
   (873 on the reduced block) are then refused by it, while 23,723 sites (16,669 Via1, 6,255 Via2) have no legal
   variant. Four attempts missed: the planner that models the checker's tiles, judges critical nets by delay and
   spends the budget where it buys the most cuts (4,718 against 4,399 on the earlier reduced start); rounds that
   learn from a timing take-back, so that round 2 is kept (4,545 against 4,269); patches that close gaps to the via's
   own net, which a census on the reduced start found legal at 109 sites and worth 53 cuts in a plan, so they were
   not built; and a reserve that holds back the tolerance only up to the policy's margin, which freed 1,610 of the
   full block's 1,847 sites that the setup margin refused in the final layout (31,092 single cuts before, 29,693
   after).
2. Density, the LEF's 200 um windows on the full block: the release run leaves 156 of 1,008 low (126 held free by
   keepouts, 28 by congested routing, 2 beside clocks, by `scripts/window_causes.py`), 75 of them on TopMetal1 and
   TopMetal2, where the baseline's stock fill reaches 30% everywhere. The fill planner's per-path budget refuses them:
   a net on a path under the reserve has no budget, so any charge on it refuses a candidate. Four attempts missed:
   fill bounded in timing by two parasitic sets with keepouts graded by slack, per-path fill budgets and fill charged
   shape by shape with packed windows, which together leave no window low on the reduced block (214 windows low on
   the full block); the reserve held back only up to the policy's margin (Metal2 to Metal4 went from 115 windows to
   50); and fill charges on the top metals from their own OpenRCX measurement, which lowered the charge of a
   TopMetal2 shape about three times but spread it 3.2 um beside each Metal5 wire, so TopMetal1 and TopMetal2 went
   from 65 windows to 75. The reduced block has no window out.
3. Timing tolerance: on the full block the rule gives 241 ps of setup WNS, more than the start's own 192 ps margin,
   because one of five 1% reroutes moved the worst path, a scheduler's deficit register behind a few long nets, by
   77 ps. The setup bar then passes a layout at -49 ps. The reduced block's figures sit at their floors but hold (7.6
   ps), and five runs with a normal bound are thin evidence on either block.
4. The full block's period limit rests on noisy trials. With the setup margin of 0.2 ns every trial from 6.6 to 7.4
   ns missed, and with 0.3 ns 7.0 ns missed by 192 ps while 7.3 ns met by 192 ps; the placements at 7.1 and 7.2 ns
   ended their repairs below zero before routing. The failing paths start at the core link's run signal or cross the
   die through a bank arbiter's round trip from an ingress request to the grant that enables its FIFO read. A
   registered link or a write buffer beside each bank would shorten them and was not tried.
5. In a round's scratch reroute, one router marker on one net takes back every antenna edit of that round: on the
   full block round 1 lost its six antenna repairs to a same-net spacing on one diode branch, and round 2 replanned
   and kept them.
6. `unit:driver_rounds` passes at the edge of its tolerance: every round and the closing pass land at 0.5682 ns,
   exactly 3.0 ps under crcsum's start. Before the fill charges by pair of layers the closing pass lost 3.1 ps and the
   test was a listed miss. The loss is fill beyond the keepout of the worst path's nets, which the budget's charges
   underestimate on weakly driven nets (specification, Margins).
7. Replay finds a gate by its instance name, so a diode or jump whose gate a new synthesis renamed is dropped. It
   judges antennas with the LEF model only, so a jump made for a marker of the kit's deck model is dropped as no
   longer violating. A jumped net takes the wiring recorded in the change list only while its pins are where they
   were and that wiring keeps its space, and is routed again on its guides otherwise, where the router may draw it
   differently from the finished layout. pktparse and the netlist drop with an added queue belong to the next
   release and are not built.
8. Run time: the release run's finishing run took 2,080 s against 30 minutes, reroute included, while the judge of
   another clone shared the machine, and no run alone was made at that commit. Planning took 991 s against its 240 s
   item (the via planner of round 1 alone 781 s) and the split kit deck 447 s against 300. The run of commit 02c4b12
   took 1,346 s. A take-back still parses the DEF's net statements once for every via swap that it undoes.
9. CI took 1,635 s on commit 99852c3 on this machine, and 1,840 s on the same code with more of the cores taken by the
   host, against its aim of about twenty minutes (runs/ci.md). Three attempts: the reduced block brought to one bank
   and its steps run side by side (722 s on an earlier machine at commit 0843a73, 1,790 s here at f0cdacb); planted
   faults without a second run of the unit tests, the start's sign-off beside the owner script and the replay beside
   the judge (1,939 s, with up to 40% of the cores taken by the host during routing); and OpenMP threads that sleep
   while they wait, the gates measured beside the start timing, more threads for routing and the judge's decks, and
   the unit tests after the start (1,635 s). What limits it is the chain of start, owner script, finishing run and
   judge, each of which reads the one before: 1,630 s of the 1,635, with the start alone at 590 s and the owner script
   on one thread of Tcl, while the cores stood idle 43% of the time on average in that run.
10. The reduced block has 5,616 placed cells against about 4,000 planned. One port, one bank and 16-bit counters are
    as small as the parameters go.
11. signoff's extraction does not see fill (tool: its timing of a block was identical with and without 3,305 fill
    shapes), so the timing bars are judged by `bin/lihir time`, which extracts the layout afresh and bounds the fill
    with two parasitic sets, and signoff's timing is recorded beside it.
12. signoff's frozen check does not count the antenna diodes that lihir adds, and fails an exception that matches
    nothing; the judge therefore gives none. The first judge of the full block failed the frozen bar on that
    exception alone.
13. The owner script takes back every swap on a net that goes over its antenna ratio, not only the one that pushed
    it over, and its notch check uses the layer's minimum spacing, not the spacing table.
14. The short-CA reserve rests on upper bounds of the sampler's error, and `scripts/judge.tcl` picks the sample count
    by block name.
15. crcsum, our test block, has no net near an antenna violation, so the antenna repair is tested on drawn cases and
    on the two pktbuf blocks only. Round 1 still tries jumps at SRAM pins before diodes, and a branch may join its net
    above the violated layer, which the next round would only then see. The unfixed report still calls a repair
    replaced in a later round "no legal replacement kept".
16. Two GDS streamers exist (`baseline/stream_gds.py` and `scripts/stream_gds.py`). A relative `engine` path in a
    block configuration counts from the current folder, unlike every other key. The deck pass starts eight KLayout
    processes whatever `threads` says. Some trimmed DEF-defined vias hold rectangles narrower than the minimum width
    on their own.
17. pktbuf's core clock (5.9 ns reduced, 7.3 ns full) differs from its port clock (8.0 ns). The spread workload moved
    0.389 words per port cycle at 7.3 ns. Four of 30 drawn mutants survive the bench. The bench covers the full
    configuration only, so the reduced one (no word stage) is not simulated.
18. Some figures in doc/usage.rst, doc/critical_area.rst, doc/density.rst and doc/formats.rst were measured on the
    flow's gcd example before the tests moved to our own block crcsum, and were not measured again. No test builds or
    reads gcd any more.
