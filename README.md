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

The reduced block's figures come from `make pktbuf-small-judge` with the engine and driver of commit 7966b45, on the
6.0 ns start, recorded in runs/pktbuf_small/judge.md. The start, baseline and tolerance were made by their make
targets before lihir ran on that start (runs/pktbuf_small/start.md, baseline.md, tolerance.md).

| Bar | Start | Baseline | lihir | Result |
|---|---|---|---|---|
| Antenna, signoff's check_antennas | 0 | 0 | 0 | met |
| Antenna, the kit's strict deck | 20 | 20 | 20, all at the start | missed |
| Density, signoff's drc with the kit's density rules | 8 rules | 6 rules | 0 | met |
| Density, the LEF's 200 um windows | 147 | 83 | 11 | missed |
| Single-cut signal vias, at most half the baseline's | 31,974 | 8,798 | 4,718 (bar 4,399) | missed |
| Setup WNS slow, fill bounded, within 3 ps | +3.6 ps | -0.7 ps | +2.4 ps | met |
| Hold WNS fast, within 3 ps | +66.8 ps | +65.2 ps | +66.6 ps | met |
| Setup and hold TNS, within 30 ps | 0 | -0.7 ps, 0 | 0 | met |
| Signoff's timing checks that pass at the start | 79 | | 79 pass | met |
| Short CA on each metal no higher than the baseline's (sampler) | | | lower or equal on all seven | met |
| Placement, routing, LVS, equiv, frozen, no new DRC, clock wiring | | | all pass | met |
| Run time, reroute excluded | | | 428 s, within every item of the budget | met |

The full block has no start by the new rule yet (known issue 1). Its last finishing run, by `make pktbuf-finish`
on the first start at 8.9 ns with the engine and driver of commit b6c2e3b (33,579 cells, 12 SRAMs), is kept here as
the record that led to the changes since (runs/pktbuf/finish.md and judge.md). Its tolerance came from whole-block
reroutes and no longer stands.

| Bar | Start | Baseline | lihir | Result |
|---|---|---|---|---|
| Antenna, signoff's check_antennas | 0 | 1 net | 0 | met |
| Antenna, the kit's strict deck | 78 | 78 | 78, all at the start | missed |
| Density, the LEF's 200 um windows | | | 233 low | missed |
| Single-cut signal vias, at most half the baseline's | 211,757 | 69,557 | 35,010 (bar 34,778) | missed by 0.7% |
| Setup WNS / TNS slow, fill extracted, within 204 ps / 6.57 ns | -150 ps / -2.03 ns | -232 ps / -6.20 ns | -172 ps / -2.96 ns | met |
| Hold WNS fast, within 9.9 ps | +37.0 ps | +37.0 ps | +33.0 ps | met |
| Placement, routing, equiv, frozen, clock wiring | | | all pass | met |
| Parasitics (signoff) | | | 3 nets partial | missed |
| Density, signoff's drc with the kit's density rules | 8 rules | 6 rules | 0 | met |
| Short CA on each metal no higher than the baseline's (sampler) | | | lower or equal on all seven | met |
| DRC without density, LVS (signoff) | | | no marker, LVS pass | met |
| Run time, reroute excluded | | | 57 min, 28 of them the kit's deck | missed |

`.ci/run` passed in a clean clone with an empty HOME on commit 4dedd90, in 19 minutes 40 seconds of wall time, apt
included: 44 checks passed and the three listed misses failed as listed (`small-judge`, `small-replay`,
`unit:driver_rounds`). The machine ran nothing else. Its finishing run and judge gave the same figures as the
reduced block's record above. The steps ran side by side:

| Step | Wall time (s) |
|---|---|
| reduced block through the flow (8 cores) | 321 |
| owner script, fill and count | 111 |
| finishing run | 427 |
| replay check | 104 |
| baseline's sign-off runs and decks, beside the finishing run | 240 |
| judge (12 cores) | 214 |
| unit tests and planted faults, beside the chain | 453 |

An earlier run on commit 05fabce took 1,492 s while three full-block flow trials shared the machine.

## Known issues

Missed targets, failing tests and parts not built, each with its cause.

1. The full block is not refrozen. With the bank read data registered and each bank's read registers moved in front
   of its pins, nine trials from 7.4 to 8.0 ns all missed setup in signoff (runs/pktbuf-start.md), by 45 ps at best
   (7.6 ns) and 663 ps at worst (7.9 ns), not in the order of the period. The limit moved to the packet checker, an
   ingress FIFO's read into the 32-bit CRC, whose XOR tree leaves no slack for the detailed router's spread. The next
   step is a register before the CRC with the verdict a cycle later, and a new search. Until a trial meets timing the
   full block has no start, baseline or tolerance by the new rule, and the release run (`make pktbuf-chain`) was not
   made. Every full-block figure here comes from the first start at 8.9 ns, which missed setup by 150 ps.
