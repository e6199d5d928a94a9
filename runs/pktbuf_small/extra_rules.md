# The kit's extra DRC rules on the reduced block's finished layout

signoff's drc runs the kit's main deck and, below 10,000 cells, its extra rules (`sg13g2_maximal.drc`, the rules
that the main deck leaves out). The reduced block has 5,616 cells, so its judge already runs them, cut by signoff
into six decks of some rules each. We ran the extra deck once more, whole and in one process, on the same layout
that the judge checked: the GDS that signoff wrote from the judge's `final.gds` (the finished DEF streamed with its
fill and the front-end fill of the change list) in the last CI build on this machine.

```
nice -n 5 klayout -b -r $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_maximal.drc \
    -rd input=build/judge/pktbuf_small/signoff_decks/drc/checked.gds -rd report=extra.lyrdb \
    -rd top_cell=pktbuf_small -rd topcell=pktbuf_small -rd thr=1 -rd threads=1 -rd run_mode=flat \
    -rd log=/dev/null -rd no_recommended=false
```

These are the switches with which signoff runs the extra deck. The run took 656 s on one thread at nice 5, while
the load average of the machine was between 14 and 27 on 15 cores, and held 845 MB.

| Deck | Rule checks | Categories | Markers |
|---|---|---|---|
| `sg13g2_maximal.drc`, one process | 292 | 272 | 0 |
| the judge's six parts (`extra0` to `extra5`) | | | 0 |

The deck ends with `Number of DRC errors for maximum rule set: 0`, and its report holds no item. With no marker
there is nothing to place on an edit of lihir, on the start's own layout or on fill. The judge's six parts took 39
to 98 s each side by side and found no marker either.

## Not checked

- The extra rules ran on the finished layout only, not on the start or the baseline.
- The recommended rules are part of the run (`no_recommended=false`), as in signoff.
