# Run time of the finishing run on pktbuf

The full block's first finishing run (recorded as the finishing run on pktbuf) took 57 minutes against the budget's
29. The kit deck is now split over cores (recorded as the kit deck split on pktbuf), and this record covers the rest:
the via planner, the fill planner and the driver's order of its children. No finishing run of the full block was made
here, because a new start is being built. We measured each engine change on the full block's archived round inputs
and the driver changes on the reduced block. Every change keeps the results, and each comparison below was checked
file by file.

The machine ran other flows beside these runs at a load average between 5 and 45 on 15 cores, so a wall time
measured alone can be off by a factor of two. Where it matters, the two sides of a comparison ran at the same time.

## Via planner

Most of the planner's time goes to judging and pricing the variants of every site (`evaluate`), which already ran on
`--threads`, and the critical-area sweeps inside it take most of that. The solver's build of pairwise conflicts and
adjacent-cut count constraints ran on one thread and is built twice when the first solution runs over a budget, so
we moved it to `--threads`. Each candidate and each cut writes its own slot, and the slots are joined in order.

Round 1 of the full block, from `work/round1/antenna.def` with the round's budget and the start's timing export, as
the driver gave it:

```
lihir-engine vias --lef ... --policy designs/pktbuf/policy.txt --def work/round1/antenna.def \
    --timing work/start/start.timing.tsv --budget work/round1/budget.txt --threads N --patch-def ...
seconds	evaluate	132.051	build	28.216	greedy	14.451	search	3.863	exact	94.164	plan_ca	14.471
```

| Engine | Threads | Wall s | evaluate | build | greedy | exact | plan_ca |
|---|---|---|---|---|---|---|---|
| first run (engine of that run) | 4 | 421 | 187 | not timed | 13.6 | 95.6 | 23.5 |
| 59af9e4 | 3 | 395 | 233 | not timed | 9.4 | 54.4 | 21.0 |
| build on threads, components solved ahead | 3 | 376 | 238 | 27.7 | 9.5 | 57.1 | 21.1 |
| 75ce5e9 | 6 | 314 | 132 | 28.2 | 14.5 | 94.2 | 14.5 |

The two 3-thread runs ran at the same time, the second with a version that also solved the CP-SAT components ahead,
which was not kept. An instrumented copy of the engine before this change spent 43.6 s and 44.8 s in the two builds
on 4 threads. The patched DEF, the change list, the unfixed report and the summary lines are the same in the three
runs of the current engines (176,467 swaps, 35,290 single cuts left). The engine of a8b2bfc gave the same plan on 1
and 4 threads, with change records that differ only in the net signatures, which f47e066 computes otherwise.

We also solved the CP-SAT components ahead on threads and applied their answers in order, taking an answer only when
the component's budget caps were still those it was solved with. The plan stayed the same, but the exact stage did
not get faster (57 s against 54 s on 3 threads): 1,407 answers went stale, because every improvement on Metal1 or
Metal2, whose budgets are spent, changes the cap of every later component on that layer. The change was taken out.
The exact stage stays sequential at about 55 to 95 s for the two solves of round 1.

Round 2 from `work/round2/antenna.def` with its forbid list took 42.6 s on 4 threads, as in the first run.

## Via planner on every core

Round 1's plan took 781 s of the release run. Of the via planner's stages, the greedy, the local search and the
exact stage ran on one thread. The CP-SAT components cannot simply be solved ahead, because each one's budget cap is
what it holds plus what the earlier components left. On the reduced block's round 1, 1,224 components could gain
over their swaps without the budgets, and 1,089 of them changed the state when they were solved in turn, so an
answer solved ahead with the caps of the moment is nearly always stale by its turn. What no other component changes
is each component's optimum without the budgets. The exact stage now solves that on every thread first, and then
goes through the components in order:

- a proven optimum that buys nothing over the component's swaps leaves the component as it is, since the model
  with the budgets can do no better;
- a proven optimum that fits the caps at the component's turn is taken, since it is also an optimum with the caps;
- the rest are solved with the caps in order, as before (`exact_solves`, 4,850 over the two solves of round 1).

The plan can differ from before only where a component has several equal optima. The greedy's stable sort of all
1,154,543 candidates now runs in one run a thread, merged run by run, which gives the one order of a stable sort,
and the prices and the related lists are built on the threads. `plan_ca` was already on the threads, and its tiles
now go to the next free thread instead of in a fixed stride. The local search stays on one thread, because each of
its moves depends on the last.

Round 1 of the full block, from the release run's archived inputs (`work/start.def`, on which round 1 planned its
swaps because its reroute failed, with `work/start/start.timing.tsv`, `start.paths.tsv` and `round1/budget.txt`):

```
lihir-engine vias --lef ... --policy designs/pktbuf/policy.txt --def work/start.def \
    --timing work/start/start.timing.tsv --paths work/start/start.paths.tsv --budget work/round1/budget.txt \
    --threads N --patch-def ... --changes ... --unfixed ...
```

