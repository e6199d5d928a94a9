# The kit's extra DRC rules on the dropped pktbuf's finished layout

signoff's drc leaves the kit's extra rules (`sg13g2_maximal.drc`) out of a block above 10,000 cells, and the block's
configuration sets `extra_rules = false`, so they had not run on the dropped block's finished layout. They ran once,
whole and in one process, on the finished layout of `make pktbuf-drop-chain` at commit 9dd5370 (runs/pktbuf_drop/judge_ce7f093.md
and replay.md): the GDS that signoff wrote for its decks from the judge's `final.gds` (the replayed and finished DEF
streamed with its fill, the SRAMs and the front-end fill of the change list), in the build folder of that chain.

```
nice -n 5 klayout -b -r $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_maximal.drc \
    -rd input=build/judge/pktbuf_drop/signoff_decks/drc/checked.gds -rd report=extra.lyrdb \
    -rd top_cell=pktbuf -rd topcell=pktbuf -rd thr=1 -rd threads=1 -rd run_mode=flat \
    -rd log=/dev/null -rd no_recommended=false
```

| Input | sha256 |
|---|---|
| `build/judge/pktbuf_drop/final.gds` | `05258721873abcd0c9cf00ba48b018db9f7ee91467ff0e482c35af25a42282e1` |
| `build/judge/pktbuf_drop/signoff_decks/drc/checked.gds` | `ca0f99baf040a68ae8bd6732a7a612f6e4fbe3da725bf38d02d0bc26721ed821` |

The deck writes its report beside its input, not in the folder that it runs in. The run took 2,083 s of wall time
and 2,067 s of user time (`/usr/bin/time -v`), at most 3.7 GB resident, at nice 5 beside the three chains of the
release runs (load average 13 to 16 on 15 cores).

| Deck | Rule checks | Categories | Markers |
|---|---|---|---|
| `sg13g2_maximal.drc`, one process | 292 | 272 | 0 |

The deck ends with `Number of DRC errors for maximum rule set: 0`, and its report holds 272 categories and no item.

The release runs of commit ce7f093 (runs/release-2.0.md) wrote the dropped block's finished DEF and change list
byte for byte as the chain of 9dd5370 did, so this is the release's finished layout; the GDS files that the two
judges streamed from it differ in their bytes and were not compared shape by shape.

## Not checked

- The extra rules ran on the finished layout only, not on the dropped block's start or its baseline.
