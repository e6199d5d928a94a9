# Baseline of the dropped pktbuf

`make pktbuf-drop-baseline` in a clean clone of commit 0280601 built the baseline on the start of the mended RTL
(runs/pktbuf_drop/start.md) and judged it as the start was judged, before the replay ran on that start. The owner
script needed two revert passes, after which the router's checker found no marker.

| Figure | Start | Baseline |
|---|---|---|
| Single-cut signal vias | 241,542 | 68,908 (Via1 52,846, Via2 12,608, Via3 2,541, Via4 913) |
| Setup WNS / TNS, slow (signoff) | -0.4379 / -7.328 ns | -0.4379 / -7.328 ns |
| Hold WNS / TNS, fast (signoff) | +0.0491 / 0 ns | +0.0491 / 0 ns |
| Antenna, signoff (nets) / strict kit deck | 5 / 170 | 5 / 178 |
| Kit deck, density rules failing | 9 | 9 |
| Density windows out (kit and LEF windows) | 1,027 | 918 |

The via bar on this start is therefore at most 34,454 single-cut signal vias. Run times: owner script 736 s, signoff
1,012 s for the start, strict antenna deck 441 s and 522 s.

## Baseline on the start before the scheduler repair

The baseline is what a block owner gets today from the same start: the stock antenna repair that the flow ran, the
owner via script (`baseline/owner_vias.tcl`), and OpenROAD's stock `density_fill` with the platform's `fill.json`.
`make pktbuf-drop-baseline` built it from the adopted 7.3 ns start in the clean clone that built that start (commit
adf9cf2) and judged start and baseline with signoff's checks and the kit's decks, before replay or lihir ran on that
start. The owner script settled in three passes (599, 403 and 426 s).

| Figure | Start | Baseline |
|---|---|---|
| Single-cut signal vias | 234,602 (Via1 106,856, Via2 96,739, Via3 16,300, Via4 14,707) | 65,337 (Via1 51,532, Via2 10,701, Via3 2,085, Via4 1,019) |
| Setup WNS / TNS, slow (`bin/lihir time`) | +0.0392 / 0 ns | +0.0392 / 0 ns |
| Hold WNS / TNS, fast (`bin/lihir time`) | +0.0430 / 0 ns | +0.0430 / 0 ns |
| Antenna, signoff's check | 1 net (net15312 on Metal3 at `_32068_/B`, ratio 283.48 against 200) | the same net |
| Antenna, the strict kit deck | 88 markers | 118 markers |
| Signoff's drc, density rules failing | 9 (the global minimums AFil.g, GFil.g, M1.j to M5.j, TM1.c, TM2.c) | the same 9 |
| The LEF's 200 um windows out (of 1,008) | 997 | 887 |
| Signoff's other checks (placement, macros, grid, routing, power, IR, LVS, timing groups) | pass | pass |

The via bar on this start is therefore at most 32,668 single-cut signal vias. Signoff's timing group passes on both,
at +0.039178 ns of setup and +0.042976 ns of hold.

The start's antenna violation is on a net that the post-route repair routed again after the flow's own antenna repair
had run (the hook's database session reports it in the flow's `drt_antennas.log`, and nothing after it repairs
antennas), so the start carries one violation of signoff's antenna check, which pktbuf's start does not. lihir is
judged on bringing it to zero with the rest.

Run times in the clone, beside the dropped block's tolerance (load average 3 to 16): owner script 1,428 s in three
passes, signoff on the start 683 s, the kit deck on start and baseline beside them.