2. The reduced block's finishing run keeps little. Every round loses 26 to 30 ps of hold at fast on an address pin
   of the descriptor queue: the antenna repair of a neighbouring SRAM input (net1863, A_DIN[3]) moves its wiring away
   from net1836 (A_ADDR[1]), whose load falls from 37.8 to 29.8 fF, and the SRAM's hold time rises with the faster
   slew. The tracing takes the repair back, the antenna planner plans it again in the next round, and only the
   closing pass, without the repair, is kept. The planner does not learn from a timing take-back.
3. Antenna, strict deck: the model of the kit's strict deck matches the deck marker for marker (28 and 78 markers on
   the first starts, 20 on the new reduced start), and reroutes at the SRAM pins now route clean, but because of item
   2 no repair at an SRAM gate has yet been kept in a finishing run. Via swaps change the deck's sums, and neither the
   via planner nor the round checks read the deck model. Block ports and fill that touches a net are not modelled.
4. Single-cut vias: the owner script now keeps the kit's enclosure rules and tries the next variant, and leaves 8,798
   single cuts on the reduced start (13,509 with the first script), so the bar is 4,399. The judged finishing run
   left 4,718; 3,842 of the sites left had no legal variant and 797 were refused by the short-CA budget. On the
   full block's first start, re-planning round 1 with the modelled checker tiles, the delay estimate and the sampler
   reserve left 34,387 against 35,745 before; no finishing run was made.
5. Timing tolerance: the new rule puts every figure of the reduced block and of crcsum at its floor (3 ps WNS, 30 ps
   TNS). Five reroutes of 1% of the nets move WNS by at most 0.5 ps, so five runs and a normal bound are thin
   evidence. On crcsum the rounds cost the worst path 3.0 to 3.1 ps of setup, and `unit:driver_rounds` is a listed
   miss at 0.1 ps past the tolerance: fill beyond the 2 um keepout adds about 2.4 ps along the worst path, and the
   fill budget underestimates weakly driven nets.
6. Density: on the reduced block every LEF 200 um window reached 35% in a trial of the fill planner alone, but the
   closing pass takes fill back without replacing it, which left 11 windows short in the judged finishing run.
7. Run time: the kit's deck now runs in eight groups of rule tables (5,120 markers on the full block, the same as
   one process, in 440 s at a load of 20 to 40). The expected full-block total is 28 to 31 minutes against 29 in the
   budget, estimated from the archived round inputs, not from a run. Planning is over its 4 minutes, and a take-back
   still parses the DEF's net statements once for every via swap that it undoes.
8. Parasitics: the three partially annotated nets of the first full run came from DEF-defined vias whose metal lay
   on the net's own wire; such metal is now left out of the definition, and every round checks the annotation of
   both parasitic sets. Not yet confirmed by signoff on a full-block run. Some definitions now hold rectangles
   narrower than the minimum width on their own.
9. Replay writes every kind of edit, but replays all diodes and jumps before any via or fill, finds gates by
   instance name, and judges antennas with the LEF model only. The CI check needs a finishing run that kept edits.
   pktparse and the netlist drop with an added queue belong to the next release and are not built.
10. The reduced block has 5,819 placed cells against about 4,000 planned. One port, one bank and 16-bit counters
    are as small as the parameters go; the crossing FIFOs, the CRC checker and the scheduler make up the rest.
11. signoff's extraction does not see fill (tool: its timing of a block was identical with and without 3,305 fill
    shapes), so the timing bars are judged by `bin/lihir time`, which extracts the layout afresh and bounds the fill
    with two parasitic sets, and signoff's timing is recorded beside it.
12. The owner script takes back every swap on a net that goes over its antenna ratio, not only the one that pushed
    it over, and its notch check uses the layer's minimum spacing, not the spacing table.
13. The short-CA reserve rests on upper bounds of the sampler's error, and `scripts/judge.tcl` picks the sample count
    by block name.
14. crcsum, our test block, has no net near an antenna violation (highest ratio 62 against 200), so the antenna
    repair is tested on drawn cases and on the reduced block only.
15. A rebuild of a start with another thread count may not give the same routed layout. The reduced start's setup
    margin is 3.6 ps, and its figures belong to the build recorded in runs/pktbuf_small/start.md.
16. Two GDS streamers exist (`baseline/stream_gds.py` and `scripts/stream_gds.py`). A relative `engine` path in a
    block configuration counts from the current folder, unlike every other key. The deck pass starts eight KLayout
    processes whatever `threads` says. When a run ends at its start, the unfixed report lists the edits taken back
    but not the density windows left.
17. pktbuf's core clock (6.0 ns reduced, 8.9 ns full) differs from its port clock (8.0 ns). The readout now holds a
    FIFO slot for each word in flight for two cycles, and the spread workload moved 0.346 words per port cycle at 8.9
    ns, against 0.405 before. Four of 30 drawn mutants survive the bench.
18. Some figures in doc/usage.rst, doc/critical_area.rst, doc/density.rst and doc/formats.rst were measured on the
    flow's gcd example before the tests moved to our own block crcsum, and were not measured again. No test builds or
    reads gcd any more.
