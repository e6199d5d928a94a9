# Baseline of pktbuf_small

The baseline is what a block owner gets today from the same start: the stock antenna repair that the flow ran, the
owner via script (`baseline/owner_vias.tcl`), and OpenROAD's stock `density_fill` with the platform's `fill.json`.
`make pktbuf-small-baseline` built it from the 6.0 ns start of the mended RTL (runs/pktbuf_small/start.md) in a clean
clone of commit 2af6438, and judged it as the start was judged, before lihir ran on that start. The owner script
settled in one revert pass with no marker of the router's checker, and signoff's drc shows no rule beyond the global
density minimums that the start fails too.

| Figure | Start | Baseline |
|---|---|---|
| Single-cut signal vias | 32,046 | 8,632 (Via1 7,319, Via2 1,244, Via3 62, Via4 7) |
| Setup WNS / TNS, slow (signoff) | +0.0356 / 0 ns | +0.0356 / 0 ns |
| Hold WNS / TNS, fast (signoff) | +0.0916 / 0 ns | +0.0916 / 0 ns |
| Antenna, signoff / strict kit deck | 0 / 10 | 0 / 10 |
| Kit deck, density rules failing | 8 | 6 |
| The LEF's 200 um windows out | 147 | 80 |

The via bar on this start is therefore at most 4,316 single-cut signal vias. Run times: owner script 117 s, signoff
203 s for the start, beside the full block's start and tolerance.

## Baseline on the 5.9 ns start

The baseline is what a block owner gets today from the same start: the stock antenna repair that the flow ran, the
owner via script (`baseline/owner_vias.tcl`), and OpenROAD's stock `density_fill` with the platform's `fill.json`.
`make pktbuf-small-baseline` built it from the 5.9 ns start in `build/baseline/pktbuf_small/` and judged it as the
start was judged, before lihir ran on that start. The owner script settled in one revert pass with no marker of the
router's checker, and signoff's drc shows no rule beyond the global density minimums that the start fails too.

| Figure | Start | Baseline |
|---|---|---|
| Single-cut signal vias | 31,232 | 8,538 (Via1 7,277, Via2 1,178, Via3 79, Via4 4) |
| Setup WNS / TNS, slow (signoff) | +0.0144 / 0 ns | +0.0144 / 0 ns |
| Hold WNS / TNS, fast (signoff) | +0.0634 / 0 ns | +0.0634 / 0 ns |
| Antenna, signoff / strict kit deck | 0 / 10 | 0 / 10 |
| Kit deck, density rules failing | 8 | 6 |
| Kit deck, other rules failing | 0 | 0 |
| The LEF's 200 um windows out | 147 | 83 |

The via bar on this start is therefore at most 4,269 single-cut signal vias. Signoff's timing of the baseline equals
the start's because its extraction does not see fill. Run times: owner script 365 s, signoff 577 s for the start
and 430 s for the baseline, on a machine shared with four flow runs.

Short critical area (um2, `lihir-engine ca` on the start's and the baseline's DEF, as the finishing run's set-up
measures them for the via planner's budget; the engine was not tuned between the two):

| | Metal1 | Metal2 | Metal3 | Metal4 | Metal5 | TopMetal1 | TopMetal2 |
|---|---|---|---|---|---|---|---|
| Start | 3,923.9 | 3,135.7 | 5,725.5 | 191.6 | 1,982.0 | 790.6 | 2,373.7 |
| Baseline | 4,031.8 | 3,694.9 | 6,099.2 | 212.3 | 1,996.9 | 790.6 | 2,373.7 |

## Baseline on an earlier 6.0 ns start, before the word-stage parameter

The baseline is what a block owner gets today from the same start: the stock antenna repair that the flow ran, the
owner via script (`baseline/owner_vias.tcl`), and OpenROAD's stock `density_fill` with the platform's `fill.json`.
`make pktbuf-small-baseline` built it from the 6.0 ns start in `build/baseline/pktbuf_small/` and judged it as the
start was judged. The owner script now holds each double-cut variant to the LEF's enclosure rules on the merged metal
and tries the next variant after a refusal. It settled in one revert pass with no marker of the router's checker.

| Figure | Start | Baseline |
|---|---|---|
| Single-cut signal vias | 31,974 | 8,798 (Via1 7,526, Via2 1,211, Via3 61) |
| Setup WNS / TNS, slow (signoff) | +0.0036 / 0 ns | +0.0036 / 0 ns |
| Hold WNS / TNS, fast (signoff) | +0.0668 / 0 ns | +0.0668 / 0 ns |
| Setup WNS / TNS, slow, fill extracted (`bin/lihir time`) | +0.0036 / 0 ns | -0.0007 / -0.0007 ns |
| Hold WNS / TNS, fast, fill extracted | +0.0668 / 0 ns | +0.0652 / 0 ns |
| Antenna, signoff / strict kit deck | 0 / 20 | 0 / 20 |
| Kit deck, density rules failing | 8 | 6 |
| Kit deck, other rules failing | 0 | 0 |
| The LEF's 200 um windows out | 147 | 83 |

Short critical area (um2, `lihir-engine ca`):

| | Metal1 | Metal2 | Metal3 | Metal4 | Metal5 | TopMetal1 | TopMetal2 |
|---|---|---|---|---|---|---|---|
| Start | 3,976.6 | 3,211.1 | 6,051.8 | 151.2 | 1,784.8 | 790.6 | 2,373.7 |
| Baseline | 4,086.7 | 3,784.0 | 6,434.2 | 167.6 | 1,796.7 | 790.6 | 2,373.7 |

The via bar on this start is therefore at most 4,399 single-cut signal vias. Signoff's timing of the baseline equals
the start's because its extraction does not see fill; with the fill extracted as a grounded net the baseline loses
4.3 ps of setup WNS, more than the block's 3 ps tolerance.

## Earlier baseline, on the 6.7 ns start with the first owner script

The baseline is what a block owner gets today from the same start: the stock antenna repair that the flow ran, the
owner via script (`baseline/owner_vias.tcl`), and OpenROAD's stock `density_fill` with the platform's `fill.json`.
`make pktbuf-small-baseline` builds it in `build/baseline/pktbuf_small/` and judges it as the start was judged.

We run the owner script before the fill, so its spacing check and the router's checker see the layout as routed, and
the fill then keeps its own spacing to the double-cut pads. The owner script needed two revert passes, after which
the router's checker found no marker.

| Figure | Start | Baseline |
|---|---|---|
| Single-cut signal vias | 37,659 | 13,509 |
| Setup WNS / TNS, slow (signoff) | +0.0498 / 0 ns | +0.0498 / 0 ns |
| Hold WNS / TNS, fast (signoff) | +0.0578 / 0 ns | +0.0578 / 0 ns |
| Setup WNS, slow, fill extracted (`bin/lihir time`) | +0.0498 ns | +0.0406 ns |
| Antenna, signoff / strict kit deck | 0 / 28 | 0 / 28 |
| Kit deck, density rules failing | 9 | 7 |
| Kit deck, other rules failing | 0 | V1.c 64, V1.c1 64 |
| The LEF's 200 um windows out | 210 | 125 |

Signoff's timing of the baseline equals the start's because its extraction does not see fill. The owner script's
Via1_DC2L swaps on narrow cell pins break the kit's Via1 enclosure rules V1.c and V1.c1, which the router's checker
does not test, so the baseline fails the kit's deck. We keep the owner script as it is.

Signoff run times: 451 s on 2 cores.
