# Release 2.0: the three full-size chains from one clean checkout

The release commit is ce7f093. A clean clone of it, with `build/` linked to an empty cache folder on a machine of 15
cores and 48 GiB, ran `make pktbuf-chain`, `make pktparse-chain` and the dropped block's steps side by side, started
a minute apart. The dropped block's chain replays the change list of the full block's finishing run, so its start,
tolerance and baseline ran first (`make pktbuf-drop-start`, `make pktbuf-drop-tolerance`, `make
pktbuf-drop-baseline`), and `make pktbuf-drop-chain` was started once the full block's finishing run had written its
list, while that block's judge was still running; it found the start, tolerance and baseline kept by their stamps.
The load average stood between 4 and 16. The kit's extra DRC rules ran on one core beside the first hour
(runs/pktbuf_drop/extra_rules.md).

Each chain ends as the judge ends on these blocks, with the via bar and the LEF windows missed and make's exit 2.
The three judges' reports are runs/pktbuf/judge_ce7f093.md, runs/pktparse/judge.md and runs/pktbuf_drop/judge_ce7f093.md. Each
differs from the report that it replaced (of commits cfb2c75, 1bbe90d and 9dd5370) only in the
judge's own run time.

## Steps

Wall times in seconds, from the stamps of each step's last output:

| Step | pktbuf | pktparse | pktbuf after the drop |
|---|---|---|---|
| start (8 cores) | 1,133 (synth 24, floorplan 19, place 205, cts 77, grt 129, route 664, finish 81, gds 14) | 1,317 (synth 51, floorplan 40, place 212, cts 59, grt 153, route 789, finish 91, gds 10) | 1,723 (synth 29, floorplan 22, place 190, cts 81, grt 172, route 1,136 with the post-route repair, finish 77, gds 7) |
| tolerance (ten reroutes, three at a time) | 925 | 1,160 | 973 |
| baseline (owner script, fill, sign-off of start and baseline, decks) | 1,146 (owner 488) | 1,574 (owner 520) | 1,152 |
| finishing run (15 threads) | 911 (`lihir finish`) | 1,115 (`lihir finish`) | 1,709 (`lihir replay`: replay 382, rounds 1,308) |
| judge (4 cores) | 2,146 | 1,773 | 2,440 |
| chain | 6,344 | 6,948 | 2,382 for `make pktbuf-drop-chain`, after the three steps above (3,848) |

## What came out the same

| Result | pktbuf | pktparse | pktbuf after the drop |
|---|---|---|---|
| start `6_final.odb`, sha256 | `5cd010937a37f940...`, the adopted start | `2a2dbe085755f202...`, the adopted start | `ab3f21de4cd9fdad...`, the adopted start |
| tolerance, each run's four figures | as runs/pktbuf/tolerance.tsv | as runs/pktparse/tolerance.tsv | as runs/pktbuf_drop/tolerance.tsv (run 5 again at 0.0036 ns) |
| finished DEF and change list | byte for byte those of the chain at c70468d | byte for byte those of the chain at c70468d | byte for byte those of the chain at 9dd5370 |
| replay's entries by kind, outcome and reason | | | those of runs/pktbuf_drop/replay.md |
| judge's bars | as before, 2 missed | as before, 2 missed | as before, 2 missed |

The tolerance files that the chains wrote again differ from the stored ones only in the reroutes' wall times, and
the stored ones were kept.

## Bars

| Bar | pktbuf | pktparse | pktbuf after the drop | Result |
|---|---|---|---|---|
| Antenna, signoff's check_antennas (start, final) | 0, 0 | 0, 0 | 1, 0 | met |
| Antenna, the kit's strict deck (start, final) | 58, 0 | 0, 0 | 88, 0 | met |
| Density, signoff's drc with the kit's density rules (rules failing at the start, final) | 8, 0 | 12, 0 | 9, 0 | met |
| Density, the LEF's 200 um windows (baseline, final) | 594, 183 | 458, 179 | 919, 208 | missed |
| Single-cut signal vias (baseline, final, bar) | 57,550, 30,429, 28,775 | 60,308, 34,142, 30,154 | 65,337, 40,655, 32,668 | missed |
| Setup WNS slow, fill bounded (start, final, at least) | 0.1922, 0.1927, 0.1892 ns | 0.1125, 0.1127, 0.1095 ns | 0.0392, 0.0400, 0.0362 ns | met |
| Hold WNS fast, fill bounded (start, final, at least) | 0.0204, 0.0201, 0.0174 ns | 0.0893, 0.0880, 0.0863 ns | 0.0430, 0.0429, 0.0400 ns | met |
| Setup and hold TNS | 0 | 0 | 0 | met |
| Signoff's timing checks that pass at the start | 79 pass | 75 pass | 79 pass | met |
| Short CA on each metal against the baseline (sampler) | lower or equal on all seven | lower or equal on all seven | lower or equal on all seven | met |
| Placement, routing, LVS, equiv, frozen, no new DRC marker, clock and dont-touch wiring | pass | pass | pass | met |

## Finishing runs alone

After the three chains had ended, the same clone ran each block's finishing run once more, one after the other with
nothing else of ours on the machine but a placement picture drawn in a few seconds during the drop's replay, each into a folder of its own (`tclsh scripts/judge/finish.tcl BLOCK FOLDER
[LIST]`); the load average, sampled each minute, stood at 4 to 12, the runs' own 15 threads. Each wrote the same
finished DEF, byte for byte, as its chain.

| Block | Folder | Wall time, reroutes included (s) | Planning (budget 240) | Checks, extraction and timing (720) | Kit deck (300) |
|---|---|---|---|---|---|
| pktbuf | `build/pktbuf/alone` | 964 | 401.8 | 231.1 | 188.7 |
| pktparse | `build/pktparse/alone` | 1,096 | 373.1 | 439.5 | 138.0 |
| pktbuf after the drop, replay and rounds | `build/pktbuf_drop/alone_replay` | 1,705 (replay 377) | 520.7 | 445.9 | 208.7 |
| pktbuf after the drop, fresh run | `build/pktbuf_drop/fresh` | 1,243 | 541.2 | 373.1 | 185.5 |

Every run is under the specification's 30 minutes, and planning is over its item in every run.
