# Finishing run on pktbuf

## Run alone, commit 9530b97

`make pktbuf-finish` ran in the checkout at commit 9530b97 with nothing else on the machine (15 cores, load average
below 5 from the run itself), after the engine was rebuilt for commit 140b20a, which looks up a site's forbid once per
site and changes no plan. Start and baseline were those of the run of cfb2c75. The run gave that run's layout byte
for byte (`final.def`, `changes.txt`, `unfixed.tsv` and `rerouted_nets.txt` have the same sha256), so the judge of
cfb2c75 (runs/pktbuf/judge_ce7f093.md) stands for it, and the rounds went as there: round 1 failed on timing (+192.2 to
+156.8 ps) and took back 363 edits, round 2 was the checkpoint at +192.7 ps setup and +20.1 ps hold, and round 3 had
nothing to take back.

| Item | Seconds alone | Seconds at cfb2c75, shared | Budget |
|---|---|---|---|
| load and analysis | 86 | 143 | 120 |
| critical area before and after | 70 | 79 | 180 |
| planning (round 1's plan 439, round 2's take-back 13 and plan 227) | 679 | 811 | 240 |
| checks, extraction and timing | 423 | 613 | 720 |
| kit deck | 300 | 350 | 300 |
| clip recheck | 0 | 0 | 60 |
| margin | 38 | 57 | 120 |
| total, reroutes included | 1,595 | 2,051 | 1,800 |

The two scratch reroutes, inside checks, extraction and timing, took about 88 s (round 1, 6 nets) and 83 s (round 2,
3 nets) by the dates of their script and output files, so the run took about 1,424 s with the reroutes excluded,
under the 30 minutes. Planning still takes 2.8 times its budget of 240 s, and the other items fit theirs.

## Run with the timing sites forbidden, commit cfb2c75

`make pktbuf-judge` ran again in the checkout at commit cfb2c75, whose engine and driver are those of commit a84964d:
a swap that a round took back for timing forbids every variant at its site. Start and baseline were kept by their
stamps. The finishing run took 2,051 s on 15 threads, beside CI run 16 and two start trials of the dropped block (load
average 9 to 16), and the judge 4,338 s on 4 cores.

| Round | Setup WNS slow | Hold WNS fast | Edits | Single cuts after | Density windows low |
|---|---|---|---|---|---|
| 1 | +156.8 ps | +18.7 ps | 184,189 | 32,759 | 164 |
| 2 | +192.7 ps | +20.1 ps | 3,540 | 30,429 | 182 |

Round 1 went as in the run of a6530a4 and took back the same 34 swaps and 329 fill shapes. In round 2 the eight sites
of `net13565` stayed single, the hold path to `gen_egress[1].u_queue/A_ADDR[5]` came back to +24.9 ps (0.5 ps below
the start, inside its budget of 2.0 ps), no path lost more than its budget, and round 3 had nothing to take back:

    lihir: round 2 is a checkpoint, setup slow 0.1927 ns (TNS 0.0000), hold fast 0.0201 ns (TNS 0.0000)
    lihir: round 3 has nothing to take back

The judge (runs/pktbuf/judge_ce7f093.md) met every bar but the via bar, 30,429 against 28,775, and the LEF windows, 183 low.
The run of a6530a4 kept 85 fewer single cuts, which its third round had added after taking back the sites that this
run forbids. Of the single cuts, 23,036 sites have no legal variant, 6,081 are refused by the Metal1 short-CA budget,
1,312 by timing and 34 were taken back.

| Item | Seconds | Budget |
|---|---|---|
| load and analysis | 143 | 120 |
| critical area before and after | 79 | 180 |
| planning | 811 | 240 |
| checks, extraction and timing | 613 | 720 |
| kit deck | 350 | 300 |
| margin | 57 | 120 |
| total, reroutes included | 2,051 | 1,800 |

## Run with the traced causes, commit a6530a4

`make pktbuf-judge` (which makes the finishing run first) ran in the checkout at commit a6530a4, on the same start
and baseline, kept by their stamps. In that commit a lost path's take-backs follow only the stages that cost it
slack, and a hold path lists its launch clock and data path as early stages (doc/spec.rst, Path budgets); the
planner's refusal of two pads meeting in a thin patch (commit a9e629c) runs at full size for the first time. The
finishing run took 3,547 s on 15 threads and the judge 4,129 s, beside pktparse's run and judge, a trial of the
dropped block's start and a run of the kit's extra rules, at a load average of 10 to 34.

