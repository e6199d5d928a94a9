# Routed start of pktbuf

The start is the full block's routed database at a core clock of 7.3 ns, built from the RTL whose scheduler begins
no readout on a disabled egress port, by `make pktbuf-start` (the first step of `make pktbuf-chain`) in a clean clone
of commit e7cdb12 with an empty build folder; the clone took commit 2af6438, which changes only the reduced block's
period, its bench and documents, while this start was placed, and the chain ran on at that commit. `6_final.odb` has
sha256 `a721c231c672d382...`. `make pktbuf-baseline` judged it with signoff (`--only timing,layout,decks`) and the
kit's strict antenna deck, before lihir ran on it, and `signoff run --only timing,crossings` passed on it.

| Figure | Start |
|---|---|
| Placed cells (no fill) | 33,612 |
| Memories | 12, 508,416 um2 |
| Die | 2460 x 690 um, 1.697 mm2 |
| Setup WNS / TNS, slow (signoff) | +0.1266 / 0 ns |
| Hold WNS / TNS, fast (signoff) | +0.0510 / 0 ns |
| Setup WNS fast, hold WNS slow (signoff) | +2.7191 ns, +0.2564 ns |
| Signoff timing groups and crossings | all pass |
| Antenna, signoff's check | 0 nets |
| Antenna, strict kit deck | 82 markers (Ant.b, Metal2 2, Metal3 to TopMetal2 16 each) |
| Density, kit deck in signoff | 8 global rules fail (no fill yet) |
| Density windows out (kit and LEF windows, `scripts/density_tiles.py`) | 1,039 |
| Single-cut signal vias | 213,675 (Via1 99,115, Via2 88,801, Via3 13,886, Via4 11,873) |
| Router's checker | 0 markers |

Stage times on 8 cores beside the drop's and the reduced block's starts: synth 41, floorplan 37, place 250, cts 97,
grt 253, route 1,196 with the post-route repair, finish 100, gds 10 s. Signoff took 811 s and the strict antenna
deck 375 s.

## Post-route repair

The same flow without a repair after routing (the start of the clone's first run, at commit 0a4dacc) met setup at
global route (+0.117 ns) and read -0.04 ns in the flow's last report, but signoff read -0.346 ns on one endpoint:

    cfg_addr[1] (in)                     5.1009   input delay 2.92 ns after the reference register's clock
    _47235_/Y (sg13g2_nor3_1)            8.4918   1.4091 ns, driving 89.2 fF
    u_regs.cfg_rdata[15]$_DFFE_PN0P_/D   8.9002   required 8.5543, slack -0.3459

A minimum-size gate drives a wire that detailed routing made long, which the flow's last repair, on global-routing
estimates, did not see. The earlier RTL's start had met by 192 ps with the same settings. The drop's post-route
repair (runs/pktbuf_drop/start.md) was written for this loss, so it now runs on the full block too, from
`designs/pktbuf/flow/post_route_repair.tcl`. Its first round read -0.353 ns on the routed layout's extraction,
changed 3 cells and routed again 20 nets (13 changed, 7 beside a changed cell); the second round read +0.127 ns of setup and +0.036 ns of
hold and stopped.

## Start before the scheduler repair, 7.3 ns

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
