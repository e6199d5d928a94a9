# Routed start of pktbuf

## Refreeze at the limit

The first full start missed setup by 150 ps at 8.9 ns, and a block owner does not hand such a block to finishing.
We changed two things in the RTL and one in the floorplan, then searched each block's period again in steps of
0.1 ns, judging every routed trial with `signoff run --only timing` (slack at slow, typical and fast, hold included).

- The read data of each payload bank is registered beside the bank, so the bank's access time (5.43 ns to A_DOUT at
  the slow corner with the 5% derate) and the run to the egress FIFOs no longer share a cycle.
- The readout engine takes the egress FIFO's free count from a register, so the FIFO's synchronised pointer no longer
  starts the path through the bank arbiters that set the limit at 8.9 ns.
- The reduced block's statistics counters are 16 bits (`COUNT_BITS`), and its die is 740 x 400 um for about 65%
  utilisation at its new size.
- On the full block, each bank's read registers are moved in front of the bank's pins after global placement (`read_registers.tcl`).

Trials ran in `build/trials/NAME` with `stages.tcl ... PKTBUF_CORE_PERIOD=P`, on a machine shared with other runs
(load average 20 to 50 on 15 cores), so their stage times are long.

| Trial | Block | Period | Setup WNS / TNS slow | Hold WNS fast | Flow time | Result |
|---|---|---|---|---|---|---|
| `small_5p6` | reduced, 780 x 410 um | 5.6 ns | -0.244 / -6.80 ns | +0.072 ns | 1,103 s | fails, queue read data into the descriptor register |
| `small_6p2` | reduced, 780 x 410 um | 6.2 ns | +0.164 / 0 ns | +0.060 ns | 951 s | meets; utilisation 59%, die shrunk |
| `small_740_5p8` | reduced | 5.8 ns | -0.249 / -4.75 ns | +0.060 ns | 3,463 s | fails |
| `small_740_5p9` | reduced | 5.9 ns | -0.017 / -0.070 ns | +0.070 ns | 3,839 s | fails, 6 endpoints, the same path |
| `small_740_6p0` | reduced | 6.0 ns | +0.0036 / 0 ns | +0.067 ns | 3,338 s | meets: the reduced block's start |
| `small_740_6p1` | reduced | 6.1 ns | +0.151 / 0 ns | +0.064 ns | 3,222 s | meets |
| `pktbuf_8p4` | full | 8.4 ns | | | | stopped in placement to free cores once 7.6 ns reached its margin after the tree |
| `pktbuf_7p0` | full | 7.0 ns | | | | stopped in routing: repair at global routing ended at -0.185 ns on 980 endpoints |
| `pktbuf_7p6` | full | 7.6 ns | -0.054 / -0.082 ns | +0.011 ns | 7,596 s | fails, 4 endpoints, bank A_DOUT into its read register |
| `pktbuf_8p0` | full | 8.0 ns | -0.197 / -0.790 ns | +0.042 ns | 7,628 s | fails, 8 endpoints, the same path |
| `band_7p4` to `band_7p6` | full, read registers in a fence | 7.4 to 7.6 ns | | | | stopped: detailed placement stalled for over 20 minutes |
| `reg_7p4` | full, read registers moved | 7.4 ns | -0.490 / -69.8 ns | +0.065 ns | 2,491 s | fails, 424 endpoints, ingress FIFO read into the CRC |
| `reg_7p5` | full, read registers moved | 7.5 ns | -0.326 / -2.08 ns | -0.030 ns | 2,231 s | fails, ingress FIFO read into a bank's A_DIN; hold at a bank's A_ADDR |
| `reg_7p6` | full, read registers moved | 7.6 ns | -0.045 / -0.088 ns | +0.057 ns | 2,416 s | fails, 3 endpoints, ingress FIFO read into the CRC |
| `reg_7p7` | full, read registers moved | 7.7 ns | -0.238 / -1.64 ns | +0.029 ns | 2,900 s | fails, ingress FIFO read into a bank's A_DIN |
| `reg_7p8` | full, read registers moved | 7.8 ns | -0.334 / -1.10 ns | +0.040 ns | 2,897 s | fails, ingress FIFO read into the CRC |
| `reg_7p9` | full, read registers moved | 7.9 ns | -0.663 / -4.81 ns | +0.047 ns | 2,971 s | fails, 24 endpoints, a packet's word count into the CRC |
| `small_ws_5p9` | reduced, word-stage RTL | 5.9 ns | +0.021 / 0 ns | +0.069 ns | 820 s | slack meets; fails electrical, two port-clock buffers drive 16 branches |
| `small_ws_6p0` | reduced, word-stage RTL | 6.0 ns | +0.169 / 0 ns | +0.089 ns | 817 s | slack meets; fails electrical as above |
| `small_ct_5p7` | reduced, branch buffers | 5.7 ns | -0.215 / -6.18 ns | +0.061 ns | 1,042 s | fails, bank A_DOUT into its read register |
| `small_ct_5p8` | reduced, branch buffers | 5.8 ns | -0.126 / -2.46 ns | +0.068 ns | 869 s | fails, 37 endpoints, the same path |
| `small_ct_5p9` | reduced, branch buffers | 5.9 ns | +0.014 / 0 ns | +0.063 ns | 864 s | meets every timing group: the reduced block's start |
| `small_ct_6p0` | reduced, branch buffers | 6.0 ns | +0.144 / 0 ns | +0.067 ns | 838 s | meets |
| `ws_6p8` | full, word stage | 6.8 ns | -0.052 / -0.052 ns | +0.048 ns | 4,442 s | fails, 1 endpoint, the core link's run into a bank's A_DIN |
| `ws_6p9` | full, word stage | 6.9 ns | -0.128 / -0.299 ns | +0.033 ns | 4,528 s | fails, 6 endpoints, the core link's run into a scheduler; a clock pin's slew at typ |
| `ws_7p0` | full, word stage | 7.0 ns | -0.010 / -0.010 ns | +0.009 ns | 4,328 s | fails, 1 endpoint, word count into the CRC |
| `ws_7p1` | full, word stage | 7.1 ns | -0.550 / -41.1 ns | +0.058 ns | 4,569 s | fails, 186 endpoints, the core link's run through a scheduler into its packet counter |
| `ws_7p4` | full, word stage | 7.4 ns | -0.025 / -0.043 ns | +0.032 ns | 4,222 s | fails, 2 endpoints, `cfg_addr` into the read data register |
| `ws_6p6` | full, word stage | 6.6 ns | -0.445 / -3.45 ns | | 4,834 s | fails, 75 endpoints, the core link's run into a bank arbiter's turn |
| `ws_7p2` | full, word stage | 7.2 ns | -0.700 / -145 ns | | 4,897 s | fails, 548 endpoints, the core link's run into an ingress word register; repair after the tree ended at -0.222 ns |
| `m3_7p0` | full, setup margin 0.3 ns | 7.0 ns | -0.192 / -0.923 ns | +0.014 ns | 2,704 s | fails, 8 endpoints, word count into the CRC |
| `m3_7p1` | full, setup margin 0.3 ns | 7.1 ns | | | | stopped in routing: repair at global routing ended at -0.351 ns |
| `m3_7p2` | full, setup margin 0.3 ns | 7.2 ns | | | | stopped in global routing: the same placement as `ws_7p2`, repair after the tree ended at -0.222 ns |
| `m3_7p3` | full, setup margin 0.3 ns | 7.3 ns | +0.192 / 0 ns | +0.020 ns | 2,659 s | meets every timing group: the full block's start |
| `m3_7p5` to `m3_7p8` | full, setup margin 0.3 ns | 7.5 to 7.8 ns | | | | stopped in routing once 7.3 ns met, to free the cores |