| Round | Setup WNS slow | Hold WNS fast | Edits | Single cuts after | Density windows low |
|---|---|---|---|---|---|
| 1 | +156.8 ps | +18.7 ps | 184,189 | 32,759 | 164 |
| 2 | +192.7 ps | +19.5 ps | 3,581 | 30,398 | 182 |
| 3 | +192.7 ps | +19.4 ps | 558 | 30,317 | 183 |
| closing pass | +192.7 ps | +20.2 ps | 27 taken back | 30,344 (the judge's count) | 184 |

Round 1 drew no marker of the router's checker this time, and failed on timing alone (setup WNS +192.2 to +156.8 ps,
10 paths over their budgets). The take-backs for lost paths, against the run of commit f893698:

| Round | f893698 | a6530a4 |
|---|---|---|
| 1 | 1,167 via swaps beside the clock trees of two hold paths, and fill | 34 via swaps and 329 fill shapes |
| 2 | 1,023 via swaps beside the same clock trees, and fill | 27 via swaps |
| 3 | 983 via swaps beside the same clock trees | 27 via swaps |

Both hold paths end at SRAM pins. At `gen_egress[1].u_queue/A_ADDR[5]` the capture clock's stages kept their delays
and the data path's lost only 1 ps: the rest of the 5.5 ps went to the memory's hold time, which rises with the
sharper transition of `net13565` after its eight swaps. That loss is now laid to the endpoint's net, and its swaps
are taken back. The planner then made other variants at the same eight sites in rounds 2 and 3, and the path lost
5.3 and 5.1 ps again, so commit a84964d forbids every variant at a site whose swap was taken back for timing. No
full-size run has been made with that commit. At `gen_bank[4].u_payload/A_DIN[29]` (1.7 ps against a budget of 0)
the take-backs are the swaps on the data path's own nets and the fill beside the capture clock, which grew after the
fill only.

The judge (runs/pktbuf/judge_a6530a4.md) met both antenna bars, signoff's density rules, timing (setup +192.7 ps, hold
+20.2 ps), short CA on all seven metals, no new DRC marker and every invariant, and missed the via bar (30,344 against
28,775, 30,918 at f893698) and the LEF windows (184 low, 179 at f893698). Of the single cuts, 23,134 sites have no
legal variant, 5,865 are refused by the Metal1 short-CA budget, 1,318 by timing and 84 were taken back by a round.

| Item | Seconds | Budget |
|---|---|---|
| load and analysis | 204 | 120 |
| critical area before and after | 98 | 180 |
| planning | 1,425 | 240 |
| checks, extraction and timing | 1,192 | 720 |
| kit deck | 537 | 300 |
| margin | 91 | 120 |
| total, reroutes included | 3,547 | 1,800 |

## Run with the sliver refusal, commit f893698

`make pktbuf-judge JUDGE_CORES=8` (which makes the finishing run first) ran in the checkout at commit f893698, on the
same start and baseline, kept by their stamps. Its via planner asks the smaller enclosure in every direction and
refuses defined vias with a rectangle narrower than the layer's width, which removed the 20 nm Metal2 sliver of
`Via1_DEF_e53f20cf` that the router's checker had flagged in round 1 of the run of 9c9ab7f. The finishing run took
2,990 s on 15 threads and the judge 3,491 s on 8 cores, beside pktparse's chain, the dropped block's start trials
and CI run 13, at a load average of 11 to 42.

| Round | Setup WNS slow | Hold WNS fast | Edits | Single cuts after | Density windows low |
|---|---|---|---|---|---|
| 1 | +156.8 ps | +18.7 ps | 184,159 | 32,813 | 164 |
| 2 | +192.3 ps | +19.8 ps | 5,459 | 29,985 | 181 |
| 3 | +192.3 ps | +19.8 ps | 1,725 | 29,935 | 178 |
| closing pass | +192.3 ps | +19.8 ps | -983 | | 179 |

Round 1 still failed, on timing (setup WNS +192.2 to +156.8 ps, 10 paths over their budgets) and on one NS Metal
marker of the router's checker at 852.405 224.780, where `Via1_DEF_31fe5da2` of net `_11947_` drew a new Metal2 pad
that met the old pad in a patch of 0.175 by 0.065 um. A checker tile that loads the via without the wire under it
sees the two pads alone. Commit a9e629c refuses such a via (`vias_thin_overlap`); no full-size run has been made
with it. The kit's deck flagged no edit (5,120 markers, all inside library or SRAM cells).

