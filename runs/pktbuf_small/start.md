# Routed start of pktbuf_small

The start is the reduced block's routed database at a core clock of 6.0 ns, built from the RTL whose scheduler
begins no readout on a disabled egress port, by `make pktbuf-small-start` in a clean clone of commit 2af6438 with an
empty build folder (`6_final.odb`, sha256 `928f842be6bb0248...`). CI on the same commit built it again byte for byte.
`make pktbuf-small-baseline` judged it with signoff (`--only timing,antenna,placement,routing,drc`) and with the
kit's antenna deck in its strict form, before lihir ran on it.

| Figure | Start |
|---|---|
| Placed cells (no fill) | 5,761 |
| Utilisation (cells and memories over the core) | 65.7% |
| Die | 740 x 400 um, 0.296 mm2 |
| Setup WNS / TNS, slow (signoff) | +0.0356 / 0 ns |
| Hold WNS / TNS, fast (signoff) | +0.0916 / 0 ns |
| Setup WNS fast, hold WNS slow (signoff) | +2.3189 ns, +0.3337 ns |
| Signoff timing groups and crossings | all pass |
| Antenna, signoff's check | 0 nets |
| Antenna, strict kit deck | 10 markers (Ant.b, Metal3 to TopMetal2, 2 each) |
| Density, kit deck in signoff | 8 global rules fail (no fill yet) |
| The LEF's 200 um windows out | 147 of 147 |
| Single-cut signal vias | 32,046 (Via1 16,118, Via2 13,864, Via3 1,328, Via4 736) |
| Router's checker | 0 markers |

Stage times on 4 cores beside the full block's and the drop's starts: synth 10, floorplan 12, place 43, cts 34,
grt 79, route 257, finish 37, gds 14 s. Signoff took 203 s for the start.

## Period of the mended RTL

The same flow at the earlier period of 5.9 ns gave a start that missed setup at slow by 131 ps (5 endpoints) on the
bank's read data into its registers, where the start of the earlier RTL had met by 14 ps:

    u_pktbuf.gen_bank[0].u_payload/A_CLK          0.9229
    u_pktbuf.gen_bank[0].u_payload/A_DOUT[7]      6.3815   (access 5.4587)
    u_pktbuf.bank_data[7]$_DFF_PN0_/D             6.5084   required 6.3772, slack -0.1312

The memory's clock arrives 0.2 ns after that of the register, and its access time takes the rest of the cycle. The
scheduler's change adds no gate on this path; the placement and clock tree of the new netlist moved it. Trials of
the same settings at 6.0 and 6.1 ns (`tclsh designs/pktbuf/flow/stages.tcl designs/pktbuf/flow/config_small.mk
build/pktbuf_small_trials/TRIAL 3 PKTBUF_CORE_PERIOD=P`, each judged by `signoff run --only timing,crossings` with
the period and paths pointed at the trial):

| Period | Setup WNS slow | Hold WNS fast | Worst path | Result |
|---|---|---|---|---|
| 5.9 ns | -0.1312 ns, 5 endpoints | +0.0570 ns | bank read data into `bank_data` | fails |
| 6.0 ns | +0.0356 ns | +0.0916 ns | | meets |
| 6.1 ns | -0.0704 ns, 7 endpoints | +0.0741 ns | descriptor read of `u_queue` into `descriptor[5]` | fails |

The block takes 6.0 ns, the shortest period in steps of 0.1 ns that met, and the make target at 6.0 ns gave the
trial's database byte for byte. The miss at 6.1 ns shows that the margin of the memory read paths moves with each
placement by more than a step.

## Start before the scheduler repair, 5.9 ns

The start is the reduced block's routed database at a core clock of 5.9 ns, the shortest period in steps of 0.1 ns
at which its routed start meets setup and hold at both corners in signoff (the tries are in `runs/pktbuf-start.md`).
It was built from the RTL with the word-stage parameter (off in this block) and with a buffer at every clock-tree
branch longer than 10 um, by the trial `small_ct_5p9`, and adopted into `build/pktbuf_small` with `stages.tcl
--adopt` (`6_final.odb`, sha256 `a1176e20e67cc05f...`). `make pktbuf-small-baseline` judged it with signoff (`--only timing,antenna,placement,routing,drc`) and
with the kit's antenna deck in its strict form.

