# Routed start of pktparse

The start is pktparse placed and routed by the stock flow (`designs/pktparse/flow/config.mk`, run by pktbuf's
`stages.tcl`) at the shortest clock period, in steps of 0.1 ns, at which signoff's timing group passes on the routed
layout. Trials run side by side in `build/pktparse_trials/NAME` with `make pktparse-trial TRIAL=NAME PERIOD=P
PKTPARSE_CORES=3` and are judged with `make pktparse-trial-timing`, which runs `signoff run ... --only timing` on a
copy of `signoff/pktparse.toml` that points at the trial. The machine was shared with other flow runs (load average 35
to 45 on 15 cores), so stage times are long.

## Trials

| Trial | RTL and floorplan | Period | Setup WNS / TNS slow | Hold WNS / TNS fast | Cells (synth, placed) | Utilisation | Stage times | Result |
|---|---|---|---|---|---|---|---|---|
| `p4p0`, `p5p0`, `p6p0` | first RTL (d08703d), die 980 x 985 um | 4.0, 5.0, 6.0 ns | | | 35,973 (25,065 without ABC's buffers) | 70 to 74% after placement | synth 234 to 238 s, floorplan 121 to 124 s | stopped in the tree's repair, see below |
| `r4p0`, `r5p0`, `r6p0` | registered checks and events (3dbe0b2), die 1050 x 1055 um | 4.0, 5.0, 6.0 ns | | | 34,780 (24,128 without ABC's buffers) | 58 to 61% after placement, 63, 65 and 67% after the tree | synth 144 s, floorplan 97 s, place 777 to 823 s, cts 296 s | stopped after the tree: at 6.0 ns the repair ended at -0.78 ns on the checksum's sum (flow's WNS -1.02 ns) |
| `s5p0`, `s5p5` | two-word checksum (af75e3b) | 5.0, 5.5 ns | | | 35,084 (24,352 without ABC's buffers) | | synth 169 to 185 s, floorplan 112 to 119 s, place 775 to 784 s, cts 355 to 459 s, grt 1,918 to 2,074 s | stopped in detailed routing once `s6p0` showed the read multiplexer's limit; repair at global routing ended at +0.130 and +0.085 ns |
| `s6p0` | two-word checksum (af75e3b) | 6.0 ns | -0.047 / -0.047 ns (1 of 5,705 endpoints) | +0.105 / 0 ns | 35,084 | 62% (635,495 um2) | synth 175, floorplan 116, place 765, cts 317, grt 1,815, route 5,201, finish 241, gds 15 s | fails, read address into the read data register |
| `t6p0` | two-stage register reads, registered writes, skid register (c482de0) | 6.0 ns | -0.050 / -0.064 ns (3 of 6,113 endpoints) | | | | synth 62, floorplan 46, place 195, cts 66, grt 154, route 756, finish 97, gds 9 s | fails, `result_index` into `out_data` |
| `t6p1` | two-stage register reads, registered writes, skid register (c482de0) | 6.1 ns | -0.425 / -1.526 ns (7 of 6,113 endpoints) | +0.094 / 0 ns | 24,653 at the floorplan, 30,053 placed | 58% after placement, 66% after the tree | synth 105, floorplan 71, place 386, cts 133, grt 388, route 2,559, finish 225, gds 20 s | fails, read address into `local_word`, and `result_index` into `out_data` |
| `t6p2` | as `t6p1` | 6.2 ns | +0.113 / 0 ns | +0.089 / 0 ns | 24,653 at the floorplan, 29,976 placed | 58% after placement, 66% after the tree | synth 122, floorplan 82, place 472, cts 154, grt 460, route 2,817, finish 178, gds 15 s | passes, adopted |
| `t6p3` | as `t6p1` | 6.3 ns | +0.075 / 0 ns | +0.091 / 0 ns | 24,653 at the floorplan, 29,938 placed | 58% after placement, 66% after the tree | synth 130, floorplan 88, place 523, cts 161, grt 444, route 2,765, finish 181, gds 15 s | passes |

## First trials

The first three trials were stopped while the tree was repaired. Placement estimates at 6.0 ns (our own STA on
`3_place.odb` with the flow's wire figures at the slow corner) showed four structural paths far beyond any period the
repair could reach:

    -5.02 ns  out_ready -> shared counter multiplexer -> 32-bit incrementer -> u_regs.counter (10.6 ns of arrival)
    -2.15 ns  aligned header -> four-word sum -> 21-bit accumulator (u_walk.u_checksum.total)
    -1.94 ns  rule counter -> 16:1 rule multiplexer -> prefix masks -> compare -> class_index
    -1.77 ns  cfg_addr -> register read multiplexer -> cfg_rdata

The placer's timing-driven repair also added 84,231 um2 (+14.8%) to the cell area, so the cells covered 70 to 74% of
the core after placement against the 60% of the floorplan.

Fixes, in the RTL commit that follows these trials: counter events are registered and every counter has its own
incrementer; register reads register their address first (the specification says so); the checksum, the hash and the
classifier each got one register stage; and the walk registers all its header checks a cycle before it acts on them.
The die grew to 1050 x 1055 um for 65% after the placer's repair.

## Registered checks and events

With the fixes above the placer added 9 to 16% to the cell area (more at the shorter periods), and the cells covered
58 to 61% of the core after placement and 63 to 67% after the tree. At 6.0 ns the repair after the tree stalled on one
path, the checksum's four-word sum behind the count of words still due:

       0* | ... |   -1.023 |      -11.2 |      -44.0 |    867 | u_walk.u_checksum.part_
     133* | ... |   -0.779 |       -9.0 |      -11.2 |    867 | u_walk.u_checksum.part_
    cts final report_wns: wns max -1.02, clk period_min = 7.02

Our STA on `4_cts.odb` with propagated clocks put every other register group at +0.30 ns or better at 6.0 ns
(classifier comparison +0.30, counters +0.32, read data +0.35, walk offset +0.45). The checksum now sums two words a
cycle from a registered count, and the window's write enables no longer wait for `out_ready`, whose path through
`in_ready` had reached the window's 1,024 enables at placement (-1.92 ns at 5.0 ns). The three trials were stopped.

## The read multiplexer

At 6.0 ns the routed layout missed setup at the slow corner on a single endpoint, with every other timing check of
the group passing (hold +0.105 ns at fast, +0.353 ns at slow):

    fail setup/func/slow_1p08V_125C: -0.04664 ns (at least 0), u_regs.read_address[1]$_DFFE_PN0P_/Q to u_regs.rdata[5]$_DFFE_PN0P_/D; 1 of 5705 endpoints miss, by 0.04664 ns in all

Our ranking of the register groups on signoff's SPEF at the slow corner showed the read data 0.38 ns behind all others:

| Endpoint group | Worst setup slack at 6.0 ns |
|---|---|
| `u_regs.rdata` | -0.047 ns |
| `u_classifier.port_value` (register writes from `cfg_addr`) | +0.335 ns |
| `u_classifier.source_value` | +0.384 ns |
| `in_ready` (from `out_ready`, through logic) | +0.384 ns |
| `u_regs.key` (register writes) | +0.445 ns |
| `out_data` | +0.451 ns |
| `u_walk.destination_port` | +0.459 ns |
| `u_regs.counter` | +0.466 ns |

The read multiplexer gathers 28 words of key and counters and the 128 rule words from across the die into one
register, so the RTL now reads in two register stages, and the specification gives reads a second cycle of latency.
The next groups in the table are the register port's writes, `in_ready` and the classifier, so the same commit also
registers each write before it is decoded, puts a skid register in the pass-through path so that `in_ready` comes from
registers, registers the selected rule before its comparison and splits the counters into halves. `s5p0` and `s5p5`
were stopped in detailed routing to free their cores for the next round.

## Two-stage reads

The trial `t6p0` routed the RTL of commit c482de0 at 6.0 ns on 6 cores, on a machine where only a baseline run of
the full block ran beside it, in 23 minutes. The flow's own report gave a setup WNS of 0, but signoff's timing group
missed setup at the slow corner on three endpoints, with every other group passing:

    FAIL  slack        20 of 21 items passed, 76 s
            fail setup/func/slow_1p08V_125C: -0.05002 ns (at least 0), result_index[0]$_DFFE_PN0P_/Q to out_data[33]$_DFFE_PN0P_/D; 3 of 6113 endpoints miss, by 0.06373 ns in all

The read multiplexer no longer limits the block. The worst path now runs from the classifier's result register into
the output word, where the result is merged into the header. The next trial is 6.1 ns, or a register between the
result and the merge. The hold figures were not read from this run.

## 6.1 ns

The trial `t6p1` ran the same RTL at 6.1 ns on 6 cores beside the full block's start and the dropped block's start
(65 minutes). Its synthesized netlist is byte for byte that of the trials at 6.2 and 6.3 ns (`1_2_yosys.v`), so the
period changes only placement and repair, and this placement missed by more than the trial at 6.0 ns, on both
structural paths:

    fail setup/func/slow_1p08V_125C: -0.42479 ns (at least 0), u_regs.read_address[1]$_DFFE_PN0P_/Q to u_regs.local_word[29]$_DFFE_PN0P_/D; 7 of 6113 endpoints miss, by 1.526 ns in all

| Endpoint | Setup slack at 6.1 ns |
|---|---|
| `u_regs.local_word[29]` | -0.425 ns |
| `out_data[127]` | -0.414 ns |
| `u_regs.local_word[16]` | -0.216 ns |
| `out_data[45]` | -0.196 ns |
| `u_regs.local_word[4]` | -0.128 ns |

The first read stage selects one of 29 words of key and counters with a decoder on the registered address. Its gates
sit between registers spread over the die, and the worst path carries a `sg13g2_nand4_1` into 75 fF (1.50 ns) and a
`sg13g2_a22oi_1` into 67 fF (0.82 ns). The output path selects one of five 128-bit result words by `result_index`
and merges it with the window and the skid register ahead of `out_data`. Both would need another register stage,
which changes the read and output timing that the specification and the bench state, so the trials went on at
6.2 and 6.3 ns with the same RTL (`t6p2`, `t6p3`), and the RTL change was not made.

## 6.2 and 6.3 ns

Both trials ran side by side on 5 cores each, beside the full block's finishing run and the dropped block's start,
in 72 minutes each. signoff's timing group passed every check at both periods:

    PASS  slack        21 of 21 items passed
    figures: period_ns=6.2 setup_slack_ns=0.11251 hold_slack_ns=0.089322 timed_endpoints=12398

| Figure | `t6p2` (6.2 ns) | `t6p3` (6.3 ns) |
|---|---|---|
| Setup slack, slow | +0.113 ns | +0.075 ns |
| Setup slack, typ / fast | +1.914 / +2.728 ns | +1.986 / +2.804 ns |
| Hold slack, fast | +0.089 ns | +0.091 ns |
| Hold slack, slow / typ | +0.296 / +0.165 ns | +0.273 / +0.166 ns |
| Cells at the floorplan, placed, final | 24,653, 29,976, 32,093 | 24,653, 29,938, 32,015 |
| Utilisation after placement, tree, final | 58.3%, 65.6%, 65.8% | 58.3%, 65.5%, 65.6% |

The longer period gave less slack, which shows how much of each figure is placement noise: the trials from 6.0 to
6.3 ns ended between -0.425 and +0.113 ns of setup slack with one netlist.

## Adopted start

The start is `t6p2`, the shortest period that met, frozen at 6.2 ns in `designs/pktparse/flow/config.mk`,
`designs/pktparse/design.json` and `signoff/pktparse.toml`. Its work folder was adopted as `build/pktparse` by
`stages.tcl --adopt`, which writes the stamps for the results that it holds and runs nothing, so that
`make pktparse-start` finds it built. Trials at 6.0 and 6.1 ns missed, so 6.2 ns is the limit with this RTL, and the
two paths above would set it after a further register stage each.
