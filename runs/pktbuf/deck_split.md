# Kit deck split over rule groups on pktbuf

The full block's first finishing run (`make pktbuf-finish`, recorded as the finishing run on pktbuf) took 57 minutes,
28 of them in one process of the kit's DRC deck. We ran the deck again on the GDS that this run streamed for its deck
pass, split over the rule groups of `scripts/split_deck.py`, and compared the markers with the run's own report.

```
python3 scripts/split_deck.py --deck drc.drc --gds layout.gds --topcell pktbuf --out split
python3 scripts/deck_markers.py flatten --gds layout.gds --topcell pktbuf --report deck.lyrdb --out one.tsv
python3 scripts/deck_markers.py compare one.tsv split/markers.tsv
```

## Markers

The one process reported 16 items, `metal1_pin_Offgrid` in four variants of `RM_IHPSG13_1P_BLDRV`. Placed at every
instance they come to 5,120 markers, and the split run gives the same 5,120, every one of them in the SRAMs. None
touches the top cell's own shapes, so the deck pass traces no edit, as before.

## Times

The machine ran other flows beside it, at a load average of 19 to 33 on 15 cores, so each group got well under a
core of its own. The CPU time of each group is the wall time that it would take alone.

| Split | Groups at a time | Wall s | Slowest group, CPU s | CPU s in all | Peak memory summed |
|---|---|---|---|---|---|
| six groups, one flat geometry group reading every layer | 6 | 912 | 432 (front), 402 (geometry) | 1,741 | 9.8 GB |
| ten groups, four flat geometry groups | 8 | 689 | 247 (metals) | 1,664 | 15.1 GB |
| eight groups, as committed | 8 | 440 | 254 (metals) | 1,732 | 12.4 GB |

```
group   wells                 435.2 s wall   244.2 s CPU   1437 MB
group   contacts              396.9 s wall   209.5 s CPU   1338 MB
group   gatpoly               277.0 s wall   217.0 s CPU   2332 MB
group   activ                 317.5 s wall   227.6 s CPU   1559 MB
group   metal1                316.8 s wall   169.1 s CPU   1074 MB
group   metals                392.0 s wall   253.9 s CPU   1483 MB
group   geometry_cont_metal1  383.1 s wall   181.0 s CPU   1939 MB
group   geometry_rest         437.3 s wall   229.5 s CPU   1532 MB
```

In the first split, the flat geometry group spent 766 of its 902 s reading the layers (Metal1 alone took 210 s at
that load), so the geometry tables were split by layer. Ten groups balanced the CPU best but needed 15.1 GB together,
too close to the 16 GB bar, so the four geometry groups became two. Writing the two layer copies of the GDS takes
2 s, and merging and placing the markers 2 s more.

On an idle machine the deck should take about the 254 s of its slowest group, plus 10 s to stream the GDS (10.3 s in
the finishing run), against 5 minutes in the budget. That has not been measured, because the machine was never idle.

## Where the rest of the time goes

The finishing run's stages, as the run record now sorts them into the budget's items:

| Item | Seconds | Budget |
|---|---|---|
| load and analysis | 121.7 | 120 |
| critical area before and after | 57.6 | 180 |
| planning | 790.2 | 240 |
| checks, extraction and timing | 733.3 | 720 |
| kit deck | 1,676.5 | 300 |
| clip recheck | 0 | 60 |
| margin | 56.6 | 120 |
| total | 3,435.9 | 1,740 |

With the split deck at about 265 s, the run would come to about 34 minutes, still over the 29 of the budget. The rest
of the excess lies in planning and in the checks.

- Planning took 790 s against 240. The first round's via planner alone ran 421 s (7:00.69 wall at 246% CPU), and
  the fill planner 54 to 56 s in each round on one core. The last round plans replacements as well, which the budget
  does not hold (120 s).
- In every round the router's checker is the last child to finish. In round 1 the three extractions started together
  at 20:23:45 and ended at 20:24:06, 20:24:08 and 20:24:30, the six timing children ran from 20:24:30 to 20:25:31,
  and the checker ran from 20:23:45 to 20:26:32, 61 s after the timing. It runs on 4 threads and peaked at 4.6 GB.
  Over the three rounds and the closing pass that is about 4 minutes of waiting on the checker.
- The start checks (router's checker, 70 s) ran after the start's timing (49 s), although they need only the list of
  clock nets from it.
- The final timing (97 s) times again the layout of the best checkpoint, which its round had timed already, when the
  deck takes nothing back.
- Critical area before and after took 7 s and 14 s, well inside its item.

The two parasitic sets are extracted in parallel children: in round 1 `extract_candidate_grounded`,
`extract_candidate_removed` and `extract_prefill_removed` were all started at 20:23:45 by `lihir::time_layouts`, and
each corner's timing started when all three had ended.

Not done here: none of the cuts above is made in this change, and no finishing run of the full block has run with
the split deck.
