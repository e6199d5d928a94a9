# Rename-only replay of the full block

`make pktbuf-rename-replay` on commit 70f6719, with the release's finishing run as `PKTBUF_RENAME_FINISH` (its
`changes.txt`, `final.def` and `lihir.tcl`) and the frozen start of release 1.0 as `PKTBUF_RENAME_START` (its
`6_final.def` is byte for byte the start that the release run read). Three threads, so six cores for the router's
checker, on a machine that other jobs kept at a load average of 25 to 55 on its 15 cores.

`scripts/rename_block.py` (seed 1) gave every generated instance and net the number of another name of its own
form, in the DEF and the netlist alike. Only the registers named from the RTL, the 12 SRAMs and the ports kept
their names:

```
rename_block: 66280 of 70216 instances and 29620 of 34541 nets renamed, 30170 netlist cells among them
```

The release's list is of version 2, so the replay took its signatures, gate places, via joins, the wiring of its
six diode nets and its fill digests from the release's finished layout (`--resign`), by names that the renamed
start no longer has. On the renamed start the refined signatures needed 9 levels and left no net ambiguous.

## Result

Every entry applied, and the replayed layout is the release's finished layout but for names. The six wiring
entries are the records that the replay took from the finished layout for the nets with diodes.

| Kind | Records | Applied | Adapted | Dropped |
|---|---|---|---|---|
| diode | 6 | 6 | 0 | 0 |
| via | 183,570 | 183,570 | 0 | 0 |
| fill | 1,716 | 1,716 | 0 | 0 |
| wiring | 6 | 6 | 0 | 0 |
| all | 185,298 | 185,298 | 0 | 0 |

```
replay_check: 185292 records, 185298 entries, 185298 applied, 0 adapted (0 windows with every shape kept), 0 dropped
compare_layouts: 70210 components, 34541 nets, 2530 vias in use and 243161 fill shapes compared, 66280 instance and 29620 net names taken back
compare_layouts: the layouts are the same
```

The checks of the replayed layout found no placement fault, no marker of the router's checker and no antenna
violation, and its timing with fill equals the release's round 2: setup WNS +160.3 ps at slow and hold WNS +18.7 ps
at fast, TNS 0 at both.

## Time

| Step | Wall time (s) |
|---|---|
| renaming the start | 5 |
| fill probe, start timing, start checks and the gates inside the masters | 300 |
| diodes and wiring (engine) | 24 |
| vias, decaps and fill (engine, 3 threads) | 501 |
| checks of the replayed layout | 343 |
| outputs | 13 |
| replay in all (`seconds` of `replay.tsv`) | 1,181 |
| the case in all, comparison included | 1,200 |

The release's finishing run took 2,080 s on the same start. A replay and its rounds against a fresh run on the same
start were not timed.

## Attempts before

The first run (commit 36b868f) dropped 12 swaps and adapted 39 fill windows, and an engine replay of the same list
onto the start as it was, with its own names, dropped the same 12 swaps and adapted the same 39 windows among
others, so none of it came from the renaming:

- One swap that round 1 made on a net that round 2 rerouted for a diode was refused as a narrow join, because the
  replay drew the net as round 2 left it before judging the swaps of round 1. The same reordering changed 28 windows
  of round 1 (all of their shapes kept). A net that takes its recorded wiring is now drawn as at the start until the
  list reaches its first diode or jump.
- Eleven defined vias of round 2 were not among the four legal defined vias that the judge keeps for a site, while
  round 2's planner, working to its CA budget, had kept them. The nets of such vias are now drawn again with every
  legal defined via kept.
- Fill is now judged after every other record against digests of the finished layout. The second run then applied
  every swap but dropped 155 Activ and GatPoly windows that round 2 had recorded again with the shapes of round 1,
  and adapted 7 Metal1 windows, where the replay still left out the diodes of round 2 although the digests were now
  those of the finished layout, and 1 GatPoly window. With those two fixed, an engine replay of the same stages left
  2 Activ windows adapted, whose round-2 shapes were cut short or widened beside a diode (243 of 244 and 178 of 180
  shapes kept). The third run, where a shape inside one placed already stood, kept 243 of 244 and 179 of 180. A
  shape around shapes placed already now stands too while it keeps its space to the rest, and the fourth run is the
  one above.

## Not run

The rounds after the replay (`--no-rounds`), the kit's decks and signoff on the replayed layout, and the replay onto
the dropped netlist with an added queue, which is not built yet.
