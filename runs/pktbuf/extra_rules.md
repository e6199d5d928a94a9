# The kit's extra DRC rules on the full block's finished layout

signoff's drc leaves the kit's extra rules (`sg13g2_maximal.drc`) out of a release above 10,000 cells, and the block's
configuration sets `extra_rules = false`, so they had never run on a finished full block. We ran them once, whole
and in one process, on the release's finished layout: the GDS that signoff wrote for its decks from the judge's
`final.gds` (the finished DEF streamed with its fill, the SRAMs and the front-end fill of the change list), in the
release build.

```
nice -n 5 klayout -b -r $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_maximal.drc \
    -rd input=build/judge/pktbuf/signoff_decks/drc/checked.gds -rd report=extra.lyrdb \
    -rd top_cell=pktbuf -rd topcell=pktbuf -rd thr=1 -rd threads=1 -rd run_mode=flat \
    -rd log=/dev/null -rd no_recommended=false
```

These are the switches with which signoff runs the extra deck on one core. The run took 10,915 s of wall time
(about 95 minutes of CPU) at nice 5 and held 3.2 GB. Other flows started beside it within minutes, and the load
average stood between 18 and 44 on 15 cores for the rest of the run, so the process got about half a core.

| Deck | Rule checks | Categories | Markers |
|---|---|---|---|
| `sg13g2_maximal.drc`, one process | 292 | 272 | 0 |

The deck ends with `Number of DRC errors for maximum rule set: 0`, and its report holds no item. With no marker
there is nothing to place on an edit of lihir, on the start's own layout or on fill. A sign-off of the start at 8.1
ns with the extra rules took 29 minutes in drc and found nothing beyond the eight density rules
(runs/pktbuf-start.md).

## Not checked

- The extra rules ran on the finished layout only, not on the start at 7.3 ns or on the baseline.
- The run took three hours because of the load. Its CPU time is read from `ps` shortly before the end, not measured
  by `time`.