The full block's 7.6 and 8.0 ns trials failed on the same path, a bank's read data into its new register, and the
longer period failed by more. The placer had pulled the register toward the egress FIFOs that it feeds:

    fail setup/func/slow_1p08V_125C: -0.19748 ns (at least 0), gen_bank[4].u_payload/A_DOUT[18] to bank_data[146]$_DFF_PN0_/D; 8 of 4214 endpoints miss, by 0.7898 ns in all

with five repeaters and a `sg13g2_buf_2` driving 255 fF between them. A fence region that held each bank's
registers in a band in front of its pins stalled detailed placement (the same placement legalised in under a second
once the region was removed), so the registers are now moved in front of their pins after global placement and
legalised with the rest.

With the registers in front of their banks, no bank read path fails any more, and the limit moved to the packet
checker: the core side of an ingress FIFO (read pointer, word mux) into the 32-bit CRC, which takes one whole word a
cycle, and the same FIFO's read data through a bank arbiter into a bank's A_DIN. The flow's repair reached its margin
after the tree at every period (+0.14 ns at 7.4, +0.11 at 7.5, +0.20 at 7.6), yet signoff on the routed layout read
0.05 to 0.66 ns short, and not in the order of the period: 7.6 ns came closest. On the worst 7.9 ns path the CRC's
XOR tree takes 7.6 ns of data path behind repeaters on 30 to 57 fF nets, so the spread between trials is the detailed
router's, on a path with no slack to lose.

    fail setup/func/slow_1p08V_125C: -0.66263 ns (at least 0), gen_ingress[0].u_ingress.words[0]$_DFFE_PN0P_/Q to gen_ingress[0].u_ingress.crc[13]$_DFFE_PN0P_/D; 24 of 4214 endpoints miss, by 4.812 ns in all

