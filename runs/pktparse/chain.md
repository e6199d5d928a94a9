# pktparse chains

## From a clean checkout, commit c70468d

`make pktparse-chain` ran in a clean clone of commit c70468d with an empty build folder on a new machine of the same
kind (15 cores, 48 GiB), beside the full block's chain in the same clone and the dropped block's start, baseline and
tolerance (load average 3 to 32). It took 7,868 s and ended as the judge ends on this block, with two bars missed and
make's exit 2.

| Step | Wall time (s) | Result |
|---|---|---|
| start (`make pktparse-start`, 8 cores) | 1,635 (synth 78, floorplan 53, place 287, cts 79, grt 244, route 758, finish 125, gds 11) | `6_final.odb` sha256 `2a2dbe085755f202...`; its timing, antenna, density and via figures in the judge equal those of the committed start |
| tolerance and baseline (owner script 798 s, signoff on start and baseline 1,297 and 1,059 s) | about 3,240 together | every tolerance run's figures equal to the stored `runs/pktparse/tolerance.tsv`; the baseline's figures equal the committed judge's |
| finishing run (`make pktparse-finish`, 15 threads) | 1,287 | 34,142 single cuts, setup +112.7 ps, hold +88.0 ps, the closing pass taking back 11 edits |
| judge (4 cores) | 1,692 | runs/pktparse/judge.md but its run time: 2 bars missed |

The judge's report differs from the committed one only in its own run time (1,692 s), so every bar figure of the
README's column for commit 1bbe90d was reproduced from committed files in a clean checkout: 179 LEF windows low and
34,142 single cuts against the bar of 30,154 missed, every other bar met. The finishing run's items (seconds, budget):
load and analysis 88.5 (120), critical area 46.8 (180), planning 427.2 (240), checks, extraction and timing 533.7
(720), kit deck 150.4 (300), clip recheck 0 (60), margin 39.8 (120). The run took 1,287 s with its reroutes on a
shared machine, under the 30 minutes, where the run alone at commit 1bbe90d on the earlier machine took 2,151 s with
the same rounds (runs/pktparse/finish.md); planning is still over its item.

## At commit 4de96ec

`make pktparse-chain JUDGE_CORES=8` ran as one target in the clone that had made pktparse's baseline and tolerance at
commit 2da2aa6, brought to commit 4de96ec. That commit holds the via planner's grown-cut enclosure check, its refusal
of defined vias with rectangles narrower than the layer's width, the deck's tracing of markers inside via cells, and
a stage runner that ignores the outer make's command-line variables (commit 6ae0a97 later moved that to the make
files and restored the frozen stage runner). The machine was shared with the dropped block's start trials, CI run 13
and the full pktbuf's finishing run and judge, at a load average of 11 to 42 on 15 cores. The chain took 151.5 min.

| Step | What ran |
|---|---|
| start | kept, every stage's inputs unchanged (the adopted trial `t6p2`) |
| tolerance | ran again, since its timing inputs name the driver's files, and gave the stored figures: every set timed as before, run 7 reseeded to 17 again, every figure at its floor (`tolerance.tsv` differs in run times only) |
| baseline | kept |
| finish | 2,737 s on 15 threads, reroutes included |
| judge | 2,699 s on 8 cores |

## Finishing run

Round 1 drew no router marker this time; the Min Width marker of the run at 2da2aa6 came from a trimmed Metal2
rectangle 0.115 um wide, which the planner now refuses. Round 1 still failed on timing, as before:

    lihir: round 1 failed: timing: setup_wns 0.1125 -> 0.0724
    lihir: 3 paths of round 1 lost more than their budget, 1692 edits on and beside them are taken back

Rounds 2 and 3 and the closing pass then held setup at +112.7 ps and hold at +87.9 ps. The kit's deck found no
marker at all, where the run at 2da2aa6 found 100 V1.c markers and spent 442 s on their revert and clip recheck: the
planner's cuts now keep the smaller enclosure in every direction, so no cut sits 7 nm from a pin's notch.

| Item | Seconds | Budget |
|---|---|---|
| load and analysis | 138 | 120 |
| critical area before and after | 143 | 180 |
| planning (3 rounds, their take-backs and the closing pass) | 771 | 240 |
| checks, extraction and timing | 1,272 | 720 |
| kit deck | 346 | 300 |
| clip recheck | 0 | 60 |
| margin | 67 | 120 |
| total, reroutes included | 2,737 | 1,800 |

## Judge

| Bar | Start | Baseline | 1b54ea9 | 4de96ec | Result |
|---|---|---|---|---|---|
| Antenna, signoff's check_antennas | 0 | 0 | 0 | 0 | met |
| Antenna, the kit's strict deck | 0 | 10 | 0 | 0 | met |
| Density, signoff's drc with the kit's density rules | 12 rules | 10 rules | 0 | 0 | met |
| Density, the LEF's 200 um windows (of 700) | 687 | 458 | 286 | 251 | missed |
| Single-cut signal vias, at most 30,154 | 224,820 | 60,308 | 35,698 | 35,617 | missed |
| Setup WNS slow, fill bounded, at least +109.5 ps | +112.5 ps | +37.3 ps | +112.7 ps | +112.7 ps | met |
| Hold WNS fast, at least +86.3 ps | +89.3 ps | +89.8 ps | +87.9 ps | +87.9 ps | met |
| Setup and hold TNS | 0 | 0 | 0 | 0 | met |
| No new DRC marker, signoff's drc without density | 0 | 0 | 4 V1.c | 0 | met |
| Short CA on each metal no higher than the baseline's | | | lower or equal | lower or equal | met |
| Placement, routing, LVS, equiv, frozen, clock wiring | | | pass | pass | met |
| Run time, reroute included | | | 2,561 s alone | 2,737 s shared | missed |

The full table is runs/pktparse/judge_4de96ec.md; the judge of commit 1b54ea9 is runs/pktparse/judge_1b54ea9.md. Of the
single cuts left, 27,525 sites have no legal variant (19,955 of them Via1), 5,406 are refused by the Metal1 short-CA
budget, 4,112 were taken back by a round and 1,480 are refused by timing. 226 LEF windows are reported with no room
for fill. The router was sent the same 3 nets, so the run set's tolerance sits at its floors again.
