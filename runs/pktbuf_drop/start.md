# Routed start of the dropped pktbuf

The start is the dropped block's routed database at the frozen core clock of 7.3 ns, built from the RTL whose
scheduler begins no readout on a disabled egress port, with the post-route repair that now also runs on the full
block (`designs/pktbuf/flow/post_route_repair.tcl`). Its stages up to global routing were built by `make
pktbuf-drop-start` in a clean clone of commit e7cdb12 (synth 39, floorplan 33, place 236, cts 313, grt 817 s on 8
cores, under a load of 15 to 25); that run's route stage failed in the repair's third round (below). A clean clone
of commit 0280601, whose flow differs only in the repair's handling of that failure, took those stages over with
`stages.tcl --adopt` (their inputs are the same at both commits, which the stage runner confirmed by keeping them)
and ran `make pktbuf-drop-start` (route 1,376 s with the repair, finish 122, gds 13 s). `6_final.odb` has sha256
`bb3e7de5017e2707...`. `make pktbuf-drop-baseline` judged it as before, and `signoff run --only timing,crossings`
was run on it.

Commit 8e4f6d1 changed only the comment above the reset tree's copies (`pktbuf_reset_tree.sv`), keeping its line
count. `stages.tcl --to synth` on a clean clone of that commit wrote a `1_synth.odb` byte for byte the start's, and a
`1_2_yosys.v` that equals the start's once the clone's path in its source attributes is replaced, so the start stands
for the RTL of that commit. The stage runner's digest of the synthesis inputs changes with the comment, so `make
pktbuf-drop-start` on an earlier build folder builds the start again.

| Figure | Start |
|---|---|
| Placed cells (no fill) | 36,540 |
| Setup WNS / TNS, slow (signoff) | -0.4379 / -7.328 ns, 59 of 4,630 endpoints |
| Hold WNS / TNS, fast (signoff) | +0.0491 / 0 ns |
| Setup WNS fast, hold WNS slow (signoff) | +2.5686 ns, +0.1788 ns |
| Signoff timing groups | all pass but slack |
| Signoff crossings | 5 of 6 items pass; the core reset's synchroniser fails (below) |
| Antenna, signoff's check | 5 nets, on Metal3 (worst `bank_data[26]`, ratio 410 against 200) |
| Antenna, strict kit deck | 170 markers (Ant.b, Metal3 to TopMetal2, 34 each) |
| Density, kit deck in signoff | 9 global rules fail (no fill yet) |
| Density windows out (kit and LEF windows) | 1,027 |
| Single-cut signal vias | 241,542 (Via1 107,105, Via2 100,628, Via3 18,778, Via4 15,031) |
| Router's checker | 0 markers |

The start misses setup. Its worst path runs from the core link's run signal (`u_core_link.u_sync.out[1]`) through
the ingress checker's enables to `gen_ingress[3].u_ingress.word[14]`, the kind of path that limited the drop's
earlier trials and the full block's period. The repair's rounds on the routed layout's extraction:

| Round | Setup WNS on entry | Cells new, resized or moved | Nets routed again | Result |
|---|---|---|---|---|
| 1 | -0.941 ns | 107, 9 removed | 626 | routed |
| 2 | -0.518 ns | 45 | 376 | routed |
| 3 | -0.438 ns | | | no legal site for one changed cell (DPL-0036) |

The earlier RTL's start (below) entered the repair at -0.13 ns and met in its second round. The first build of the
mended RTL stopped with the third round's legalisation error. The repair now ends its rounds there and keeps the
second round's layout, which signoff reads at -0.4379 ns. More rounds, another express site or another period were
not tried. lihir's timing bars count from this start as it is, so they ask that its setup hold within the
tolerance rather than meet.

The crossing check, run on the drop for the first time here, fails the core reset's synchroniser in the core
clock domain: `u_core_reset.stage`, the first flop, feeds the ten copies of the second flop
(`pktbuf_reset_tree.sv`, from trial `d4`), so a first flop that goes metastable at the reset's release can release
the copies one cycle apart. The RTL of the reset tree is unchanged since the earlier start, which had the same
structure and was not judged on crossings.

## Start before the scheduler repair, 7.3 ns

The dropped pktbuf is built by pktbuf's stage runner from `designs/pktbuf_drop/flow/config.mk`, which includes the
release's frozen settings, keeps the 12 SRAMs at their frozen sites and puts the express queue's SRAM at
`PKTBUF_EXPRESS_SITE`. The tries `d1` to `d5` are at the frozen core period of 7.3 ns, and `d6` to `d10` at 7.4, 7.5, 7.8,
7.9 and 8.1 ns, after the RTL and the site had been tried; `d11` to `d16` repair the routed layout of `d5` at 7.3 ns,
and the start adopted at 7.3 ns is `d16`'s settings built by the make target. Each is judged by `signoff run signoff/pktbuf_drop.toml
--only timing`; from `d4` on the trial builds in `build/pktbuf_drop_trials/TRIAL` (`tclsh
designs/pktbuf/flow/stages.tcl designs/pktbuf_drop/flow/config.mk build/pktbuf_drop_trials/TRIAL CORES
VARIABLE=VALUE`), and the configuration is copied there with its paths, and its period where it differs, pointed at
the trial. Trials of earlier sessions at two express sites were not judged by signoff and their data is lost, so they
are not counted here.

## Trials

| Trial | RTL | Express site | Setup WNS / TNS slow | Hold WNS fast | Cells | Stage times | Result |
|---|---|---|---|---|---|---|---|
| `d1` | commit 5f17967 | 1880.16 283.50 R0 | -0.779 ns, 5 of 4,597 endpoints | +0.060 ns | 29,453 cells at the floorplan | synth 67, floorplan 40, place 550, cts 217, grt 534, route 1,795, finish 114, gds 12 s (55 min on 8 cores beside two other flows) | fails |
| `d2` | commit 80b6239, every express SRAM input from a register | 1880.16 283.50 R0 | -0.392 ns, 121 of 4,621 endpoints | +0.036 ns | 29,445 cells at the floorplan | synth 60, floorplan 71, place 490, cts 278, grt 693, route 3,082, finish 354, gds 39 s (85 min on 6 cores, load 15 to 44) | fails |
| `d3` | commit 76eedfb, a page returned from registered flags | 1880.16 283.50 R0 | -1.445 ns, 169 of 4,621 endpoints | +0.022 ns | 29,357 cells at the floorplan | synth 54, floorplan 40, place 348, cts 443, grt 540, route 2,194, finish 197, gds 19 s (64 min on 10 cores, load 11 to 42) | fails |
| `d4` | commit 1b59153, a copy of the core reset's release flop per part of the core | 1880.16 283.50 R0 | -1.394 ns, 51 of 4,630 endpoints | +0.051 ns | 29,337 cells at the floorplan | synth 63, floorplan 36, place 435, cts 125, grt 459, route 1,757, finish 146, gds 18 s (50 min on 10 cores, load 11 to 25) | fails |
| `d5` | commit 1b59153 | 2202.24 283.50 R0, the band's right end | -0.284 ns, 47 of 4,630 endpoints | +0.043 ns | 29,337 cells at the floorplan | synth 65, floorplan 46, place 726, cts 229, grt 412, route 1,736, finish 211, gds 18 s (57 min on 10 cores, load 15 to 25) | fails |
| `d6` | commit 1b59153, core period 7.4 ns | 2202.24 283.50 R0 | -0.616 ns, 165 of 4,630 endpoints | +0.063 ns | 29,337 cells at the floorplan | synth 114, floorplan 72, place 533, cts 601, grt 445, route 2,202, finish 143, gds 15 s (69 min on 7 cores beside `d7` and CI) | fails |
| `d7` | commit 1b59153, core period 7.5 ns | 2202.24 283.50 R0 | -0.262 ns, 60 of 4,630 endpoints | +0.033 ns | 29,337 cells at the floorplan | synth 115, floorplan 72, place 577, cts 188, grt 471, route 1,897, finish 166, gds 15 s (59 min on 7 cores beside `d6` and CI) | fails |
| `d8` | commit 1b59153, core period 7.8 ns | 2202.24 283.50 R0 | -0.033 ns, 1 of 4,630 endpoints | +0.024 ns | 29,337 cells at the floorplan | synth 66, floorplan 52, place 499, cts 145, grt 491, route 2,451, finish 162, gds 19 s (65 min on 5 cores beside two other runs, load 9 to 30) | fails by 33 ps |
| `d9` | commit 1b59153, core period 7.9 ns | 2202.24 283.50 R0 | -0.177 ns, 8 of 4,630 endpoints | +0.025 ns | 29,337 cells at the floorplan | synth 83, floorplan 53, place 334, cts 213, grt 499, route 2,510, finish 235, gds 21 s (5 cores beside two finishing runs and CI) | fails |
| `d10` | commit 1b59153, core period 8.1 ns | 2202.24 283.50 R0 | -0.127 ns, 22 of 4,630 endpoints | +0.046 ns | 29,337 cells at the floorplan | synth 63, floorplan 52, place 396, cts 150, grt 412, route 1,631, finish 193, gds 18 s (8 cores beside a judge) | fails |
| `d11` | commit 1b59153, `d5`'s routed layout repaired on its extraction (margin 0.1 ns) and routed again | 2202.24 283.50 R0 | -0.211 ns, 51 of 4,630 endpoints | +0.045 ns | 29,337 cells at the floorplan, 10 buffers added | repair 10 s, global route 6 s, detailed route 751 s on 14 threads, alone | fails |
| `d12` | commit 1b59153, as `d11` with a margin of 0.4 ns | 2202.24 283.50 R0 | -0.333 ns, 87 of 4,630 endpoints | +0.040 ns | 29,337 cells at the floorplan, 86 buffers added | repair 36 s, global route 6 s, detailed route 747 s on 14 threads, alone | fails |
| `d13` | commit 1b59153 and the hook's held reroute before it routed the nets beside changed cells: the repair at a margin of 0.4 ns inside the flow, only the changed nets routed again with every other net held | 2202.24 283.50 R0 | -0.566 ns, 109 of 4,630 endpoints | +0.043 ns | 29,337 cells at the floorplan, 86 buffers added | place 206, cts 122, grt 204, route 1,371 (detailed route 521, repair and reroutes about 800), finish 90 s on 6 to 8 cores | fails |
| `d14` | `d13`'s routed layout before the repair, repaired at a margin of 0.1 ns | 2202.24 283.50 R0 | -0.130 ns, 7 of 4,630 endpoints | +0.043 ns | 20 cells new, resized or moved | repair and reroute of 114 nets about 6 min on 7 cores | fails |
| `d15` | as `d14`, by sizing and pin swaps alone | 2202.24 283.50 R0 | -0.115 ns, 2 of 4,630 endpoints | +0.043 ns | 15 cells resized or moved | repair and reroute of 99 nets about 6 min on 7 cores | fails |
| `d16` | a second round of `d15`'s repair on `d15`'s routed layout | 2202.24 283.50 R0 | +0.039 ns, none | +0.043 ns | 6 cells resized or moved, 1 removed | repair and reroute of 63 nets about 5 min on 8 cores | meets |

## d1

`make pktbuf-drop-start` on an otherwise shared machine, then signoff's timing group:

    FAIL  electrical   9 of 10 items passed
            fail slew/func/slow_1p08V_125C: 1 pins over; worst u_express_queue/A_DIN[2] 0.6187 ns (at most 0.5952)
    FAIL  slack        20 of 21 items passed
            fail setup/func/slow_1p08V_125C: -0.77867 ns (at least 0), u_express.held_port[0]$_DFFE_PN0P_/Q to u_express_queue/A_DIN[3]; 5 of 4597 endpoints miss, by 2.238 ns in all
    FAIL  clocks       7 of 8 items passed
            fail slew/func/typ_1p20V_25C: 311.08 ps (at most 150), gen_egress[3].u_fifo.rd_bin[0]$_SDFFE_PN0P_/CLK; 1 of 4148 pins over

Every failing setup endpoint is a pin of the express SRAM. The worst path runs from the registered commit port
through the queue-full test, the access round robin and the write data multiplexer, and then through two hold delay
cells (0.76 and 0.60 ns, for the SRAM's hold time at the fast corner) and a 200 fF wire to `A_DIN`:

    u_express.held_port[0]$_DFFE_PN0P_/Q   2.939
    place14745/X (sg13g2_buf_1)             7.030   181.8 fF
    hold18887/X (sg13g2_dlygate4sd3_1)      8.154
    hold18888/X (sg13g2_dlygate4sd3_1)      8.819
    place14092/X (sg13g2_buf_2)             9.347   200.7 fF
    u_express_queue/A_DIN[3]                9.962   slack -0.779

The express queue drives its SRAM from the access round robin's combinational grant (`pktbuf_express.sv`), so the
hold cells come on top of a full cycle of logic. The next trial registers the express SRAM's inputs.

## d2

With the express SRAM's inputs registered, no path into the express SRAM fails, and the electrical and clock
groups pass. The clock slew of `d1` came from one port-clock register that the tree left as a cluster of its own on
a 1.2 mm branch, and this placement did not repeat it. Setup at slow now misses on 121 endpoints of release logic:

    fail setup/func/slow_1p08V_125C: -0.3923 ns (at least 0), gen_egress[1].u_scheduler.room$_DFF_PN0_/Q to u_allocator.free[23]$_DFFE_PN1P_/D; 121 of 4621 endpoints miss, by 17.93 ns in all

The path crosses the die from an egress scheduler to the page allocator through 17 gates, with a `sg13g2_nor3_1`
into 57 fF (0.98 ns) and a `sg13g2_nor2_1` into 63 fF (0.83 ns) that repair left alone. The drop's scheduler is its
own module, with the express state added, and the release's start met 7.3 ns with 192 ps to spare, so both the
changed scheduler and this placement may cause the miss; the path was not compared with the release's. No further
trial was run in this session. The next would register the scheduler's `room` path into the allocator or try the
express SRAM at another free site, and the frozen period stays 7.3 ns.

## d3

The return of a page now comes from the readout's registered flags a cycle after the last read's grant, so the
path of `d2` from the room flag through the bank arbiters into the free list is gone (the bench's 12 runs pass, and a
copy that returned a page at every arriving word failed all 12). The placement changed with it, and signoff's
timing group failed further:

    fail setup/func/slow_1p08V_125C: -1.4446 ns (at least 0), gen_ingress[2].u_ingress.commit_port[1]$_DFFE_PN0P_/Q to gen_egress[3].u_scheduler.deficit[0]$_DFFE_PN0P_/D; 169 of 4621 endpoints miss, by 75.99 ns in all
    fail slew/func/slow_1p08V_125C: 2 pins over; worst gen_ingress[2].u_fifo.memory[2][21]$_DFFE_PP_/D 3.063 ns (at most 2.507)

The worst path runs from an ingress port's commit register through the commit arbitration of the far egress
scheduler and its `emptied` test into a flow's deficit, the path that the release also has. Three weak cells drive
long wires on it (the commit register into 180 fF, 1.05 ns, and two `sg13g2_o21ai_1` into 75 and 85 fF, about 1 ns
each). The flow's own repair did not reach it: its setup repair after clock tree synthesis ended at -0.755 ns and
after global routing at -0.554 ns (with the 0.3 ns margin), while the release's ended at +0.209 and +0.300 ns, and
its finish report put the core reset's recovery path first (-0.95 ns through a chain of `sg13g2_buf_1`, each driving
eight reset pins). Signoff, with clock reconvergence pessimism removed, meets that recovery path by 1.64 ns.

The next trial `d4` (commit 1b59153) gives the core reset's second synchroniser flop a copy for each part of the core,
so that the flow's repair no longer works on one buffer chain across the die. The commit path into the deficit is
unchanged; registering it would change the scheduler's timing, which the specification and the bench state.

## d4

With a copy of the reset's release flop for each part of the core, the flow's setup repair ended at +0.283 ns after
clock tree synthesis and +0.301 ns after global routing, as the release's did (+0.209 and +0.300 ns). The routed
layout still missed in signoff, now on a path inside one ingress port:

    fail setup/func/slow_1p08V_125C: -1.3941 ns (at least 0), gen_ingress[2].u_ingress.words[2]$_DFFE_PN0P_/Q to gen_ingress[2].u_ingress.crc[11]$_DFFE_PN0P_/D; 51 of 4630 endpoints miss, by 41.75 ns in all
    fail slew/func/slow_1p08V_125C: 1 pins over; worst u_express_queue/A_ADDR[3] 0.6043 ns (at most 0.5952)

The path is the release's checksum logic, a chain of 14 `xor2`/`xnor2` cells whose outputs each carry 20 to 50 fF,
so the port's logic lies spread out. The flow's own finish report puts the bank reset copy's recovery path first
(-0.98 ns to `bank_data[186]`), which signoff does not flag.

| Trial | Wire after global routing | Wire after detailed routing |
|---|---|---|
| release | 2,739,283 um | 2,170,421 um |
| `d2` | 2,860,524 um | 2,253,072 um |
| `d3` | 3,227,032 um | 2,562,460 um |
| `d4` | 2,941,063 um | 2,361,749 um |
| `d5` | 2,882,980 um | 2,281,044 um |
| `d6` (7.4 ns) | 2,870,287 um | 2,272,213 um |
| `d7` (7.5 ns) | 2,895,278 um | 2,289,243 um |
| `d8` (7.8 ns) | 2,896,221 um | 2,293,342 um |
| `d9` (7.9 ns) | 2,869,135 um | 2,268,153 um |
| `d10` (8.1 ns) | 2,909,930 um | 2,308,618 um |
| `d11` (`d5` routed again) | 2,904,609 um | |
| `d12` (`d5` routed again) | 2,907,504 um | |

Each of the four trials failed on another path of release logic or of the drop's own, by 0.39 to 1.44 ns, and each
routed 4 to 18% more wire than the release. The express memory (236.8 x 118.78 um) with its 40 um halo takes
0.063 mm2 of the logic band, which the release's
logic had to itself, and the placements differ from trial to trial more than the paths that each fix removed. No
start is adopted. The next tries would move the express memory to an end of the logic band, which leaves the band
whole between the banks, or, with the RTL and the site tried, lengthen the core period above 7.3 ns.

## d5

The express memory moved to the right end of the logic band (placed at 2202.66 283.50, its right edge 0.38 um inside
the core), so the band between the banks is whole. The flow's setup repair ended at +0.135 ns after clock tree
synthesis and +0.035 ns after global routing, the routed layout carries 5% more wire than the release's, and signoff
passed every group of its timing run but slack, by the smallest miss of the five trials:

    fail setup/func/slow_1p08V_125C: -0.28446 ns (at least 0), gen_egress[3].u_scheduler.release_page[0]$_DFFE_PN0P_/Q to gen_ingress[0].u_ingress.crc_match$_DFFE_PN0P_/D; 47 of 4630 endpoints miss, by 2.636 ns in all

The path runs from a readout's page register through the bank arbitration into a far ingress port, with an
`sg13g2_inv_1` into 194 fF (1.04 ns) and an `sg13g2_nand4_1` into 77 fF (1.19 ns) that the repair left alone.

With the RTL tried three times and the site twice, the period is lengthened next: `d6` at 7.4 ns and `d7` at 7.5 ns,
both with the express memory at the band's right end, run side by side on 7 cores each.

## d6, at 7.4 ns

    fail setup/func/slow_1p08V_125C: -0.61568 ns (at least 0), gen_egress[2].u_scheduler.release_page[0]$_DFFE_PN0P_/Q to gen_ingress[2].u_ingress.word[24]$_DFFE_PN0P_/D; 165 of 4630 endpoints miss, by 48.58 ns in all

The worst path is of the kind of `d5`'s, from a readout's page register through the bank arbitration into an ingress
port, and signoff's period check fails on the frozen limit of 7.3 ns as for `d7`.

## d7, at 7.5 ns

With the period 0.2 ns longer and the site of `d5`, the flow's setup repair ended at +0.295 ns after global routing,
and signoff's timing group (its configuration copied with the period at 7.5 ns) still missed:

    fail setup/func/slow_1p08V_125C: -0.26228 ns (at least 0), gen_ingress[2].u_ingress.words[2]$_DFFE_PN0P_/Q to gen_ingress[2].u_ingress.crc[13]$_DFFE_PN0P_/D; 60 of 4630 endpoints miss, by 4.464 ns in all
    fail period/func: clk_core: 7.5 ns (at most 7.3, [[timing.clock]] period_ns)

The second line is the frozen limit of the block's signoff limits, which a longer period breaks by design. The worst
path is again the checksum chain of ingress port 2 (10 `xor2`/`xnor2` cells), as in `d4`, so 0.2 ns more of period
bought less than the placement lost.

## d8, at 7.8 ns

We first compared the placed databases of the release and of `d5`. The drop does not pull the ingress ports and the
bank arbitration apart. In `d5` the centres of the ingress ports' logic lie at x = 480 to 570 um and those of the bank
arbiters at 570 to 1,620 um, closer together than in the release (590 to 780 and 680 to 1,790 um), and their nets are
no longer (338,000 and 652,000 um of half-perimeter at placement, against 370,000 and 659,000 um). The express queue's
logic (1,187 cells) sits in the middle of the band. It takes 19 register bits from each ingress port, reaches 73
registers of each port through its commit grant and 14 of each scheduler, and no path joins it to a bank arbiter. Its
own nets, about 80,000 um, account for the drop's extra wire (60,000 um more half-perimeter than the release at
placement).

What differs is the room, read from the floorplan, placement and final databases and the placer's log:

| | Release | `d5` |
|---|---|---|
| Rows | 768,300 um2 | 711,700 um2 |
| Cell area at the floorplan | 405,500 um2 | 430,100 um2 |
| Utilisation at global placement, target density 0.72 | 58.3% | 67.1% |
| Free area that the placer spreads (fillers) | 105,100 um2 | 35,100 um2 |
| Highest target density of the routability passes | 0.80 | 0.87 |
| Weighted congestion at the end of placement | 1.096 | 1.159 |
| Rows taken by the routed cells | 65.2% | 74.0% |
| Nets over 300 um driven by a logic cell of size 1 | 338 | 522 |

The thirteenth memory and its halo take 7.4% of the rows and the drop's logic is 6.1% larger, so the placer has a
third of the release's free area, and its routability passes, with nothing to spread into, raised the target density
instead. The flow's repair reached its margin at global routing in most trials (+0.27 to +0.30 ns, `d5` +0.035 ns),
and signoff then read 0.32 to 1.70 ns less on the routed layouts, against 0.11 ns in the release. The worst paths of
`d5` and `d6` begin with a readout page's bank decode, where an `sg13g2_inv_1` or `sg13g2_nor2_1` drives 148 to 194 fF
towards the arbiters. In `d5` no repair step resized that inverter between placement and routing.

No site or RTL change within the drop gives the room back. Every site in the band that keeps 62 um of rows in front of
both memory rows removes at least 55,000 um2 of rows, the least at the band's end where `d5` has it. A site that
shares its halo with a memory row puts the express memory 40 um in front of another memory's pins (bank 3 or bank 7 at
the band's end), where `read_registers.tcl` places a bank's read registers. The added cells are the express class
itself. An RTL change retimes one kind of path, while the trials failed in turn on the CRC, on a readout page through
the arbiters and on the core link's run through the arbiters, each by 0.2 to 0.7 ns counted at 7.3 ns. `d8` therefore
lengthens the core period. The band-end layouts would have met at about 7.58 (`d5`), 8.02 (`d6`) and 7.76 ns (`d7`),
period plus miss, so 7.8 ns covers two of them and 7.6 ns one. From the worktree root:

    env -u MAKEFLAGS tclsh designs/pktbuf/flow/stages.tcl designs/pktbuf_drop/flow/config.mk $PWD/build/pktbuf_drop_trials/d8 5 "PKTBUF_EXPRESS_SITE=2202.24 283.50 R0" PKTBUF_CORE_PERIOD=7.8

Synthesis gave the same netlist as at 7.3 ns. The flow's setup repair ended at +0.183 ns after clock tree synthesis
and +0.275 ns after global routing. Signoff's timing group, with its configuration and `design.json` copied into the
trial at 7.8 ns and `--out build/pktbuf_drop_trials/d8/signoff_timing`, met hold at every corner (+0.024 ns at fast)
and missed setup at slow on one endpoint:

    fail setup/func/slow_1p08V_125C: -0.032581 ns (at least 0), u_core_link.u_sync.out[1]$_DFF_PN0_/Q to gen_egress[3].u_scheduler.index[5]$_DFFE_PN0P_/D; 1 of 4630 endpoints miss, by 0.03258 ns in all
    fail period/func: clk_core: 7.8 ns (at most 7.3, [[timing.clock]] period_ns)
    figures: period_ns=7.8 setup_slack_ns=-0.032581 hold_slack_ns=0.024095 timed_endpoints=7847 exceptions=6 excepted_endpoints=662 max_delays_ns=7.8

The path runs from the core link's run through an ingress port's write request, a bank arbiter and its read grant into
a scheduler's readout index, 33 cells and 7.05 ns after the register, with no single slow stage (the slowest a
`sg13g2_nor3_2` and a `sg13g2_nor4_2` into 73 and 54 fF, 0.70 and 0.79 ns). The next paths are the CRC (+0.095 ns) and
the core link's run into a CRC register (+0.116 ns). Even 0.5 ns of period left the drop short, so no start is
adopted.

## d9, at 7.9 ns

With `d8` 33 ps short at 7.8 ns, the next step of 0.1 ns was tried on the same netlist and site
(`PKTBUF_CORE_PERIOD=7.9`, trial folder `build/pktbuf_drop_trials/d9`, signoff's configuration copied at 7.9 ns):

    fail setup/func/slow_1p08V_125C: -0.1765 ns (at least 0), gen_ingress[3].u_ingress.words[4]$_DFFE_PN0P_/Q to gen_ingress[3].u_ingress.crc[22]$_DFFE_PN0P_/D; 8 of 4630 endpoints miss, by 0.4375 ns in all
    fail period/func: clk_core: 7.9 ns (at most 7.3, [[timing.clock]] period_ns)

Hold met at every corner (+0.025 ns). The worst path is the checksum chain of an ingress port again, as in `d4` and
`d7`, and the miss is five times `d8`'s at a period 0.1 ns longer. The trials at 7.5, 7.8 and 7.9 ns missed by
0.262, 0.033 and 0.177 ns, so what the placement and routing move between trials is larger than a step of the
period, and no start is adopted.

## d10, at 8.1 ns

The band-end trials at 7.5, 7.8 and 7.9 ns would have met at about 7.76, 7.83 and 8.08 ns (period plus miss), so
`d10` took 8.1 ns, the shortest step above all three:

    fail setup/func/slow_1p08V_125C: -0.12708 ns (at least 0), gen_ingress[0].u_ingress.header_express$_DFFE_PN0P_/Q to gen_ingress[3].u_ingress.gen_counter[0].u_counter.value[24]$_DFFE_PN0P_/D; 22 of 4630 endpoints miss, by 1.347 ns in all
    fail period/func: clk_core: 8.1 ns (at most 7.3, [[timing.clock]] period_ns)

Hold met (+0.046 ns). The worst path is the drop's own, from ingress port 0's express flag into a counter of ingress
port 3, so 0.8 ns of period above the frozen 7.3 ns has not bought a start, and the period is not lengthened further
in this way.

## d11 and d12, a timing repair on the routed layout

The trials lost 0.3 to 1.7 ns between the flow's last repair, which works on global-routing estimates, and signoff
on the routed layout. `designs/pktbuf_drop/flow/post_route_repair.tcl` repairs on the routed layout instead: it
extracts the layout as signoff does (the kit's OpenRCX rules, signoff's cut resistances, the capacitance scaled by
1.12 at slow and 0.88 at fast), repairs setup and then hold, legalises the changed cells with every other cell
locked, and routes again. It runs as the flow's hook after detailed routing when `PKTBUF_POST_ROUTE_REPAIR=1`. For
these trials it ran on `d5`'s routed database (`5_2_route.odb`, 7.3 ns), copied into `build/pktbuf_drop_trials/d11`,
in the flow's own session setup, by

    make -C $FLOW_HOME DESIGN_CONFIG=designs/pktbuf_drop/flow/config.mk WORK_HOME=build/pktbuf_drop_trials/d11 \
      PKTBUF_POST_ROUTE_REPAIR=1 run RUN_SCRIPT=TRIAL.tcl

with `TRIAL.tcl` loading `5_2_route.odb` with `5_1_grt.sdc`, sourcing the hook and writing `5_2_route.odb`, then
`do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds` and signoff's timing group as for `d5`. Both trials ran
with nothing else on the machine; `d12` replaced `d11` in the same folder.

The extraction agreed with signoff: -0.284 ns of setup WNS and -2.64 ns of TNS at slow, against signoff's -0.28446
and -2.636 on `d5`. The hook's first forms failed in the tools, each seen in its log:

- With the incremental global route begun, the buffering moves stopped with RSZ-0074 (a tree built from global
  routes read back from the database reached 1 of 3 pins). Sizing and pin swaps alone stalled at -0.059 ns.
- Without it, the global router's callback crashed in `addDirtyNet` on the first resized cell. Clearing every
  signal net's wires and guides first, with the extraction already read, let the repair run in full: 10 cells
  resized, 10 buffers, 11 pin swaps, +0.028 ns on the extraction.
- Routing only the changed nets again, the others keeping their wires, stopped the router with DRT-1010 (a slanted
  segment) on nets whose DEF is upright and level: the router misreads a wire point that gives its own extension,
  which it writes where it ends a wire on an off-grid memory or port pin. With those 2,330 nets routed again too,
  its first pass found 321,903 violations, and the run was stopped.

So every signal net is routed again. `d11` (setup margin 0.1 ns) missed in signoff by 0.211 ns on 51 endpoints,
on a path from an egress scheduler's room flag into its arriving bank; `d12` (margin 0.4 ns: 101 cells resized, 86
buffers, 52 pin swaps, +0.030 ns on the extraction) missed by 0.333 ns on 87 endpoints, from the core link's run into
an ingress word register:

    fail setup/func/slow_1p08V_125C: -0.21103 ns (at least 0), gen_egress[0].u_scheduler.room$_DFF_PN0_/Q to gen_egress[0].u_scheduler.arriving_bank[1]$_DFFE_PN0P_/D; 51 of 4630 endpoints miss, by 3.359 ns in all
    fail setup/func/slow_1p08V_125C: -0.33348 ns (at least 0), u_core_link.u_sync.out[1]$_DFF_PN0_/Q to gen_ingress[3].u_ingress.word[28]$_DFFE_PN0P_/D; 87 of 4630 endpoints miss, by 10.37 ns in all

A new route of the same placement moves the block's paths by as much as the repair gains, so the repair is lost to
the route that follows it. The larger margin did not raise the other paths: the repair's sum of slack below the
margin stayed at -98.4 ns. The hook is kept in the flow, off by default.

## d13 to d16, the repair with every other net held

The driver's reroute routes the nets that a finishing run edited with every other net held in its own wires as a
special net, whose shapes it rebuilds from each wire point with its own extension, so the router never reads those
points. The hook now uses it (commit 637a96c): it writes the routed layout as DEF before the repair, takes back the
routed statement of every net that the repair left alone and whose cells did not change, and routes again only the
nets that the repair changed, those on a new, resized or moved cell, and the held nets whose wires on Metal1 or
Metal2 pass within 0.5 um of such a cell; a held net that a marker of the reroute names joins the next pass. A
session of its own then reads the LEFs and the repaired DEF and writes `5_2_route.odb`. On our test block crcsum, with
a setup margin of 2 ns to force changes, 151 cells changed and 445 nets were routed again in one pass without a
marker; without the nets beside the changed cells the first pass left 73 markers (68 shorts on Metal2 between a
changed cell's pin access and a held wire above it) and took 14 minutes on 2 threads.

`d13` ran a form of the hook that did not yet route the nets beside changed cells, inside the flow at the margin of `d12`, 0.4 ns. The flow's detailed route gave `d5`'s layout
again (-0.284 ns and -2.64 ns on the hook's extraction), and the repair reached +0.030 ns on its extraction with 101
cells resized, 86 buffers and 52 pin swaps; 467 nets were routed again in three passes. Signoff read -0.566 ns on 109
endpoints, with the worst path through 49 `rebuffer` cells in series that the repair had strung on one side path
into `gen_egress[0].u_scheduler.queued[8]` while the worst slack stayed at +0.081 ns from its 70th iteration on:

    fail setup/func/slow_1p08V_125C: -0.56631 ns (at least 0), u_core_link.u_sync.out[1]$_DFF_PN0_/Q to gen_ingress[3].u_ingress.word[28]$_DFFE_PN0P_/D; 109 of 4630 endpoints miss, by 28.69 ns in all

The repair's table shows +0.042 ns after 20 iterations with 8 buffers, so the margin of 0.4 ns bought only the
chain. `d14` and `d15` ran the hook of commit 637a96c's first round again on `d13`'s routed database before the repair
(`5_2_route_unrepaired.odb`), each in a copy of the trial, by `make run` with a script that loads it and sources the
hook, then the flow's steps after detailed routing and signoff's timing group:

    fail setup/func/slow_1p08V_125C: -0.13036 ns (at least 0), gen_ingress[1].u_ingress.words[3]$_DFFE_PN0P_/Q to gen_ingress[1].u_ingress.crc[15]$_DFFE_PN0P_/D; 7 of 4630 endpoints miss, by 0.5367 ns in all
    fail setup/func/slow_1p08V_125C: -0.11477 ns (at least 0), gen_ingress[1].u_ingress.words[4]$_DFFE_PN0P_/Q to gen_ingress[1].u_ingress.crc[10]$_DFFE_PN0P_/D; 2 of 4630 endpoints miss, by 0.1232 ns in all

Both repairs reached +0.03 ns on their extraction, at a margin of 0.1 ns (`d14`, 20 cells changed) and by sizing and
pin swaps alone (`d15`, `-skip_buffering -skip_gate_cloning`, 15 cells), and both lost 0.13 to 0.16 ns to the
routes of the nets that they changed, which the repair had estimated from their pins. The rest of the block kept
its wires, so what remained was the repair's own estimate: `d16` ran `d15`'s repair once more on `d15`'s routed
layout, whose extraction showed the real routes, and signoff's timing group passed every check:

    figures: period_ns=7.3 setup_slack_ns=0.039178 hold_slack_ns=0.042976 timed_endpoints=7847 exceptions=6 excepted_endpoints=662 max_delays_ns=7.3

The hook now repeats its round on what the round before routed, up to three rounds, and stops when its extraction
meets setup and hold; it is on by default with `d16`'s settings (sizing and pin swaps, margin 0.1 ns, hold margin 0).
The adopted start is not `d16` itself but the block built by `make pktbuf-drop-start` with those settings.

## The adopted start

`make pktbuf-drop-start` at commit 00df802, in a clean clone of this repository with an empty build folder, on 8
cores beside the full block's judge and pktparse's tolerance, built the block with the hook on by default. Its
detailed route gave `d5`'s layout again, round 1 changed the 15 cells of `d15` and routed 99 nets again, round 2
read -0.1148 ns on its extraction (signoff had read -0.11477 on `d15`), changed 6 cells and routed 63 nets, and
round 3 read +0.0392 ns of setup and stopped. `6_final.odb` was byte for byte that of `d16` (sha256
`38c4787dd94089fc...`), and signoff's timing group passed every check (`signoff run signoff/pktbuf_drop.toml --only
timing`):

    PASS  slack        21 of 21 items passed, 51 s
    figures: period_ns=7.3 setup_slack_ns=0.039178 hold_slack_ns=0.042976 timed_endpoints=7847 exceptions=6 excepted_endpoints=662 max_delays_ns=7.3

The baseline's full signoff run on that start then failed its grid check: 71,144 supply pins on no net, because the
hook makes the routed database from DEF, which does not carry the cells' supply connections. Commit 5ba9d54 writes
them out and joins them again; its build failed in round 2, where a removed cell had changed VDD's pin list and sent
VDD to the reroute, which commit 703bd83 mended. That build's signoff run still found the 57,286 supply pins of the
fillers that the flow places after the hook on no net, since the database made from DEF had lost the block's global
connection rules, which commit adf9cf2 carries over. None of these changed the layout's shapes or timing.

`make pktbuf-drop-start` at commit adf9cf2, in the same clone, kept synthesis to global routing by their stamps and
built the route stage again (1,005 s on 12 cores, beside CI run 19), with the same rounds, counts and extraction
figures as at 00df802. Every one of the 129,831 supply pins of its `6_final.odb` (sha256 `ab3f21de4cd9fdad...`) is on
its net. This is the adopted start.

The drop's sources and settings were frozen at that commit in `tests/frozen/pktbuf_drop.sha256`, written again with
each of the three mends of the hook and before the baseline, tolerance or replay ran on the adopted start. The hook
sources the driver's files, which are lihir's own and not frozen: their digest is part of every stage's inputs, so
a change to the driver builds the start again, and the judge's comparison is then made on what that driver built.

## Where the trials stand

Twelve trials missed by 0.03 to 1.44 ns, on six kinds of path: the express memory's inputs (`d1`), a readout's page
register or room flag through the bank arbitration into the free list or an ingress port (`d2`, `d5`, `d6`), an
ingress commit into a far scheduler's deficit (`d3`), an ingress port's checksum chain (`d4`, `d7`, `d9`), the core
link's run through a bank arbiter into a scheduler (`d8`), and an ingress port's express flag into another port's
counter (`d10`). Every path but the first and the last is release logic that met at 7.3 ns in the release's start,
and every trial routed 4 to 18% more wire than the release. The express queue's logic does not draw the ingress
ports or the arbiters apart (`d8`). The drop's logic has 7.4% fewer rows and 6.1% more area, so it is placed at 67%
instead of 58% and routed at 74% instead of 65% of the rows, and its routed layouts lose 0.3 to 1.7 ns against the
flow's last estimate. The closest start, `d8`, missed by 33 ps at 7.8 ns, `d9` by 177 ps at 7.9 ns and `d10` by 127
ps at 8.1 ns. A repair on the routed layout's own extraction (`d11`, `d12`) gained what it aimed at, but the new
route that it needs, since the router cannot route the changed nets alone around its own wires here, lost it again.
The repair with every other net held (`d13` to `d16`) keeps the block's wires, so only its own estimate of the nets
that it changes separates it from signoff, and a second round on the routed result closes that: the start at the
frozen 7.3 ns meets setup by 39 ps and hold by 43 ps.