The full block therefore had no refrozen start after these trials.

### Word stage and the placer's buffers

Two causes stood behind the 7.4 to 7.9 ns misses, and both were fixed before the next search.

- The ingress FIFO's read multiplexer (2.4 ns at slow) fed the CRC's XOR tree (4.5 ns) and, through the bank
  arbiter, a bank's A_DIN in the same cycle. With `WORD_STAGE` set, the packet writer takes each word into a
  register of its own first, and registers the length and port checks as the last word is taken (doc/pktbuf.rst,
  Operation). The bench passed all 16 runs with the same 0.346 words per port cycle at 8.9 ns. The reduced block
  keeps the parameter off, but its netlist changed with the RTL text, so its start was searched again.
- Timing-driven global placement leaves buffers of its own between a bank's A_DOUT and the read register, placed
  where the register was. `read_registers.tcl` moved the register but not its buffer, so at 7.9 ns the read data ran
  out to a buffer 930 um away and back through six repeaters (A_DOUT[7] of bank 0, -0.114 ns in our own STA on
  signoff's SPEF). The script now removes those buffers (82 on that placement) before it moves the registers.

The reduced block then also needed a buffer at every clock-tree branch longer than 10 um: its first rebuild met
timing at 5.9 and 6.0 ns but failed signoff's fanout limit, because the tree builder had left the short branches
below the port clock's two top buffers unbuffered, so each drove 16 branches against the kit's limit of 8.

With the word stage, every full-block trial from 6.6 to 7.4 ns with the setup margin of 0.2 ns missed, by 10 ps at
7.0 ns and by 0.45 to 0.70 ns at 6.6, 7.1 and 7.2 ns, and not in the order of the period. The paths now start at the
core link's run signal (the synchronised peer flush, which stops every unit in the cycle it is seen) and cross the
die through a scheduler or a bank arbiter, or are the arbiter's round trip from an ingress port's request to the
grant that enables its FIFO read and word register. At 7.1 and 7.2 ns the repair after the tree already ended 0.04
and -0.22 ns short of its margin, so those placements never had room, while at 7.0 ns it reached +0.196 ns and the
routed layout still lost 0.21 ns on one CRC path. Synthesis and the timing-driven placer both read the period,
so each period is a different layout.

    fail setup/func/slow_1p08V_125C: -0.70027 ns (at least 0), u_core_link.u_sync.out[1]$_DFF_PN0_/Q to gen_ingress[3].u_ingress.word[15]$_DFFE_PN0P_/D; 548 of 4353 endpoints miss, by 145.1 ns in all

Where the repair after the tree had reached its margin, the routed layout lost 0.15 to 0.21 ns against it (7.0 ns:
+0.196 ns after the tree, -0.010 ns in signoff), so the full block's setup margin was raised to 0.3 ns. At 7.3 ns the
repair then ended at +0.209 ns after the tree and +0.300 ns at global routing, and the routed start met every timing
group in signoff, with +0.192 ns of setup at slow and +0.020 ns of hold at fast. At 7.0 ns the same margin left the
CRC path 0.192 ns short. The placements at 7.1 and 7.2 ns ended their repairs below zero before detailed routing and
were stopped there. The full block's start is therefore at 7.3 ns, built by the trial `m3_7p3` and adopted into
`build/pktbuf`.

## First freeze

The routed start is the packet buffer placed, routed and streamed by ORFS on ihp-sg13g2 with the stock repair steps on, before any finishing. We build it in two sizes from the same RTL and flow configuration, and judge both with signoff's timing, layout and deck groups.

| Target | Top | Ports, banks | Work folder | Cores |
|---|---|---|---|---|
| `make pktbuf-start` | `pktbuf` | 4, 8 | `build/pktbuf` | 8 |
| `make pktbuf-small-start` | `pktbuf_small` | 1, 1 | `build/pktbuf_small` | 4 |

Every stage database stays under `build/NAME/results/ihp-sg13g2/NAME/base` (1_synth to 6_final, with 1_2_yosys.v, 6_final.v and 6_final.gds). A stage is run again only when the digest of its inputs differs from the one stored at its last successful run in `build/NAME/stamps`, and every later stage then follows. The inputs are the settings that the flow reads in that stage, the content of every file that they name, and the tool versions and flow scripts. Each stamp is written beside the list it was made from, so a rebuild can be traced with `diff`.

We checked the stamps on the reduced block and on a scratch work folder run up to the floorplan. A second run kept every stage, and so did a run after `touch` of every RTL and flow file. A new pin margin (a floorplan setting) kept synthesis and ran the floorplan again, a comment added to the configuration rebuilt nothing, and one changed RTL line ran synthesis and the floorplan after it. A memory row too wide for the core stopped the floorplan with an error and left no stamp.

## Floorplan

Both blocks place their memories in rows along the bottom and top core edges. The bottom row is mirrored (MX) and the top row is not, so the pins of every memory, which all lie on one long edge, face the logic band between the rows. A script of ours places them in instance-name order, with the wide payload banks at the ends of each row and the descriptor queues in the middle, 40 um apart. Rows are cut 40 um around each memory. The ports sit on the left edge (clocks, resets, ingress and configuration) and the right edge (egress), between the memory rows.

The supply grid is the platform's core grid with a memory grid added. Metal5 stripes 2.2 um wide at a 20 um pitch cross each memory, join its upright Metal4 pins (VDD!, VDDARRAY! and VSS!) through Via4, and reach the TopMetal1 straps through TopVia1. Tracks are 0.48 um by 0.42 um on Metal1 to Metal5. Global routing uses a 0.3 capacity adjustment in the floorplan and placement, and 0.65, 0.5, 0.15 and 0.15 on Metal2 to Metal5 from global routing on.

The memory LEFs give ANTENNAGATEAREA and ANTENNAMAXAREACAR on every input pin, so `check_antennas` sees the memory inputs and we place no extra diodes beside them. Every A_DLY pin is driven by an `sg13g2_tiehi` in the final netlists.

| | pktbuf_small | pktbuf |
|---|---|---|
| Die | 780 x 410 um, 0.320 mm2 | 2460 x 690 um, 1.697 mm2 |
| Core | 739.7 x 362.9 um | 2419.7 x 644.6 um |
| Memories | 2, 77,616 um2 | 12, 508,416 um2 |
| Free rows after the 40 um cut | 148,187 um2 | 768,297 um2 |

The die height was set for about 65% of cells over the free rows after the tree and repairs. For the full block that gives 1.70 mm2, not the 2 mm2 first estimated, because the two memory rows share their halos with each other and with the core margin.

## Clock periods

In the reduced block the core clock's limit is set by a payload bank's read data into a word of the egress FIFO. The bank's clock-to-output is 5.43 ns at the slow corner with the 5% derate, which leaves little for wire, the word multiplexer and setup. In the full block the same path binds, and so do paths from the ingress side into the scheduler's deficit counters, because the eight banks and four schedulers spread over 2.3 mm of a long band. We found each limit from the repair's worst slack after the clock tree at a trial period, and confirmed it with signoff on the routed layout. The port clock stays at 8 ns, where every port path has more than a nanosecond to spare.

| Block | Core period | Flow's WNS after the tree | Signoff setup WNS, slow | Decision |
|---|---|---|---|---|
| pktbuf_small | 5.0 ns | -1.516 ns | (stopped at global route, -1.56 ns) | limit near 6.5 ns |
| pktbuf_small | 6.6 ns, no halos | +0.009 ns | -0.045 ns | add halos and margins |
| pktbuf_small | 6.7 ns | +0.054 ns | -0.015 ns | drop the memories' delay buffers |
| pktbuf_small | 6.4 ns, no delay buffers | -0.070 ns | -0.057 ns | capacitance margin 50% |
| pktbuf_small | 6.5 ns | +0.059 ns | -0.006 ns | one endpoint short |
| pktbuf_small | 6.6 ns | +0.055 ns | +0.009 ns | met, then the corner factors below |
| pktbuf | 6.8 ns | -1.177 ns (stopped) | not routed | limit near 8.0 ns |
| pktbuf | 8.1 ns | +0.032 ns | -0.607 ns (617 endpoints) | corner factors on the wire estimates |
| pktbuf | 8.8 ns | +0.201 ns | -0.042 ns (5 endpoints) | 8.9 ns |
| pktbuf_small | 6.6 ns, corner factors | -0.045 ns | -0.038 ns (17 endpoints) | 6.7 ns |
| pktbuf_small | 6.7 ns, corner factors | +0.030 ns | +0.050 ns | kept |
| pktbuf | 8.9 ns | +0.200 ns | -0.150 ns (41 endpoints) | open, see below |

The full block's limit is about 2.2 ns longer than the reduced one's. On its worst paths a bank's output runs through five repeaters and a 16x buffer for 1.2 ns before the word multiplexer, and the ingress-to-scheduler paths carry nets of up to 200 fF. A register on the bank data, or a floorplan with shorter runs from the banks to the egress FIFOs, would move the limit toward the reduced block's.

## Runs that decided something

**Stand-in.** Before the RTL existed we ran a throw-away stand-in of the reduced block through placement. The memories were placed by our script and kept by the macro placer as fixed (MPL-0062), and the memory grid was inserted for both memories.

**Reduced block at 5.0 ns.** The repair after the tree ended at -1.516 ns, and global routing at -1.56 ns, on bank read data into egress FIFO words. We stopped the run and set the period near 6.6 ns.

**Reduced block at 6.6 ns, before halos.** Routed in 8.4 minutes with no router or antenna violation. Signoff then showed three faults:

    fail setup/func/slow_1p08V_125C: -0.044689 ns ... 10 of 904 endpoints miss, by 0.1853 ns in all
    fail hold/func/fast_1p32V_m40C: -0.032097 ns ... u_pktbuf.gen_egress[0].u_queue/A_ADDR[0]; 5 of 888 endpoints miss
    fail capacitance/func/slow_1p08V_125C: 3 pins over; worst u_pktbuf.gen_bank[0].u_payload/A_DOUT[9] 91.03 fF (at most 64)

Cells stood right against the memories' pin edges and in the gaps between them, because `place_macro` sets no halo. We cut the rows 40 um around every memory, set a hold margin of 0.1 ns (the queue's address hold is 0.29 ns at fast, and the flow's estimate was 0.08 ns short of signoff), a setup margin of 0.05 ns, and a capacitance margin.

**Reduced block at 6.7 ns.** Hold passed, and setup missed by 0.015 ns on four endpoints. The tree builder had put four `sg13g2_buf_16` delay buffers (0.45 ns) in front of the memories to match their latency to the registers'. `-delay_buffer_derate 0` left them in place, while `-no_insertion_delay` removed them and hung the memories on the register tree, which gained about 0.2 ns.

**Reduced block at 6.4 ns.** Setup missed by 0.057 ns, and A_DOUT[0] carried 70.43 fF: its first buffer stood 184 um away from the pin. The estimates before routing read up to a third less than the extracted slow corner, so repair now aims at half of each capacitance limit.

**Full block, counters in one piece.** The repair after the tree stalled at -1.68 ns on 32-bit statistics counters behind the bank grant (7.5 ns of logic in the synthesised netlist alone). The counters were split into halves in the RTL, after which the synthesised netlist's worst core path is the bank read at 6.0 ns with either ABC script (area script: 32,906 cells with ABC's buffers, speed script: 27,119).

