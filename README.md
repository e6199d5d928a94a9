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
make unit          # the engine's unit tests, case runners and driver tests under ctest
make ci            # the test command: unit tests, the reduced pktbuf through the flow, its baseline,
                   # lihir on it, the judge, and the planted faults
```

`.ci/run` installs what the project uses and calls `make ci`. A step or test listed in `tests/known_misses` may fail
and is counted apart; one that passes while listed fails the run. `build/` may be a link to a cache folder, and every
stage is redone when the content of its inputs changes, not their dates.

## Running lihir

```
bin/lihir check-inputs --config BLOCK.tcl
bin/lihir finish --config BLOCK.tcl --out DIR
```

The configuration keys, the outputs and the rounds are described in doc/usage.rst. The test block's configuration is
written by `scripts/block_config.tcl`.

## Targets

| Target | What it makes |
|---|---|
| `make pktbuf-small-start`, `make pktbuf-start` | the routed start of the reduced and full pktbuf through the stock flow |
| `make pktbuf-small-baseline`, `make pktbuf-baseline` | the baseline: stock fill and the owner via script on the start, judged by signoff |
| `make pktbuf-small-tolerance`, `make pktbuf-tolerance` | the timing tolerance from five reroutes of the start |
| `make pktbuf-small-finish`, `make pktbuf-finish` | lihir on the start |
| `make pktbuf-small-judge`, `make pktbuf-judge` | every bar of the finished layout, in fresh processes, into runs/BLOCK/judge.md |
| `make faults` | the planted faults of tests/faults/table.tsv |

The full-size targets run outside CI. Each needs the one before it, from a clean checkout.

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

The figures below come from the reduced block's runs on commit 9e7913c, recorded in runs/ under the make target that
made each. Later commits change no engine or driver source; `bin/lihir` now runs the driver from a copy.

The reduced pktbuf (6,661 cells, two SRAMs, `make pktbuf-small-finish` and `make pktbuf-small-judge`, recorded in
runs/pktbuf_small/judge.md) meets these bars, each judged in a fresh process by another tool:

| Bar | Start | Baseline | lihir | Result |
|---|---|---|---|---|
| Antenna, signoff's check_antennas | 0 | 0 | 0 | met |
| Antenna, the kit's strict deck | 28 | 28 | 28, all at the start | missed |
| Density, signoff's drc with the kit's density rules | 9 rules | 7 rules | 0 | met |
| Density, the LEF's 200 um windows | 210 | 125 | 30 | missed |
| Single-cut signal vias, at most half the baseline's | 37,659 | 13,509 | 6,565 (bar 6,754) | met |
| Setup WNS slow, fill extracted, within 18.4 ps | +49.8 ps | +40.6 ps | +51.9 ps | met |
| Hold WNS fast, within 3.2 ps | +57.8 ps | +57.8 ps | +57.0 ps | met |
| Setup and hold TNS | 0 | 0 | 0 | met |
| Short CA on each metal no higher than the baseline's (sampler) | | | lower or equal on all seven | met |
| Placement, routing, LVS, equiv, frozen, no new DRC, clock wiring | | | all pass | met |
| Run time, reroute excluded | | | 589 s in all, 365 s of it the kit's deck | met |

The full pktbuf (33,579 cells, 12 SRAMs) was finished by `make pktbuf-finish` and judged by `scripts/judge.tcl`
(runs/pktbuf/finish.md and runs/pktbuf/judge.md), with the engine and driver of commit b6c2e3b:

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

## Known issues

1. On the full block the single-cut bar is missed by 232 vias
   (35,010 against 34,778): the short-CA budget refused 3,122 sites and the setup margin 1,757 more, many because the
   start misses setup. Signoff found 3 of 33,975 nets with partial parasitics, which may come from the metal of
   DEF-defined vias; not confirmed. The run took 57 minutes against the 30 of the budget, 28 of them in the kit's deck.
2. The full block's start misses setup at slow by 150 ps on 41 endpoints at a core clock of 8.9 ns. It is the best
   the stock flow gave in five periods tried (runs/pktbuf-start.md); the bars count from it as it is.
3. Antenna, strict deck: the kit's antenna deck in its strict form flags 28 markers on the reduced block and 78 on the
   full one, all at gates inside the SRAMs and all present at the start. check_antennas and the engine read the SRAMs'
   LEF antenna areas and see no violation there, so lihir does not repair them, and they are not in a listed set.
   The policy key `protect_macro_inputs` plans a legal diode beside every SRAM input (242 on the reduced block), but
   rerouting them all in one round left 22 router markers and the driver took them back, so the block keeps it off.
4. Density, the technology LEF's 200 um windows: 30 windows of the reduced block stay below 35% on Metal2 to Metal4,
   and 233 of the full block on Metal2 to TopMetal1.
   Clock nets keep fill 2 um away on their own layer and the layers above and below (the coupling distance, at which
   a fill shape adds 0.07 fF to 30 um of Metal2 against 2.4 fF at 0.3 um). With 0.42 um spacing, existing metal plus
   every free spot is close to 35% at best in 27 of these windows. A shifted-grid pass and a gap pass each gained 0.2
   to 0.5 points, and turning the shapes along the routing direction lost windows. The kit's own density deck passes.
5. signoff's extraction does not see fill: its timing of gcd was identical with and without 3,305 fill shapes. The
   timing bars are therefore judged by `bin/lihir time`, which extracts the finished DEF afresh with the fill as a
   grounded net (hold also without fill), and signoff's timing is recorded beside it.
6. `driver_rounds` fails (listed in tests/known_misses): the planted jump's reroute on gcd costs 41 ps of setup TNS
   against the 5 ps tolerance that the test sets for gcd, which misses setup by 1 ns everywhere.
7. The owner script, kept as the baseline's via doubling, breaks the kit's Via1 enclosure rule V1.c in 64 places on
   the reduced block and 312 on the full one, and pushes one full-block net over its antenna ratio. The router's
   checker, which it uses, does not test enclosure.
8. The kit's DRC deck has judged lihir's DEF-defined vias on gcd, on the whole reduced block in the finishing run's
   deck pass, and in signoff's drc of the judge; not yet on the full block.
9. Replay onto a later netlist matches change-list records by net signature, but no step yet writes the replayed
   edits into a new layout, and two nets around one generated inverter get the same signature. pktparse, and the
   netlist drop with an added queue, belong to the next release and are not built.
10. The reduced block's via bar is met by a small margin (6,565 against 6,754) under the short-CA budget, which binds
    on Metal1 and Metal2. Without the budget the planner leaves about 5,200.
11. CI takes about an hour on this machine, not twenty minutes: the reduced block's flow, its baseline with two
    signoff runs, the finishing run with the kit's deck, and the judge each take 7 to 15 minutes.
12. The whole-layer critical-area report carries no quadrature error bound; the bound is checked on gcd windows in
    the unit tests. The SRAM metal in partly covered density windows is spread over the SRAM's box, up to 1.2 points
    from KLayout's count.
13. pktbuf's core clock is slower than its port clock (8.9 against 8.0 ns), so the core does not keep up with four
    ports at full rate; the bench measured 0.46 words per port cycle at 8.1 ns. Four of 30 drawn mutants survive the
    bench.
