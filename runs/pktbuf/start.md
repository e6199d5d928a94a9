# Routed start of pktbuf

The start is the full block's routed database at a core clock of 7.3 ns, the shortest period in steps of 0.1 ns at
which its routed start met setup and hold at both corners in signoff (the tries are in `runs/pktbuf-start.md`). It
was built by the trial `m3_7p3` and adopted into `build/pktbuf` with `stages.tcl --adopt` (`6_final.odb`, sha256
`5cd010937a37f940...`). `make pktbuf-baseline` judged it with signoff (`--only
timing,antenna,placement,routing,drc`) and the kit's strict antenna deck, before lihir ran on it.

| Figure | Start |
|---|---|
| Placed cells (no fill) | 34,122 |
| Memories | 12, 508,416 um2 |
| Utilisation (cells and memories over the core) | 64.9% |
| Die | 2460 x 690 um, 1.697 mm2 |
| Setup WNS / TNS, slow (signoff) | +0.1922 / 0 ns |
| Hold WNS / TNS, fast (signoff) | +0.0204 / 0 ns |
| Setup WNS fast, hold WNS slow (signoff) | +2.7215 ns, +0.1404 ns |
| Signoff timing groups (slack, corners, electrical, clocks, sdc, constrained, exceptions, parasitics) | all pass |
| Antenna, signoff's check | 0 nets |
| Antenna, strict kit deck | 58 markers (Ant.b at SRAM gates, Metal3 10, Metal4 to TopMetal2 12 each) |
| Density, kit deck in signoff | 8 global rules fail (no fill yet) |
| Density windows out (kit and LEF windows, `scripts/density_tiles.py`) | 1,037 |
| Single-cut signal vias | 213,246 (Via1 100,207, Via2 89,849, Via3 12,868, Via4 10,322) |
| Router's checker | 0 markers |

Run times: signoff 1,043 s, strict antenna deck 441 s, density windows 436 s, beside the tolerance's reroutes.

## First start, 8.9 ns

The start is the full block's routed database as `make pktbuf-start` leaves it at a core clock of 8.9 ns
(`build/pktbuf/results/ihp-sg13g2/pktbuf/base/6_final.odb`, sha256 `fb3fc614b78e1803...`), before any density fill.
`make pktbuf-baseline` judged it with signoff (`--only timing,layout,decks`) and the kit's strict antenna deck.

| Figure | Start |
|---|---|
| Placed cells (no fill or tap) | 33,579 |
| Memories | 12, 508,416 um2 |
| Utilisation (cells and memories over the core) | 62.8% |
| Die | 2460 x 690 um, 1.697 mm2 |
| Setup WNS / TNS, slow | -0.1501 / -2.0316 ns (41 endpoints) |
| Hold WNS / TNS, fast | +0.0370 / 0 ns |
| Antenna, signoff's check | 0 nets (the flow placed 34 diodes) |
| Antenna, strict kit deck | 78 markers, at gates inside SRAMs |
| Density, kit deck in signoff | 8 global rules fail (no fill yet) |
| Density windows out (kit and LEF windows, `scripts/density_tiles.py`) | 1,042 |
| Single-cut signal vias | 211,757 |
| Router's checker | 0 markers |

The start misses setup at slow on the bank read path into the egress FIFOs; runs/pktbuf-start.md gives the runs that
set the period. The bars of the finishing run count from this start as it is.

Run times: signoff 1,056 s, strict antenna deck 546 s, density windows 410 s.
