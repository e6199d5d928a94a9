# Baseline of pktbuf

`make pktbuf-baseline`, a step of `make pktbuf-chain` in a clean clone of commit 2af6438, ran the owner via script and
then OpenROAD's stock `density_fill` on the start of the mended RTL (runs/pktbuf/start.md), and judged the result as
the start was judged, before lihir ran on that start. The owner script needed two revert passes, after which the
router's checker found no marker, and signoff's drc shows no rule beyond the global density minimums that the start
fails too.

| Figure | Start | Baseline |
|---|---|---|
| Single-cut signal vias | 213,675 | 58,381 (Via1 46,794, Via2 9,287, Via3 1,575, Via4 725) |
| Setup WNS / TNS, slow (signoff) | +0.1266 / 0 ns | +0.1266 / 0 ns |
| Hold WNS / TNS, fast (signoff) | +0.0510 / 0 ns | +0.0510 / 0 ns |
| Antenna, signoff / strict kit deck | 0 / 82 | 0 / 92 |
| Kit deck, density rules failing | 8 | 8 |
| Density windows out (kit and LEF windows) | 1,039 | 938 |

The via bar on this start is therefore at most 29,190 single-cut signal vias. Run times: owner script 622 s, signoff
811 s for the start and 816 s for the baseline, strict antenna deck 375 s and 486 s.

## Baseline on the start before the scheduler repair

`make pktbuf-baseline` ran the owner via script and then OpenROAD's stock `density_fill` on the 7.3 ns start, and
judged the result as the start was judged, before lihir ran on that start. The owner script needed two revert
passes, after which the router's checker found no marker, and signoff's drc shows no rule beyond the global density
minimums that the start fails too (the kit's V1.c enclosure rule, broken 312 times by the first script, holds).

| Figure | Start | Baseline |
|---|---|---|
| Single-cut signal vias | 213,246 | 57,550 (Via1 47,021, Via2 8,752, Via3 1,339, Via4 438) |
| Setup WNS / TNS, slow (signoff) | +0.1922 / 0 ns | +0.1922 / 0 ns |
| Hold WNS / TNS, fast (signoff) | +0.0204 / 0 ns | +0.0203 / 0 ns |
| Antenna, signoff's check / strict kit deck | 0 / 58 | 0 / 58 |
| Kit deck, density rules failing | 8 | 6 |
| Kit deck, other rules failing | 0 | 0 |
| Density windows out | 1,037 | 594 |

The single-cut bar of the finishing run is therefore at most 28,775. Signoff's timing barely moves because its
extraction does not see fill. Run times: owner script 788 s, fill 10 s, signoff 947 s, strict antenna deck 529 s,
density windows 401 s.

Short critical area (um2, `lihir-engine ca` on the start's and the baseline's DEF, as the finishing run's set-up
measures them for the via planner's budget; the engine was not tuned between the two):

| | Metal1 | Metal2 | Metal3 | Metal4 | Metal5 | TopMetal1 | TopMetal2 |
|---|---|---|---|---|---|---|---|
| Start | 24,663.8 | 20,514.5 | 55,118.6 | 6,495.1 | 68,828.4 | 1,401.2 | 8,003.8 |
| Baseline | 25,272.8 | 24,133.1 | 57,788.2 | 6,905.6 | 69,117.4 | 1,401.2 | 8,003.8 |

## Baseline on the 8.9 ns start

`make pktbuf-baseline` runs the owner via script and then OpenROAD's stock `density_fill` on the start, and judges
the result as the start was judged. The owner script swapped in 631 s and needed three revert passes, after which the
router's checker found no marker.

| Figure | Start | Baseline |
|---|---|---|
| Single-cut signal vias | 211,757 | 69,557 |
| Setup WNS / TNS, slow (signoff) | -0.1501 / -2.0316 ns | -0.1497 / -2.0242 ns |
| Hold WNS / TNS, fast (signoff) | +0.0370 / 0 ns | +0.0370 / 0 ns |
| Antenna, signoff's check | 0 nets | 1 net (net14287 on Metal4, ratio 201.13 against 200) |
| Antenna, strict kit deck | 78 | 78 |
| Kit deck, density rules failing | 8 | 6 |
| Kit deck, other rules | none | V1.c 312 |
| Density windows out | 1,042 | 585 |

The single-cut bar of the finishing run is therefore at most 34,778. Signoff's timing barely moves because its
extraction does not see fill. The owner script's swaps break the kit's Via1 enclosure rule V1.c in 312 places and
push one net over its antenna ratio; we keep the script as it is.

Run times: owner script 631 s, fill 11 s, signoff 1,166 s, strict antenna deck 540 s, density windows 418 s.