**Full block at 6.8 ns.** The repair after the tree stalled at -1.177 ns on bank read data into egress FIFO words, so we stopped it and set 8.1 ns.

**Full block at 8.1 ns.** Routed in 38 minutes on 8 cores with no router or antenna violation, and the flow's own extracted report read -0.17 ns. Signoff read much worse:

    fail setup/func/slow_1p08V_125C: -0.60657 ns (at least 0), gen_ingress[2].u_ingress.header_length[2]$_DFFE_PN0P_/Q to gen_egress[2].u_scheduler.deficit[6]$_DFFE_PN0P_/D; 617 of 3934 endpoints miss, by 102.1 ns in all

Signoff times the slow corner with 1.12 times the extracted capacitance, and the fast one with 0.88, while the flow's wire estimates were the platform's nominal figures. On this die the worst paths carry long wires (200 fF on one buffer of the path above), so the difference reached 0.44 ns, and detailed routing added another 0.2 ns to what global routing had estimated. We gave the flow the same corner factors on its wire estimates, raised the setup margin to 0.2 ns and set 8.8 ns, where the repair after the tree reached its margin.

**Reduced block with the corner factors.** At 6.6 ns the flow's worst slack after the tree (-0.045 ns) now agreed with signoff's (-0.038 ns on 17 endpoints). At 6.7 ns both met, with +0.030 ns after the tree and +0.050 ns in signoff, and we kept that start.

