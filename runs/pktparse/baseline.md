# Baseline of pktparse

The baseline is what a block owner gets today from the same start: the stock antenna repair that the flow ran, the
owner via script (`baseline/owner_vias.tcl`), and OpenROAD's stock `density_fill` with the platform's `fill.json`.
`make pktparse-baseline` built it from the 6.2 ns start in a clean clone of commit 1b54ea9 and judged it as the
start was judged, before lihir ran on that start. The owner script settled in two revert passes: the router's
checker flagged one swap in the first, and none in the second.

| Figure | Start | Baseline |
|---|---|---|
| Single-cut signal vias | 224,820 | 60,308 (Via1 48,344, Via2 8,477, Via3 3,192, Via4 295) |
| Setup WNS / TNS, slow (signoff) | +0.1125 / 0 ns | +0.1126 / 0 ns |
| Hold WNS / TNS, fast (signoff) | +0.0893 / 0 ns | +0.0893 / 0 ns |
| Antenna, signoff / strict kit deck | 0 / 0 | 0 / 10 |
| Kit deck, density rules failing | 12 | 10 |
| The LEF's 200 um windows out (of 700) | 663 | 436 |

The via bar on this start is therefore at most 30,154 single-cut signal vias. The start has 32,093 placed cells at
65.8% of the core and no SRAM, and 46% of its single cuts are on Via1 (pktbuf's start: 213,246 single cuts, on a
die with 12 SRAMs). The baseline's fill and swaps leave 10 markers of the strict antenna deck (Ant.b, two on each of
Metal3, Metal4, Metal5, TopMetal1 and TopMetal2), which the start does not have; they were not traced to nets.
Signoff's drc still fails the global minimums of Activ, Metal1 to Metal5 and the 800 um windows of Metal2 to Metal5
on the baseline (M5.j at 25.0% against 35%), and fill reaches TopMetal1 and TopMetal2 everywhere.

Short critical area (um2, `lihir-engine ca` on the start's and the baseline's DEF with the block's policy, as the
finishing run's set-up measures them for the via planner's budget):

| | Metal1 | Metal2 | Metal3 | Metal4 | Metal5 | TopMetal1 | TopMetal2 |
|---|---|---|---|---|---|---|---|
| Start | 26,029.7 | 25,502.9 | 45,653.1 | 19,158.3 | 15,918.1 | 2,170.3 | 3,388.5 |
| Baseline | 26,511.9 | 29,410.1 | 48,511.9 | 19,767.1 | 16,048.9 | 2,170.3 | 3,388.5 |

The owner script adds 482 um2 of Metal1 short CA here, against 609 um2 on the full pktbuf, which is the budget that
the via planner may spend on Metal1. Run times on a machine shared with the full block's judge, a CI rehearsal and
the dropped block's start (load average 15 to 44): owner script 2,492 s, signoff 3,490 s on the start, the strict
deck 1,274 s on the start and 1,085 s on the baseline.
