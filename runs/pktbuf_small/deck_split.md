# Kit deck split over rule groups on pktbuf_small

We ran the kit's DRC deck on the GDS that the reduced block's finishing run streamed for its deck pass
(`make pktbuf-small-finish`, 6,661 cells), once as the driver ran it before, in one process, and
once split over the eight rule groups of `scripts/split_deck.py`. We then compared the two marker sets after placing
every marker in the top cell. The machine was shared with other flow runs at a load average of 27 to 44 on 15 cores,
so the wall times below are long, and the CPU times give the better measure of each process.

```
klayout -b -r drc.drc -rd input=layout.gds -rd topcell=pktbuf_small -rd report=one.lyrdb
python3 scripts/split_deck.py --deck drc.drc --gds layout.gds --topcell pktbuf_small --out split
python3 scripts/deck_markers.py flatten --gds layout.gds --topcell pktbuf_small --report one.lyrdb --out one.tsv
python3 scripts/deck_markers.py compare one.tsv split/markers.tsv
```

Here `drc.drc` is the finishing run's own deck, the kit's `ihp-sg13g2.drc` with 4 threads.

## Markers

One process reports 8 items, all `metal1_pin_Offgrid` in the two cell variants `RM_IHPSG13_1P_BLDRV:m0` and `:r180`.
The split run reports the same offgrid vertices as 768 items of the two SRAMs, because its geometry groups run flat.
Each of the two variants is placed 96 times, so both runs come to the same 768 markers, and the sets are equal.

The block has no marker of its own, so we planted 30 shapes in the top cell that break rules of every group (M1.b,
M2.b, Act.a, Cnt.a, a Metal2 vertex 2.5 nm off the grid, a Metal3 edge at 30 degrees, and a via without metal and a
narrow NWell, which the deck does not flag) and ran both again. Both runs give the same 825 markers: the 768 above and 57 from the planted shapes,
in 17 rules (AFil.c, Act.a, Cnt.a, GFil.d, LU.b, M1.b, M1Fil.c, M2.b, M3.a, M3Fil.c, metal2_drw_Offgrid,
metal3_drw_Acute and others).

| Layout | One process, markers | Split, markers | Only in one | Only in split |
|---|---|---|---|---|
| finishing run's GDS | 768 | 768 | 0 | 0 |
| with the planted shapes | 825 | 825 | 0 | 0 |

## Times

| Run | Wall s | CPU s | Peak memory |
|---|---|---|---|
| one process, finishing run's GDS | 443 | 385 | 1.06 GB |
| split, finishing run's GDS | 138 | 355 in all, 52 in the slowest group | 4.6 GB summed over the groups |
| one process, planted shapes | 366 | 390 | 1.06 GB |
| split, planted shapes | 124 | 313 in all, 48 in the slowest group | 4.5 GB summed over the groups |

```
group   wells                 133.4 s wall   49.6 s CPU   592 MB
group   contacts              129.9 s wall   52.2 s CPU   562 MB
group   gatpoly                86.1 s wall   27.8 s CPU   536 MB
group   activ                 113.0 s wall   38.2 s CPU   553 MB
group   metal1                114.7 s wall   45.3 s CPU   567 MB
group   metals                132.4 s wall   50.5 s CPU   566 MB
group   geometry_cont_metal1  131.1 s wall   43.8 s CPU   689 MB
group   geometry_rest         137.7 s wall   47.7 s CPU   614 MB
```

Every KLayout process starts at about 400 MB, so the split run needs about four times the memory of one process on
this block.

## What went wrong on the way

The first split wrote each geometry group's layers to a GDS of its own in the output folder and gave KLayout a
relative report path. KLayout takes a relative report path from the input's folder, could not save the report,
logged an error and still exited with 0. The run lost 782 markers without a failure, and only the comparison showed
it. Every path is now absolute, and a group whose log holds an error or whose report is missing stops the run.

The first run of the driver's deck pass with flat geometry groups traced 12 via swaps on SRAM pins to the SRAMs' own
offgrid markers, which one process reports inside the SRAM cells. A marker of a flat group now belongs to the top
cell only where the top cell's own shapes on the marker's layer touch it. The pass then flagged no edit, as before.

## Clip recheck

We took back three via swaps of net `_0023_` and one Metal3 fill record from the finishing run's change list and ran
the driver's recheck on clips. The edits gave one window of 226 x 200 um after joining. The deck on each clip took 75 s at a load average of 44 (8 to 16 s of CPU in each group). Both clips gave
826 markers, all within 20 um of the window's edge, and the recheck found no new marker.

Not run: the split deck inside a whole finishing run of this block, and a recheck of edits that the deck itself
flagged, because the deck flags none on this block.