**Full block at 8.8 ns.** The repair after the tree reached +0.201 ns, the flow's extracted report read +0.13 ns, and signoff -0.042 ns on five endpoints of the bank read path. We set 8.9 ns.

**Full block at 8.9 ns.** The repair after the tree again reached its margin (+0.200 ns) and the flow's extracted report read +0.11 ns, but signoff read -0.150 ns on 41 endpoints, now led by a packet counter behind a read-pointer synchroniser:

    fail setup/func/slow_1p08V_125C: -0.15012 ns (at least 0), gen_egress[2].u_fifo.u_rd_gray_sync.out[2]$_DFF_PN0_/Q to gen_egress[2].u_scheduler.u_packets.value[27]$_DFFE_PN0P_/D; 41 of 3933 endpoints miss, by 2.032 ns in all

## Figures of the starts

From `signoff run signoff/NAME.toml --only timing,layout,decks --out build/NAME/signoff_start_PERIOD`, with the period written as in `6p7`. TNS is the sum over missing endpoints as signoff prints it.

| Figure | pktbuf_small, 6.7 ns | pktbuf, 8.8 ns | pktbuf, 8.9 ns |
|---|---|---|---|
| Verdict (`--only`) | PARTIAL: 14 passed, open power, ir, drc | FAIL: 15 passed, failed slack, open drc | FAIL: 15 passed, failed slack, open drc |
| Placed cells, no fill | 6,661 | 33,510 | 33,579 |
| Cell area | 98,135 um2 | 468,607 um2 | 468,685 um2 |
| Utilisation, cells and memories over the core | 65.5% | 62.8% | 62.8% |
| Cells over the free rows | 66.2% | 61.0% | 61.0% |
| Die | 0.320 mm2 | 1.697 mm2 | 1.697 mm2 |
| Setup WNS slow, typ, fast | +0.050, +1.787, +2.552 ns | -0.042, +2.095, +3.244 ns | -0.150, +2.155, +3.257 ns |
| Setup TNS slow | 0 | -0.141 ns (5 of 3,934 endpoints) | -2.032 ns (41 of 3,933 endpoints) |
| Hold WNS slow, typ, fast | +0.292, +0.145, +0.058 ns | +0.179, +0.088, +0.026 ns | +0.186, +0.105, +0.037 ns |
| Hold TNS | 0 | 0 | 0 |
| Clock skew, latency (slow) | 0.130 ns, 0.88 ns | 0.362 ns, 1.88 ns | 0.508 ns, 1.84 ns |
| Antenna (`check_antennas` in signoff) | 0 | 0 | 0 |
| Diodes inserted by the flow | 0 | 20 (19 at global routing, 1 after detailed routing) | 34 (23 and 11) |
| Router violations | 0 | 0 | 0 |
| DRC | 9 global density rules | 8 global density rules | 8 global density rules |
| LVS | 11 of 11 | 11 of 11 | 11 of 11 |
| Power, IR drop | not judged (pending) | 52.9 mW, 0.17% | 52.7 mW, 0.16% |

