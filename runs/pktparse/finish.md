# Finishing run on pktparse

## Run alone with the timing sites forbidden, commit 1bbe90d

`make pktparse-finish` ran in the clone that had made pktparse's baseline and tolerance, brought to commit 1bbe90d,
with nothing else on the machine, after its engine had been rebuilt; start and baseline were kept by their stamps.
Its engine and driver forbid every variant at a site whose swap a round took back for timing (commit a84964d). Then
`make pktparse-judge JUDGE_CORES=8` judged it (2,742 s, beside CI run 17), and the run of a6530a4's judge is kept as
runs/pktparse/judge_a6530a4.md.

| Round | Setup WNS slow | Hold WNS fast | Edits | Single cuts after | Density windows low |
|---|---|---|---|---|---|
| start | 0.1125 | 0.0893 | | 224,820 | |
| 1 | 0.0726 | 0.0879 | 191,582 | 36,212 | 144 |
| 2 | 0.1127 | 0.0885 | 2,844 | 34,289 | 161 |
| 3 | 0.1127 | 0.0885 | 411 | 34,142 | 162 |
| closing | 0.1127 | 0.0880 | 11 taken back | 34,142 (the judge's count) | 180 |

The rounds went as in the run of a6530a4. Round 1 took back 138 edits for three lost paths, and each later round
took back 11 edits (16 before) for the hold path to `cfg_rdata[8]`, which lost 0.8 ps against a budget of 0, whose
output delay's reference register the constraints choose afresh on every layout (README, known issue 23). The
finished layout differs from a6530a4's in 3 unused via definitions and one fill window's shapes on Metal4, and the
judge gave the same figures on every bar: 34,142 single cuts against 30,154 and 179 LEF windows low, every other bar
met (runs/pktparse/judge.md). Forbidding the sites gained nothing on pktparse, where the rounds took back 6 via
swaps or fewer.

| Item | Seconds alone | Budget |
|---|---|---|
| load and analysis (start timing 153) | 165 | 120 |
| critical area before and after | 73 | 180 |
| planning (round 1's plan 338, round 2's 240, round 3's 124, take-backs 40) | 741 | 240 |
| checks, extraction and timing (three rounds and the closing pass, 197 to 229 each) | 873 | 720 |
| kit deck | 235 | 300 |
| clip recheck | 0 | 60 |
| margin | 64 | 120 |
| total, reroutes included | 2,151 | 1,800 |

The one scratch reroute, in round 2 (3 nets), took about 83 s by the dates of its script and output, so the run took
about 2,068 s with the reroute excluded, 268 s over the 30 minutes. Planning is 3.1 times its item, and the four
timing sessions that a round which takes back edits needs (rounds 1 to 3 and the closing pass) exceed theirs: the
closing pass ran only to take back the 11 edits of the `cfg_rdata[8]` path, which the next layout then loses again.

## Run with the traced causes, commit a6530a4

`make pktparse-judge JUDGE_CORES=8` (which makes the finishing run first) ran in the clone that had made pktparse's
baseline and tolerance, brought to commit a6530a4, with the start and baseline kept by their stamps. In that commit a
lost path's take-backs follow only the stages that cost it slack, and a hold path lists its launch clock and data
path as early stages (doc/spec.rst, Path budgets). The machine was shared with the full pktbuf's run and judge, a
trial of the dropped block's start and a run of the kit's extra rules, at a load average of 10 to 34 on 15 cores.

| Round | Setup WNS slow | Hold WNS fast | Edits | Single cuts after | Density windows low |
|---|---|---|---|---|---|
| start | 0.1125 | 0.0893 | | 224,820 | |
| 1 | 0.0726 | 0.0879 | 191,582 | 36,212 | 144 |
| 2 | 0.1127 | 0.0885 | 2,850 | 34,284 | 161 |
| 3 | 0.1127 | 0.0885 | 418 | 34,137 | 162 |
| closing | 0.1127 | 0.0880 | 16 taken back | 34,142 (the judge's count) | 180 |

The take-backs for lost paths, against the run of commit 4de96ec:

| Round | 4de96ec | a6530a4 |
|---|---|---|
| 1 | 1,692 edits, 1,454 of them via swaps beside the clock tree of the hold path to `cfg_rdata[8]` | 138 edits, 6 via swaps |
| 2 | 1,344 (1,249 via swaps) | 16 (5 via swaps) |
| 3 | 1,294 (1,206 via swaps) | 16 (5 via swaps) |

Round 1 still fails on timing (setup WNS +112.5 to +72.6 ps), and its take-backs are now fill beside the grown
nets of the three lost paths:

    lihir: round 1 failed: timing: setup_wns 0.1125 -> 0.0726
    lihir: 3 paths of round 1 lost more than their budget, 138 edits on and beside them are taken back

The hold path to `cfg_rdata[8]` loses 0.8 ps in rounds 2 and 3 and 1.3 ps in the finished layout, against a budget of
0. Its output delay is given at the register nearest the mean clock arrival, which the block's constraints choose
afresh on every layout: `window[830]` under `clknet_leaf_120_clk` at the start, a register under `clknet_leaf_804_clk`
after the edits. No stage that the two paths share explains the loss, so it goes to the nets at the endpoint: the
swaps on `net212` and `cfg_rdata[8]` and the fill beside the capture leaf, 16 edits a round. The judge's tolerance
holds it (hold +88.0 ps against at least +86.3).

The judge (runs/pktparse/judge_a6530a4.md) met every bar but two: the single cuts, 34,142 against 30,154 (35,617 at
4de96ec), and the LEF windows, 179 of 700 low (251). The closing pass took back 16 edits where it took back 1,294,
which is where both gains come from. Of the single cuts left, 27,507 sites have no legal variant (19,945 of them
Via1), 5,194 are refused by the Metal1 short-CA budget, 1,436 by timing and 16 were taken back. 216 LEF windows are
reported with no room for fill.

| Item | Seconds | Budget |
|---|---|---|
| load and analysis | 205 | 120 |
| critical area before and after | 112 | 180 |
| planning | 1,025 | 240 |
| checks, extraction and timing | 1,565 | 720 |
| kit deck | 430 | 300 |
| margin | 74 | 120 |
| total, reroutes included | 3,410 | 1,800 |

The run times are those of a machine loaded about twice over and are not comparable with the run alone below.

## Run of commit 1b54ea9, alone

`make pktparse-finish` ran in a clean clone of commit 2da2aa6, on the adopted 6.2 ns start, after its baseline and
tolerance had been recorded. The engine and driver are those of commit 1b54ea9, and nothing in them was changed for
this block. Nothing else of ours ran on the machine during the run, so it is the first finishing run of a full-size
block measured alone: 2,561 s on 15 threads with a peak of 7.5 GB (42 min 50 s for the make target, the engine's
build included).

| Round | Setup WNS slow | Hold WNS fast | Edits | Single cuts after | Density windows low |
|---|---|---|---|---|---|
| start | 0.1125 | 0.0893 | | 224,820 | |
| 1 | 0.0724 | 0.0879 | 191,601 | 36,227 | 145 |
| 2 | 0.1127 | 0.0879 | 4,310 | 34,483 | 168 |
| 3 | 0.1127 | 0.0879 | 1,952 | 34,387 | 170 |
| closing | 0.1127 | 0.0879 | 1,295 taken back | | 253 |
| final, after the deck revert | 0.1127 | 0.0879 | 131 taken back | | 287 |

Times are in ns, timed with the fill extracted. As on the full pktbuf, round 1 failed on a marker of the router's
checker on Metal2 and lost setup (40 ps here), and its edits on and beside the three paths over their budgets were
taken back:

    lihir: round 1 failed: router's checker: Min Width on Metal2 at 407.3050 651.3250; timing: setup_wns 0.1125 -> 0.0724

Rounds 2 and 3 then kept setup at the start's figure and hold 1.4 ps under it, inside the block's 3 ps tolerance. The
start breaks no antenna rule, but the layout of round 2's plan, with the via swaps of round 1 that stayed, put three
nets just over the LEF model's ratio of 200 (`in_data[63]` at 200.23, `in_data[7]` at 200.51, and
`u_hash.key_window[26]` at 200.57), since a second cut's pads add metal. Round 2 repaired them with two diodes and one
jump, the only nets that the run sent to the router. The kit's deck then found 100 markers of V1.c (Metal1 enclosure
of Via1), 96 in the top cell and 4 inside the DEF-defined via `Via1_DEF_99b6b4f2` that the via planner had chosen, and
the revert pass took back the 131 edits under them, after which the clip recheck found no new marker. The via
planner's own enclosure check lets that variant through on this block, while the kit's deck flagged no edit of the
full pktbuf's run of commit 9c9ab7f.

| Item | Seconds | Budget |
|---|---|---|
| load and analysis | 105 | 120 |
| critical area before and after | 135 | 180 |
| planning (3 rounds and their take-backs) | 680 | 240 |
| checks, extraction and timing (3 rounds and the closing pass) | 870 | 720 |
| kit deck | 268 | 300 |
| clip recheck | 225 | 60 |
| margin, the deck's revert pass | 279 | 120 |
| total, with the reroutes of the three antenna nets | 2,561 | 1,800 |

The run misses the 30-minute budget by 761 s alone. Planning (680 s against 240) and the deck's revert and recheck
(504 s against 180) hold most of it, and the round checks and timing take 150 s over their item. The reroutes ran
inside the round checks and were not timed apart, so the figure includes them.

The change list holds 2 diodes, 1 jump, 189,125 via swaps and 1,256 fill records. The unfixed report lists 27,564
vias with no legal variant, 5,338 refused by the Metal1 short-CA budget, 1,485 by the timing margin and 4,014
taken back, and 223 windows with no room for fill.

`make pktparse-judge` then met both antenna bars, signoff's density rules, the timing bars (+0.2 ps of setup,
-1.4 ps of hold against the 3 ps tolerance of the three rerouted nets) and short CA on all seven metals, and missed
the via bar (35,698 against 30,154), the LEF windows (286 low) and the "no new DRC" bar: signoff's drc found 4 V1.c
markers, the ones that the run's deck had placed inside `Via1_DEF_99b6b4f2`, which the revert pass did not trace to
the swaps that use that via (runs/pktparse/judge_1b54ea9.md).