The judge (runs/pktbuf/judge_f893698.md) met both antenna bars, signoff's density rules, timing (setup +192.3 ps, hold
+19.8 ps, tolerance at its floors from the six rerouted nets), short CA on all seven metals and every invariant, and
missed the via bar (30,918 against 28,775) and the LEF windows (179 low against 191 at 9c9ab7f). Of the single cuts,
23,049 sites have no legal variant, 5,541 are refused by the Metal1 short-CA budget, 3,369 were taken back by a
round and 1,345 are refused by timing.

| Item | Seconds | Budget |
|---|---|---|
| load and analysis | 160 | 120 |
| critical area before and after | 128 | 180 |
| planning | 1,133 | 240 |
| checks, extraction and timing | 1,150 | 720 |
| kit deck | 358 | 300 |
| margin | 61 | 120 |
| total, reroutes included | 2,990 | 1,800 |

## Run with the charge return, commit 9c9ab7f

`make pktbuf-finish` ran on the start rebuilt byte for byte on a new machine (`6_final.odb` sha256
`5cd010937a37f940...`) and a baseline made again by `make pktbuf-baseline` (58 strict-deck markers and setup WNS
+0.1922 ns, as at the release). The engine and driver are those of commit 8132266, whose `lihir::keep_charges` (from
commit c1c4fd7) returns the path-budget charge of a net whose every antenna edit the router's checker refused. The run took 3,041 s on 15 threads, with a peak of 7.2 GB, while two pktparse trials and the dropped
block's start kept the load average between 15 and 27 on the 15 cores.