The setup miss of the full block at 8.8 ns is on bank read data into egress FIFO words:

    fail setup/func/slow_1p08V_125C: -0.041688 ns (at least 0), gen_bank[1].u_payload/A_DOUT[13] to gen_egress[0].u_fifo.memory[0][13]$_DFFE_PP_/D; 5 of 3934 endpoints miss, by 0.1411 ns in all

Both density reports are the global minimums, for example:

    fail rule/M1.j: 1 of '5.16. M1.j: Min. global Metal1 density [%]: 35.00.' at (1230.00, 345.00) in pktbuf

The full block ran without the kit's extra DRC rules (`extra_rules = false`, as a release does above 10,000 cells). With them, the run at 8.1 ns took 29 minutes in DRC and found the same eight density rules and nothing else.

Stage run times (seconds, from `build/NAME/stamps/times.txt`):

| Stage | pktbuf_small, 6.7 ns (4 cores) | pktbuf, 8.8 ns (8 cores) | pktbuf, 8.9 ns (8 cores) |
|---|---|---|---|
| synth | 11 | 48 | 51 |
| floorplan | 14 | 47 | 47 |
| place | 53 | 734 | 496 |
| cts | 23 | 84 | 87 |
| grt | 85 | 200 | 176 |
| route | 312 | 961 | 896 |
| finish | 34 | 141 | 160 |
| gds | 11 | 15 | 14 |
| total | 543 (9.1 min) | 2,230 (37 min) | 1,927 (32 min) |