| Engine | Threads | Wall s | CPU | evaluate | build | greedy | search | exact | plan_ca | Single cuts left |
|---|---|---|---|---|---|---|---|---|---|---|
| before | 4 | 835 | 198% | 530 | 65.0 | 27.2 | 5.8 | 112.2 | 60.4 | 31,221 |
| after | 4 | 805 | 197% | 540 | 62.5 | 18.5 | 5.7 | 84.6 | 59.6 | 31,216 |
| after | 12 | 846 | 215% | 541 | 74.3 | 21.8 | 6.6 | 95.7 | 68.4 | 31,216 |
| before | 12 | 812 | 213% | 506 | 70.1 | 29.3 | 6.1 | 110.5 | 52.1 | 31,221 |

The four runs ran one after another from 02:01 to 02:56 at nice 0, while the load average stood at 27 to 35 on 15
cores: two detailed and four global routes of other flows, a replay and a tolerance run, another via planner, a
Verilator build and our own run of the kit's extra rules. The 12-thread runs got 2.1 cores, so their times show the
load and not the scaling, and no run here can be compared with the release run's 476 s. The patched DEF, the change
list and the unfixed report are the same on 4 and 12 threads with each engine, and the engine before gave round 1 of
the release run again byte for byte. The engine after keeps five more swaps (exact gain 750 against 742, search
gain 3,635 against 3,637). On the reduced block's round 1 (`work/round1/rerouted.def` of the last CI build) the
engine after gave the same files on 1, 2 and 4 threads, with 4,724 single cuts left against 4,725. The engine before
is the release's via planner, whose sources have not changed since 3341d78.

A finishing run now takes every core of the machine (`nproc`) unless `LIHIR_THREADS` or its configuration gives a
count, and the kit deck's pass runs as many of its eight rule groups at a time as the run has threads.

## Fill planner

The fill planner ran on the same archived inputs with the start's path list, which `bin/lihir time` wrote from the
archived start (setup slow -0.1501 ns, TNS -2.0316 ns, hold fast 0.0370 ns, as in the first run):

```
lihir-engine fill --lef ... --def work/round1/vias.def --masters ... --rules rules/sg13g2.rules \
    --timing work/start/start.timing.tsv --paths start_time/layout.paths.tsv --keepouts ... --threads N ...
fill: fill delay charged 139365.0 ps over 13262 budgeted nets, candidates refused 1842875
```

The fill planner has slowed down since the first run, from 54 s to 138 s on one thread for round 1, because it now
packs short windows from a 0.05 um raster and budgets fill delay on the start's paths. An instrumented run of round 1
on one thread, which took 177 s at a load of about 15, spent its time on the metal layers as follows:

| Part | Seconds |
|---|---|
| prefix sums of the packed rasters | 47 |
| scan of the packed rasters for free rectangles | 73 |
| grid candidates | 31 |
| blockers and blocked cells of the rasters | 6 |

The metal layers share the nets' fill delay budgets, and on the full block 13,262 nets carry one. We tried planning
each layer on a copy of the planner and replaying its budget comparisons in layer order. The plan stayed the same,
but six of the seven layers had to be planned again, and the run took longer than on one thread. The windows of one
layer overlap by half, and the raster of each window must see the fill placed in the one before it. Neither layers
nor windows are therefore planned side by side.

`--threads` now makes the grid candidates row by row and the prefix sums of each raster row by row and then in bands
of columns. The scan stays sequential, because every rectangle it finds blocks its halo for the next anchors.

| Round | Input | One thread | Four threads |
|---|---|---|---|
| 1 | `work/round1/vias.def`, no keepouts yet | 138.1 s | 89.8 s |
| 2 | `work/round2/vias.def`, keepouts after round 1 | 181.1 s | 108.5 s |

Round 1 ran 59af9e4 on one thread beside 97a3447 on four, and round 2 ran 97a3447 twice. The patched DEF, the
change list, the unfixed report, the density map and the keepout file are the same. The driver does not yet pass
`--threads` to the fill planner in `lihir::plan`, so a finishing run still plans fill on one thread.

## Driver

- The start's checks run beside the start's timing. Only the dump of the clock and dont-touch nets waits for the
  timing export.
- The finished DEF is a copy of a layout that a round, the closing pass or the deck's revert already timed, so its
  figures are taken over instead of a fourth extraction and timing (97 s in the first run).
- The judge found the fill beside degraded nets by comparing every conflict with every record, which took 349 s in
  Tcl on round 1 of the reduced block. It now looks the fill up in 10 um bins, in 1.1 s, with the same failing
  records.
- The router's checker runs on twice the configured threads, in every round and beside the start's timing. On the
  reduced block's round-1 layout its `check_drc` took 81.4 s on one thread, 23.4 s on four and 13.6 s on six, with
  the same markers. An extraction session used 0.8 cores and a timing session 1.5 on four threads.