| Figure | Start |
|---|---|
| Placed cells (no fill) | 5,616 |
| Utilisation (cells and memories over the core) | 65.4% |
| Die | 740 x 400 um, 0.296 mm2 |
| Setup WNS / TNS, slow (signoff) | +0.0144 / 0 ns |
| Hold WNS / TNS, fast (signoff) | +0.0634 / 0 ns |
| Setup WNS fast, hold WNS slow (signoff) | +2.2201 ns, +0.2771 ns |
| Signoff timing groups (slack, corners, electrical, clocks, sdc, constrained, exceptions, parasitics) | all pass |
| Antenna, signoff's check | 0 nets |
| Antenna, strict kit deck | 10 markers (Ant.b, Metal3 to TopMetal2, 2 each) |
| Density, kit deck in signoff | 8 global rules fail (no fill yet) |
| The LEF's 200 um windows out | 147 of 147 |
| Single-cut signal vias | 31,232 (Via1 15,651, Via2 13,431, Via3 1,387, Via4 763) |
| Router's checker | 0 markers |

At 5.8 ns the bank's read data missed its register by 126 ps (37 endpoints), and at 5.7 ns by 215 ps. The first
rebuild with the new RTL, before the clock-tree setting, met timing at 5.9 and 6.0 ns but failed signoff's fanout
limit on the port clock's two top buffers (16 branches each against 8).

Signoff took 399 s for the start and 487 s for the baseline, the strict antenna deck about 100 s each, on a machine
shared with the full block's trials.

## Earlier start, 6.0 ns, before the word-stage parameter

This start was used until the RTL gained the word stage. The parameter is off in the reduced block, but the new RTL
gave a different netlist (4,437 cells out of synthesis against 4,620), so the start was built and judged again. Its
figures decided the finishing runs of the last release candidate.

The start was built by the trial `small_740_6p0` (`6_final.odb`, sha256 `7ac1a68d82fb37c1...`).

| Figure | Start |
|---|---|
| Placed cells (no fill) | 5,819 |
| Utilisation (cells and memories over the core) | 65.6% |
| Die | 740 x 400 um, 0.296 mm2 |
| Setup WNS / TNS, slow (signoff) | +0.0036 / 0 ns |
| Hold WNS / TNS, fast (signoff) | +0.0668 / 0 ns |
| Antenna, signoff's check | 0 nets |
| Antenna, strict kit deck | 20 markers (Ant.b, Metal3 to TopMetal2) |
| Density, kit deck in signoff | 8 global rules fail (no fill yet) |
| Density windows out (kit rules and the LEF's 200 um windows) | 160, of which 147 are LEF windows |
| Single-cut signal vias | 31,974 |
| Router's checker | 0 markers |

Short critical area (um2, `lihir-engine ca --stage before`):

| Metal1 | Metal2 | Metal3 | Metal4 | Metal5 | TopMetal1 | TopMetal2 |
|---|---|---|---|---|---|---|
| 3,976.6 | 3,211.1 | 6,051.8 | 151.2 | 1,784.8 | 790.6 | 2,373.7 |

The setup margin at 6.0 ns was 3.6 ps; at 5.9 ns the descriptor queue's read data missed by 17 ps. Signoff took 609 s
on 4 cores, the strict antenna deck and the window count about 10 and 3 minutes, on a machine shared with other runs.

## Earlier start, 6.7 ns on a 780 x 410 um die

This start was used until the bank read data was registered. Its figures decided the first finishing runs.

The start is the reduced block's routed database as `make pktbuf-small-start` leaves it at a core clock of 6.7 ns
(`build/pktbuf_small/results/ihp-sg13g2/pktbuf_small/base/6_final.odb`, sha256 `d3c97648af246009...`). The flow runs
its stock antenna repair after global and detailed routing and sets no USE_FILL, so `6_final.odb` is the routed
database before any density fill. `make pktbuf-small-baseline` judged it with signoff (`--only timing,layout,decks`)
and with the kit's antenna deck in its strict form.

| Figure | Start |
|---|---|
| Placed cells (no fill or tap) | 6,661 |
| Utilisation (cells and memories over the core) | 65.5% |
| Die | 780 x 410 um, 0.320 mm2 |
| Setup WNS / TNS, slow | +0.0498 / 0 ns |
| Hold WNS / TNS, fast | +0.0578 / 0 ns |
| Antenna, signoff's check | 0 nets |
| Antenna, strict kit deck | 28 markers, at gates inside three SRAMs |
| Density, kit deck in signoff | 9 global rules fail (no fill yet) |
| Density, the LEF's 200 um windows | 210 windows out |
| Single-cut signal vias | 37,659 |
| Router's checker | 0 markers |

The strict deck's markers lie at gates inside the SRAMs (Ant.b on Metal3 to Metal5). The SRAM LEFs give antenna
areas for their pins, so check_antennas sees those inputs and passes them; the strict deck counts the metal up to the
gate inside the macro.

Signoff run times: timing, layout and decks 494 s on 2 cores.
