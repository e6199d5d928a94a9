# The kit's extra DRC rules on pktparse's finished layout

signoff's drc leaves the kit's extra rules (`sg13g2_maximal.drc`) out of a block above 10,000 cells, so they had
never run on a finished pktparse. We ran them once, whole and in one process, on the finished layout of the chain at
commit 4de96ec (runs/pktparse/chain.md): the GDS that signoff wrote for its decks from the judge's `final.gds`, the
finished DEF streamed with its fill and the front-end fill of the change list, kept under
`build/archive_4de96ec/judge` in the clone that ran the chain.

```
nice -n 5 klayout -b -r $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_maximal.drc \
    -rd input=build/archive_4de96ec/judge/signoff_decks/drc/checked.gds -rd report=extra.lyrdb \
    -rd top_cell=pktparse -rd topcell=pktparse -rd thr=1 -rd threads=1 -rd run_mode=flat \
    -rd log=/dev/null -rd no_recommended=false
```

These are the switches with which signoff runs the extra deck on one core. The run took 5,818 s of wall time and
3,686 s of CPU (GNU time) at nice 5 with a peak of 4.1 GB, beside two finishing runs and their judges.

| Deck | Rule checks | Categories | Markers |
|---|---|---|---|
| `sg13g2_maximal.drc`, one process | 292 | 272 | 0 |

The deck ends with `Number of DRC errors for maximum rule set: 0`, and its report holds no item. The deck writes its
report beside the input GDS, not in the folder it runs from, whatever `report` names.

## Not checked

- The extra rules ran on the layout of commit 4de96ec, not on that of commit a6530a4 (runs/pktparse/finish.md),
  whose edits differ in the take-backs of the rounds, nor on the start or the baseline.