The machine was shared with other jobs during these runs (load average 12 to 22 on 15 cores), so the reduced block's 9.1 minutes leave little room under CI's ten.

## Open items

- The full block's start misses setup at the slow corner: by 0.042 ns on five endpoints at 8.8 ns, and by 0.150 ns on 41 endpoints (TNS -2.03 ns) at 8.9 ns, where the worst path moved to a packet counter behind a pointer synchroniser. The flow's own extracted report read +0.13 ns and +0.11 ns for the two, so the estimate still misses signoff by 0.15 to 0.25 ns on this die, which is more than the run-to-run spread between the two periods. A larger setup margin or a register on the bank data is the next step. `build/pktbuf` holds the 8.9 ns start.
- The density rules fail on both starts (global Activ, Metal1 to Metal5, TopMetal1 and TopMetal2, and GatPoly on the reduced block), because the routed start carries no fill. They stand in `signoff/pending` until the finishing step is judged.
- Power and IR drop are not judged on the reduced block: the bench drives the full block, so no workload runs on the reduced netlist. Both stand in `signoff/pending`.
- The full block's core period is longer than the reduced block's and than the port clock, for the reasons given under the clock periods.
- Cells over the free rows reach 61% on the full block, under the 65% aimed at, because repair grew the cells less than estimated when the die was sized. The die is 1.70 mm2, under the 2 mm2 first estimated.
- The size, crossings and other logic checks were not part of these runs. The crossing entries in the limits were checked on the reduced block with `--only crossings` (5 of 5 items passed, after failing with 3,826 unlisted crossings before the entries existed).