| Round | Setup WNS slow | Hold WNS fast | Edits | Single cuts after | Density windows low |
|---|---|---|---|---|---|
| start | 0.1922 | 0.0204 | | 213,253 | |
| 1 | 0.1568 | 0.0187 | 184,221 | 32,780 | 161 |
| 2 | 0.1927 | 0.0198 | 5,505 | 29,911 | 182 |
| 3 | 0.1927 | 0.0198 | 1,735 | 29,861 | 180 |
| closing | 0.1927 | 0.0198 | 993 taken back | 30,848 (the judge's count) | 191 |

Round 1 went as in the run of b8c1552: the router's checker left markers on net13142's diode branch in the
scratch reroute, and that diode alone was taken back. The charge of that net was then returned:

    lihir: the reroute of round 1 left markers on net13142: 1 of its antenna edits are taken back, and those of 5 nets are kept

Round 1 then failed on three markers of the router's checker in the round's own check, at Metal2 (852.58, 224.83),
and lost 35 ps of setup WNS, so its edits on and beside the ten paths over budget were taken back. Round 2 placed a
diode on net13142 (`lihir_antenna_2_0` at `gen_bank[2].u_payload/A_ADDR[4]`) and one on net13481, whose jump round
1 had lost, and every later round kept them. The change list holds 5 diodes, 2 jumps, 185,768 via swaps and 2,139
fill records, so each of the six antenna nets has its repair, against five in the run of b8c1552. The unfixed report
still lists net13142's diode and net13481's jump as "taken back after round 1, no legal replacement kept", because it
does not see a repair that a later round made (README, known issues).

| Figure | Run of b8c1552 | This run |
|---|---|---|
| Setup WNS slow, final | +192.3 ps | +192.7 ps |
| Hold WNS fast, final | +19.8 ps | +19.8 ps |
| Antenna nets repaired, of six | 5 | 6 |
| LEF windows low, the engine's count | 181 | 191 |
| Run time | 4,284 s, load 25 to 45 | 3,041 s, load 15 to 27 |

| Item | Seconds | Budget |
|---|---|---|
| load and analysis | 151 | 120 |
| critical area before and after | 136 | 180 |
| planning (3 rounds and their take-backs) | 1,049 | 240 |
| checks, extraction and timing (3 rounds and the closing pass) | 1,215 | 720 |
| kit deck | 433 | 300 |
| margin | 57 | 120 |

`make pktbuf-judge` then found 0 markers of the kit's strict antenna deck (58 at the start), 30,848 single cuts
against the bar of 28,775 and 191 of the LEF's windows low, and held setup and hold within the 3 ps tolerance of
the six rerouted nets (runs/pktbuf/judge_9c9ab7f.md). No run alone was made.

## Run with the path budgets, commit b8c1552

`make pktbuf-finish` ran on the adopted start with the engine and driver of commit b8c1552: the block's tolerance
from ten sets of 0.1% of its nets (3 ps of WNS, 30 ps of TNS), a reserve of max(W, 0) plus that tolerance on every
path, one budget per path that antenna edits, coupling swaps and fill share, the trace of every path that lost more
than its budget, and a router marker that takes back only the edits of its own nets. The baseline was made again by
`make pktbuf-baseline` in the same build folder and gave the release's figures. The run took 4,284 s on 15 threads
with a peak of 7.1 GB, while three other flows and their tests kept the load average between 25 and 45 on the 15
cores, so its stage times are not those of a run alone.

| Round | Setup WNS slow | Setup TNS slow | Hold WNS fast | Edits | Single cuts after | Density windows low |
|---|---|---|---|---|---|---|
| start | 0.1922 | 0 | 0.0204 | | 213,253 | |
| 1 | 0.1568 | 0 | 0.0187 | 184,221 | 32,780 | 161 |
| 2 | 0.1923 | 0 | 0.0198 | 5,553 | 29,866 | 181 |
| 3 | 0.1923 | 0 | 0.0198 | 1,744 | 29,812 | 179 |
| closing | 0.1923 | 0 | 0.0198 | 990 taken back | 30,802 (the judge's count) | 181 |

Times are in ns, timed with the fill extracted. Round 1 again lost 35 ps of setup WNS on the scheduler's deficit
path, and three markers of the router's checker at one diode branch of net13142 took back that net's diode alone,
so the other five antenna nets kept their repairs. Ten paths had lost more than their budget:

```
lihir: 10 paths of round 1 lost more than their budget, 1345 edits on and beside them are taken back
lihir: 2 paths of round 2 lost more than their budget, 1039 edits on and beside them are taken back
lihir: 2 paths of round 3 lost more than their budget, 990 edits on and beside them are taken back
```

Round 2 took the 1,345 edits back, planned the rest again with wider keepouts on those paths' nets, and came out
0.1 ps above the start in setup and 0.6 ps under it in hold, inside the 3 ps tolerance. Round 3 and the closing
pass kept that timing while they took back the fill beside two hold paths into SRAM data pins, each of
which had lost 0.6 ps against a budget of none (`gen_bank[4].u_payload/A_DIN[29]` in round 2), and the hold WNS
stayed at 0.0198 ns. The run sent six nets to the
router (`rerouted_nets.txt`), the same six antenna nets as the release, and its change list holds 4 diodes, 2 jumps,
182,456 via swaps and 2,145 fill records. The closing pass took back 990 edits, via swaps among them, and `run.txt` gives no
single-cut count after it, so the final count is the judge's (`final_vias.tsv`).

| Figure | Release run (3341d78) | This run (b8c1552) |
|---|---|---|
| Setup WNS slow, final | +160.3 ps | +192.3 ps |
| Hold WNS fast, final | +18.7 ps | +19.8 ps |
| Single cuts left (bar 28,775) | 29,693 | 30,802 |
| LEF windows low, the engine's count | 156 | 181 |
| Antenna repairs kept | 6 diodes | 4 diodes, 2 jumps |
| Run time | 2,080 s on 4 threads, load 8 to 10 | 4,284 s on 15 threads, load 25 to 45 |

The stage table of this run against the budget, on the loaded machine:

| Item | Seconds | Budget |
|---|---|---|
| load and analysis | 244 | 120 |
| critical area before and after | 138 | 180 |
| planning (3 rounds and their take-backs) | 1,531 | 240 |
| checks, extraction and timing (3 rounds and the closing pass) | 1,679 | 720 |
| kit deck | 636 | 300 |
| margin | 57 | 120 |

The run time is missed by far here, and no run alone was made (README, known issues). Round 1's plan took 851 s
against the 835 s that the via planner alone took on 4 threads on the archived inputs at a similar load
(runs/pktbuf/runtime.md), so more threads bought little while the machine was full.

## Release run, commit 3341d78

The release run is `make pktbuf-chain` from a clean clone of commit 3341d78 with an empty build folder. Its start
came out byte for byte the adopted one (`6_final.odb` sha256 `5cd010937a37f940...`) and its five reroutes gave the
stored tolerance again, so `runs/pktbuf/tolerance.tsv` stayed as committed. The baseline target was started by hand
in the same clone beside the tolerance's second wave, with the chain held until it ended, and the chain then found
every baseline step done. Its finishing run took 2,080 s with a peak of 6.8 GB on 4 threads, while the judge of
another clone ran on the same machine (load average 8 to 10). Figures are from `build/pktbuf/finish/run.txt`, and the
judge's figures were in runs/pktbuf/judge.md at that commit.

| Round | Setup WNS slow | Setup TNS slow | Hold WNS fast | Edits | Failing | Single cuts after | Density windows low |
|---|---|---|---|---|---|---|---|
| start | 0.1922 | 0 | 0.0204 | | | 213,246 | |
| 1 | 0.1601 | 0 | 0.0187 | 185,794 | 4 | 31,221 | 157 |
| 2 | 0.1603 | 0 | 0.0187 | 2,229 | 0 | 29,693 | 156 |

Times are in ns, timed with the fill extracted. As in the run below, round 1 failed on six markers of the router's
checker at two via swaps on Metal2, and its scratch reroute lost all six antenna repairs to one diode branch. Round 2
planned six diodes at the SRAM pins, passed every check and was kept. No jump was kept, so the change list carries no
wiring record.

Against the run below, two changes of the planners count. The path list's reserve holds back the tolerance only up
to the policy's margin, 0.05 ns of setup, instead of all 241 ps of it. Fill charges on pairs of layers with a top
metal come from their own OpenRCX measurement (density notes).

| Figure | Run below (02c4b12) | Release run (3341d78) |
|---|---|---|
| Round 1 swaps refused by the setup margin | 1,902 | 249 |
| Round 1 fill candidates refused by a budget | 1,061,636 | 827,092 |
| of them TopMetal1, TopMetal2 | 64,952, 50,805 | 82,673, 92,886 |
| Single cuts left | 31,092 | 29,693 |
| LEF windows low, Metal2 to Metal4 | 115 | 50 |
| LEF windows low, Metal5 | 34 | 31 |
| LEF windows low, TopMetal1 and TopMetal2 | 65 | 75 |
| Setup WNS slow, final | +165.4 ps | +160.3 ps |

Of the 29,693 single cuts left, 23,723 sites have no legal variant (Via1 16,669, Via2 6,255, Via3 472, Via4 327),
5,733 Via1 sites were refused by the Metal1 short-CA budget and 237 by the setup margin.

`scripts/window_causes.py` sorted the 156 LEF windows left low: 126 held free by keepouts, 28 by congested routing
and 2 beside clocks, none over an SRAM. On the top metals the fill planner's budget is what refuses them, as in the
run below. A net on a path under the reserve has no budget, so any charge on it refuses a candidate, and the measured
fade of TopMetal2 fill beside a Metal5 wire reaches 3.2 um where the single figure charged only fill over the wire.

| Stage item | Seconds | Budget |
|---|---|---|
| Load and analysis | 137 | 120 |
| Critical area before and after | 88 | 180 |
| Planning (round 1's plan 781) | 991 | 240 |
| Checks, extraction and timing | 389 | 720 |
| Kit's DRC deck, split | 447 | 300 |
| Clip recheck | 0 | 60 |
| Margin | 28 | 120 |
| Total | 2,080 | 1,800 |

The run missed its budget of 30 minutes on a machine that it shared, and no run alone was made at this commit. The
run of 02c4b12 below took 1,346 s.

## Finishing run of commit 02c4b12

`make pktbuf-finish` ran lihir on the 7.3 ns start with the block's stored tolerance and the baseline's critical
area as the via planner's budget, in 1,346 s with a peak of 6.8 GB, with the engine and driver of commit 02c4b12
on 4 threads. Figures are from `build/pktbuf/finish/run.txt`, and the judge's figures were in runs/pktbuf/judge.md at
that commit.

| Round | Setup WNS slow | Setup TNS slow | Hold WNS fast | Edits | Failing | Single cuts after | Density windows low |
|---|---|---|---|---|---|---|---|
| start | 0.1922 | 0 | 0.0204 | | | 213,246 | |
| 1 | 0.1652 | 0 | 0.0191 | 184,346 | 4 | 32,647 | 214 |
| 2 | 0.1654 | 0 | 0.0191 | 2,312 | 0 | 31,092 | 214 |

Times are in ns, timed with the fill extracted. Round 1 failed on six markers of the router's checker (Metal2
spacing, notch and width at two via swaps), traced to four edits. Its scratch reroute also left one same-net
spacing on the branch to one of its diodes, so all six antenna repairs of the round (three jumps, three diodes)
were taken back. Round 2 planned six diodes at the SRAM pins instead, routed them as branches with no marker, passed
every check and was kept. The kit's strict antenna deck then shows none of the start's 58 markers.

The via planner spent the whole Metal1 short-CA budget in round 1 (600.5 um2, the baseline's 609.0 um2 above the
start less the sampler reserve). Of the 31,092 single cuts left, 16,601 Via1 and 6,233 Via2 sites have no legal
variant, 5,614 Via1 sites were refused by the Metal1 budget and 1,847 sites by the setup margin.

| Stage item | Seconds | Budget |
|---|---|---|
| Load and analysis | 83 | 120 |
| Critical area before and after | 40 | 180 |
| Planning (round 1's plan 535) | 714 | 240 |
| Checks, extraction and timing | 280 | 720 |
| Kit's DRC deck, split | 205 | 300 |
| Clip recheck | 0 | 60 |
| Margin | 24 | 120 |
| Total | 1,346 | 1,800 |

The LEF's 200 um windows that stay low, sorted by `scripts/window_causes.py` from the final DEF, the engine's density
map and keepouts, and the judge's KLayout count: 214 of 1,008 windows, 159 by keepouts, 51 by congested routing, 4
beside clocks, none over an SRAM. The start had 1,003 of its 1,008 LEF windows low and the baseline 580. The
engine's density map and KLayout's count agree on the windows. The baseline's stock fill brings every TopMetal1 and
TopMetal2 window to 30% or more, while 65 of the windows left low here are on those two layers, at 13 to 25%. In
them the planner chose 1 of 4,057 shifted-grid candidates on TopMetal1 in round 2 and reported no free room, while
the sort measures 6,800 to 18,000 um2 of room outside every keepout in each, more than its shortfall, so its
"keepout" is not the cause there. Round
1's fill planner refused 1,061,636 candidates by the per-path fill delay budget (169,739 ps charged over 13,693
budgeted nets). Run again on round 1's input with a count per layer, it refused 77 on Metal1, 98,140 on Metal2,
185,346 on Metal3, 473,735 on Metal4, 188,581 on Metal5, 64,952 on TopMetal1 and 50,805 on TopMetal2, with the same
total and charge.

## Finishing run on the 8.9 ns start

`make pktbuf-finish` ran lihir on the full block's frozen start with the block's stored tolerance and the baseline's
critical area as the via planner's budget, in 3,436 s with a peak of 6.6 GB. The engine was built from the commit
that added the optional macro-input diodes, which the block's policy keeps off. Figures are from `build/pktbuf/finish/run.txt`.

| Round | Setup WNS slow | Setup TNS slow | Hold WNS fast | Edits | Failing | Single cuts after | Density windows low |
|---|---|---|---|---|---|---|---|
| start | -0.1501 | -2.0316 | 0.0370 | | | 211,757 | |
| 1 | -0.1719 | -2.9621 | 0.0330 | 179,560 | 31 | 35,745 | 228 |
| 2 | -0.1719 | -2.9619 | 0.0330 | 1,296 | 16 | 34,994 | 228 |
| 3 | -0.1719 | -2.9619 | 0.0330 | 177 | 12 | 34,998 | 228 |
| closing | -0.1719 | -2.9619 | 0.0330 | -12 | 0 | | 229 |

Times are in ns, timed with the fill extracted. Every round failed on a few markers of the router's checker at via
swaps (Metal2 and Metal4 spacing) and on one net whose antenna ratio a swap raised; each was traced to its edits and
taken back, and the closing pass, which takes back the last round's twelve, passed every check and became the final
layout. The kit's deck found 16 markers on the final GDS, none touching an edit.

| Stage | Seconds |
|---|---|
| Start timing and checks | 119 |
| Planning, three rounds | 726 |
| Checks, extraction and timing, three rounds and the closing pass | 636 |
| Taking edits back | 64 |
| Kit's DRC deck | 1,677 |
| Outputs and final timing | 148 |

The kit's deck alone took 28 minutes, against 6 in the budget, and the whole run 57 minutes against 30: the budget
is missed. The deck's rules run mostly on one thread here.
