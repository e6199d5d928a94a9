# pktbuf's starts from the mended scheduler

The scheduler of pktbuf and of the drop tested its egress enable only when it picked a flow, so a descriptor read
before a disable was sent once the readout was idle. A packet queued behind a stalled readout then left after its
port was disabled. Commit 0a4dacc gates the dequeue with the enable, and the benches' `egress_disable` and
`express_disable` runs fail on the RTL before it and pass after it. Every pktbuf layout rests on that RTL, so the
three starts and every step after them were made again. pktparse is another design and was not run again.

## Clones

- Clone A, a clean clone of 0a4dacc with `build/` linked to an empty cache folder, on a machine of 15 cores and
  48 GiB. It took e7cdb12 (post-route repair on the full block, crossing names per block) before the full block's
  second start and 2af6438 (the reduced block at 6.0 ns) while that start was placed. It ran the first starts that
  decided those commits, `make pktbuf-chain`, and `make pktbuf-small-start`, `-tolerance`, `-judge` and `-replay`.
- Clone B, a clean clone of 0280601 (the repair's handling of a failed legalisation). Its drop took the stages up to
  global routing over from clone A with `stages.tcl --adopt`, whose inputs are the same at both commits. It ran
  `make pktbuf-drop-start`, `-tolerance` and `-baseline`, then `make pktbuf-drop-chain` with clone A's
  `build/pktbuf/finish` copied in for the change list, and `make pktbuf-start`, which gave clone A's start byte for
  byte (`a721c231c672d382...`).

The load average stood between 10 and 25 throughout, with up to three flows and a CI rehearsal side by side.

## First builds and what followed

| Block | First build | What signoff read | Change |
|---|---|---|---|
| pktbuf | 0a4dacc, stock flow | setup -0.346 ns at `u_regs.cfg_rdata[15]` (a nor3_1 on 89 fF), flow's last report -0.04 ns; crossing name `*u_fifo.wr_bin[2]` matches nothing | e7cdb12: post-route repair on the full block; binary names listed per block |
| pktbuf_small | 0a4dacc, 5.9 ns | setup -0.131 ns on the bank read data | 2af6438: 6.0 ns after trials at 6.0 (met) and 6.1 ns (missed by 70 ps) |
| pktbuf_drop | e7cdb12 | the repair's third round failed to legalise one cell (DPL-0036), start not written | 0280601: such a round ends the rounds with the round before's layout |

Synthesis gives the merged top bit of a FIFO pointer the Gray name in some FIFOs and the binary name in others:

| Block | `wr_bin[2]` | `rd_bin[2]` | Gray `[2]` names |
|---|---|---|---|
| pktbuf | 0 | 0 | 8 and 8 |
| pktbuf_drop | 0 | 1 | 8 and 7 |
| pktbuf_small | 2 | 1 | 1 |

## Starts

| Block | Start sha256 | Setup WNS slow | Hold WNS fast | Crossings | Record |
|---|---|---|---|---|---|
| pktbuf, 7.3 ns | `a721c231c672d382...` | +0.1266 ns | +0.0510 ns | pass | runs/pktbuf/start.md |
| pktbuf_drop, 7.3 ns | `bb3e7de5017e2707...` | -0.4379 ns, 59 endpoints | +0.0491 ns | reset tree fails | runs/pktbuf_drop/start.md |
| pktbuf_small, 6.0 ns | `928f842be6bb0248...` | +0.0356 ns | +0.0916 ns | pass | runs/pktbuf_small/start.md |

## Steps

Wall times in seconds, from the logs of each make target:

| Step | pktbuf | pktbuf after the drop | pktbuf_small |
|---|---|---|---|
| start | 1,984 (route 1,196 with the repair) | 1,521 in clone B (route 1,376 with the repair), after 1,438 to global routing in clone A | 507 |
| tolerance | ten reroutes of 224 to 287 s, three at a time | 1,243 | 509 |
| baseline | owner script 622, signoff 811 and 816, strict deck 375 and 486 | 1,734 | in the judge |
| finishing run (15 threads, shared) | 1,490 (`lihir finish`) | 2,497 (`lihir replay`, rounds included) | in the judge |
| judge (4 cores) | 2,534 | 3,085 | 900 with baseline and finish |

`make pktbuf-chain` took 6,294 s in all. The first chain of clone A stopped in its tolerance step on the locks of the
reroutes killed with the first start; the locks were deleted and the chain run again, keeping the start by its stamps.

## Bars

From `make BLOCK-judge` (runs/BLOCK/judge.md), against the earlier starts' release figures:

| Bar | pktbuf (release 2.0) | pktbuf_drop (release 2.0) | pktbuf_small (CI run 20) |
|---|---|---|---|
| Antenna, signoff's check (nets) | 0 (0) | 3 of the start's 5 (0 of 1) | 0 (0) |
| Antenna, strict kit deck (markers) | 22 (0) | 40 (0) | 0 (0) |
| Density rules in signoff's drc | 0 (0) | 0 (0) | 0 (0) |
| LEF windows low | 182 (183) | 274 (208) | 1 (2) |
| Single-cut signal vias (bar) | 37,151 (30,429), bar 29,190 (28,775) | 54,578 (40,655), bar 34,454 (32,668) | 5,308 (4,767), bar 4,316 (4,269) |
| Setup WNS slow, start to final | +126.6 to +128.3 ps | -437.9 to -421.8 ps | +35.6 to +35.2 ps |
| Hold WNS fast, start to final | +51.0 to +50.9 ps | +49.1 to +48.7 ps | +91.6 to +91.5 ps |
| Short CA against the baseline | Metal1 52 to 61 um2 over, six lower or equal | lower or equal on all seven | lower or equal on all seven |
| Placement, routing, LVS, equiv, frozen, no new DRC, wiring | pass | pass | pass |

Unfixed sites of the via planner by reason (`unfixed.tsv`):

| Reason | pktbuf | pktbuf_drop |
|---|---|---|
| no legal variant | 25,211 | 32,557 |
| Metal1 short-CA budget | 7,401 | 6,633 |
| timing margin | 4,539 | 15,388 |
| reverted by the deck | 1,451 | 2,390 |

## Finishing runs alone

After the judges had ended, each clone ran its block's finishing run once more into a folder of its own (`tclsh
scripts/judge/finish.tcl BLOCK FOLDER [LIST]`), one after the other with nothing else of ours on the machine; the
load average, sampled each minute, stood at 1 to 13. Each wrote the same finished DEF, byte for byte, as its chain.

| Block | Folder | Wall time, reroutes included (s) | Planning (budget 240) | Checks, extraction and timing (720) | Kit deck (300) |
|---|---|---|---|---|---|
| pktbuf | `build/pktbuf/alone` | 1,327 | 559.0 | 355.2 | 181.6 |
| pktbuf after the drop, replay and rounds | `build/pktbuf_drop/alone_replay` | 2,243 (replay 420) | 595.1 | 510.1 | 232.6 |

The drop's run misses the specification's 30 minutes, which it met at the release (1,705 s) on the earlier start;
the rounds on the new start take back more (3,022 edits before round 2) and its closing pass ran.

## Not run

- pktparse's chain, whose inputs have not changed since release 2.0.
- `make release` as a whole, and a full `signoff run` of every check on the new starts. The starts had signoff's
  timing and crossing groups and the baseline's groups (timing, layout, decks); the finished layouts had the judge's.