Reduced block from the archived 6.7 ns start, kit deck left out:

| Stage | 1161383, 4 threads | d0f9d0b driver, 1161383 engine, 4 threads | all changes, 3 threads |
|---|---|---|---|
| start timing and start checks | 29.7 | 41.8 | 15.5 |
| round 1 checks, extraction and timing | 338.0 | 50.4 | 33.3 |
| final timing | 16.5 | 0 | 0 |
| total | 932.7 | 592.1 | 344.2 |

The first two runs gave the same run record apart from the stage times. In the second the shape dump of the start,
21 s, was the last child to finish. The third run used the committed engine and driver with two changes of its own:
the fill planner was given `--threads`, and `lihir::net_statements` searched each statement start once, as the next
section describes. Its rounds differ from the first two, because the tracing of timing losses changed in between.
Round 1's checker finished with the timing, in the same second.

## The net statements of a DEF

`lihir::net_statements` looks for the next statement in both indentations, and the search for the form that the DEF
does not use runs to the end of the text for every net. One call took 15.6 s on the reduced block's round-1 DEF and
456.6 s on the full block's finished DEF. Searching each form once, and again only when the position passes the
start found, gives the same statements in 0.16 s and 0.84 s. Every via swap taken back, every net restored, every
shape dump and the final check of the swaps call it, so a round 2 of the reduced block with 136 edits to take back
had not finished its take-back after 14 minutes. On the full block the shape dumps alone would cost 7.6 minutes per
round. e4e6d63 makes this change, and a call now takes 0.87 s on the full block. A take-back still parsed the
statements once for every via swap it undid, so a round that took back 1,000 swaps of the full block would have spent
about 15 minutes in it.

A take-back now indexes the NETS section once, edits the statements of the nets apart from the text and joins them
back in one pass. We took back the first via swaps of each finished DEF's change list with the driver of 211e7ac and
with the new one, and the two outputs were the same byte for byte in both cases.

| Layout | Swaps taken back | Before | After |
|---|---|---|---|
| reduced block, `finish/final.def` (8.5 MB) | 2,000 | 305.0 s | 0.73 s |
| full block, `finish/final.def` (48.6 MB) | 200 | 257.8 s | 3.97 s |
| full block, `finish/final.def` | all 183,570 | not run | 50.9 s |

A copy with a planted fault, which skipped one byte after each edited statement, gave a different output, which the
comparison caught.

## Expected stage table of the full block

The first run's stages with the changes above, on 4 threads, with the fill planner given `--threads`, and with as
few edits taken back as in the first run.

| Item | First run, s | Expected, s | Budget, s |
|---|---|---|---|
| load and analysis | 121.7 | about 57 | 120 |
| critical area before and after | 57.6 | 58 | 180 |
| planning | 790.2 | about 860 | 240 |
| checks, extraction and timing | 733.3 | about 390 | 720 |
| kit deck | 1,676.5 | 265 to 440 | 300 |
| clip recheck | 0 | 0 | 60 |
| margin | 56.6 | 57 | 120 |
| total | 3,435.9 | about 1,690 to 1,870 | 1,740 |

- Load and analysis: the start's checker, 68.7 s on 4 threads, is taken to end within the start's timing (49.4 s) on
  8 threads, and the shape dump (4.6 s) follows.
- Planning: round 1 has the via planner at about 350 s (between the 3- and 6-thread runs above), fill 90 s and 12 s
  for the rest; rounds 2 and 3 have vias 43 s, fill 108 s and 22 s for the rest; the take-backs stay at 64 s.
- Checks, extraction and timing: no final timing, and the 61 s by which the checker outlasted the timing are gone in
  the three rounds and the closing pass.
- Kit deck: the range of the split deck's record. Critical area and margin are the first run's.

Planning is the item that misses its budget, by about 10 minutes, because the fill planner now takes 90 to 110 s a
round and the via planner's evaluation 165 to 240 s in round 1. The via planner runs alone in its stage, and its
evaluation scales with threads (238 s on 3, 132 s on 6), so on 12 of the 15 cores round 1 would take about 200 s
and the total about 1,540 to 1,720 s.

## Not run or not checked

- No finishing run of the full block. Every full-block figure comes from the engines on archived round inputs, and the
  expected table is arithmetic on them.
- The checker's thread count was measured on the reduced block only. Whether it finishes within the timing on the
  full block is not shown.
- The three reduced-block runs ran under different loads and, for the third, on a later commit and with 3 threads,
  so their stage times are not a clean comparison.
- The via planner on one thread was not rerun with the current engine. The engine of a8b2bfc took 1,299 s on 1 thread
  and 680 s on 4 at a load of 30 to 45.
- The planning of metal layers side by side was measured on round 1 of the full block and on the test block only.
- The via planner's 4- and 12-thread runs were made on a machine at a load of 27 to 35, so how the new stages scale
  with threads is not shown. The greedy and exact stages were timed only as part of these runs.
