# Replay of the full block's change list onto the dropped pktbuf

## On the start of the mended RTL

`make pktbuf-drop-chain` ran in a clean clone of commit 0280601 on the drop's start, tolerance and baseline of the
mended RTL, kept by their stamps, with the change list of the full block's finishing run on its own new start
(`build/pktbuf/finish/changes.txt` of `make pktbuf-chain` at commit 2af6438, 183,538 lines, version 3) copied into
the clone's build folder (runs/pktbuf-rebuild.md). Replay took 547 s and the whole finishing run 2,497 s, on a
machine shared with the full block's judge and a CI rehearsal.

| Kind | Applied | Adapted | Dropped, and the main reasons |
|---|---|---|---|
| via | 0 | 0 | 176,541: 137,131 no net with the signature, 38,090 no via at the place, 946 ambiguous, 298 check failed, 76 illegal |
| fill | 150 | 161 (replanned) | 1,885: 1,707 check failed, 178 no room |
| taken back | 87 | 0 | 1,745: 1,343 no net, 380 evidence gone, 22 ambiguous |
| diode, jump, wiring | 0 | 0 | 7, 1 and 7 |

Replay's first checks failed on two Metal3 spacing markers of the router's checker and a loss of setup (-0.4379 to
-0.4647 ns), its second on the two markers, and the rounds then finished the block from the start's layout with the
replayed fill that held. The rounds kept -0.4218 ns of setup at slow (start -0.4379) and left 54,578 single cuts,
275 windows low and 3 antenna nets (runs/pktbuf_drop/judge.md). As at the release, the drop is a new synthesis and
route, so the full block's via swaps find few of their nets.

## On the start before the scheduler repair

`make pktbuf-drop-chain` ran at commit 9dd5370 in the clean clone that had built the full block's chain (commit
c70468d) and the dropped block's start, tolerance and baseline (commit adf9cf2), all kept by their stamps. Its
finishing run is `bin/lihir replay` of the change list that the full block's finishing run of that chain wrote
(`build/pktbuf/finish/changes.txt`, 199,549 lines, version 3) onto the dropped block's start, followed by the rounds
on what is left. The machine ran the fresh finishing run of the next section beside the rounds' last minutes and
the judge.

## Entries by kind and outcome

Written by replay into `build/pktbuf_drop/finish/replay.tsv` (the reasons are those of doc/formats.rst):

| Kind | Applied | Adapted | Dropped, by reason |
|---|---|---|---|
| via swap | 0 | 0 | 143,019 no_net, 38,538 no_via, 937 ambiguous, 249 check_failed, 90 illegal |
| fill | 75 | 80 (replanned) | 1,530 check_failed, 82 no_room |
| diode | 0 | 0 | 4 no_net, 1 no_violation |
| jump | 0 | 0 | 2 no_net, 1 no_violation |
| jump wiring | 0 | 0 | 5 no_net, 1 no_jump |
| timing take-back record | 58 | 0 | 262 evidence_gone |
| all | 133 | 80 | 184,721 |

Replay took 318 s. Its checks found Metal Spacing markers of the router's checker on Metal3 at eight places (and a Min
Area marker at a ninth) in both of its check passes, and the entries under them were dropped as `check_failed`.

The drop is a new synthesis, placement and route of the whole block, not an edit of the release's layout, so most
nets that the list names have no net of the same signature (their repair buffers and generated names differ), and
where a net was found its via was not at the recorded place, since the wires were routed anew. 58 learned records
went on to the rounds.

## The rounds after replay

| Round | Setup WNS slow | Hold WNS fast | Edits | Single cuts after | Density violations |
|---|---|---|---|---|---|
| start | +0.0392 ns | +0.0430 ns | | 234,614 | |
| 1 | +0.0400 | +0.0411 | 192,183 | 46,154 | 201 |
| 2 | +0.0400 | +0.0429 | 6,076 | 41,346 | 202 |
| 3 | +0.0400 | +0.0429 | 1,337 | 40,655 | 204 |
| closing | +0.0400 | +0.0429 | 6 taken back | | 210 |

The closing pass was the best checkpoint. The run sent 13 nets to the router, among them net15312, the start's one
violation of signoff's antenna check. `finish: lihir replay exit 0 after 1466 s`: replay 318 s, and the rounds' items
(seconds, budget) load and analysis 50.8 (120), critical area 39.7 (180), planning 457.3 (240), checks, extraction
and timing 378.2 (720), kit deck 180.1 (300), clip recheck 0 (60), margin 23.9 (120), 1,130 s in all.

## Against a fresh finishing run

`make pktbuf-drop-fresh` ran the plain finishing run on the same start in the same clone, into
`build/pktbuf_drop/fresh`, beside the replay's kit deck and the judge (load average 8 to 10 on 15 cores). Neither run
was measured alone.

| | Replay and rounds | Fresh run |
|---|---|---|
| wall time | 1,466 s (replay 318, rounds 1,130) | 1,123 s |
| planning / checks, extraction and timing / kit deck (s) | 457.3 / 378.2 / 180.1 | 483.3 / 330.3 / 164.5 |
| rounds | 3 and a closing pass that took back 6 edits | 3 |
| single cuts after the last round | 40,655 | 40,657 |
| density violations by the engine's count | 210 | 203 |
| setup WNS slow / hold WNS fast | +0.0400 / +0.0429 ns | +0.0400 / +0.0429 ns |
| nets sent to the router | 13 | 13 |

With 0.1% of the list applied or adapted, the replay bought nothing here: the rounds did the same work as a fresh
run, and the replay's 318 s came on top.

## Measured alone, at the release

After the three chains of release 2.0 (commit ce7f093, runs/release-2.0.md) had ended, the same clone ran the two
finishing runs one after the other with nothing else of ours on the machine, into folders of their own:
`tclsh scripts/judge/finish.tcl pktbuf_drop build/pktbuf_drop/alone_replay build/pktbuf/finish/changes.txt` and then
`make pktbuf-drop-fresh` (into `build/pktbuf_drop/fresh`). The load average, sampled each minute, stood at 4 to 12,
which is the runs' own 15 threads; a placement picture was drawn on one core for a few seconds during the replay.

| | Replay and rounds, alone | Fresh run, alone |
|---|---|---|
| wall time (`finish.tcl`'s figure) | 1,705 s (replay 377, rounds 1,306) | 1,243 s |
| load and analysis / critical area / planning (s) | 60.3 / 41.6 / 520.7 | 71.2 / 41.5 / 541.2 |
| checks, extraction and timing / kit deck / margin (s) | 445.9 / 208.7 / 28.6 | 373.1 / 185.5 / 30.1 |
| rounds | 3 and a closing pass | 3 |
| single cuts after the last round | 40,655 | 40,657 |
| density violations by the engine's count | 210 | 203 |
| setup WNS slow / hold WNS fast | +0.0400 / +0.0429 ns | +0.0400 / +0.0429 ns |

The replay's finished DEF is byte for byte that of the release chain's replay. Alone, replay with its rounds took
462 s more than the fresh run for the same figures, so on this drop the replay costs its own time and a closing pass
and saves none of the rounds' work. Both stay under the specification's 30 minutes.
