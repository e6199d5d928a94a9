# Routed start of the dropped pktbuf

The dropped pktbuf is built by pktbuf's stage runner from `designs/pktbuf_drop/flow/config.mk`, which includes the
release's frozen settings, keeps the 12 SRAMs at their frozen sites and puts the express queue's SRAM at
`PKTBUF_EXPRESS_SITE`. Every try is at the frozen core period of 7.3 ns and is judged by `signoff run
signoff/pktbuf_drop.toml --only timing`. Trials of earlier sessions at two express sites were not judged by signoff
and their data is lost, so they are not counted here.

## Trials

| Trial | RTL | Express site | Setup WNS / TNS slow | Hold WNS fast | Cells | Stage times | Result |
|---|---|---|---|---|---|---|---|
| `d1` | commit 5f17967 | 1880.16 283.50 R0 | -0.779 ns, 5 of 4,597 endpoints | +0.060 ns | 29,453 cells at the floorplan | synth 67, floorplan 40, place 550, cts 217, grt 534, route 1,795, finish 114, gds 12 s (55 min on 8 cores beside two other flows) | fails |
| `d2` | commit 80b6239, every express SRAM input from a register | 1880.16 283.50 R0 | -0.392 ns, 121 of 4,621 endpoints | +0.036 ns | 29,445 cells at the floorplan | synth 60, floorplan 71, place 490, cts 278, grt 693, route 3,082, finish 354, gds 39 s (85 min on 6 cores, load 15 to 44) | fails |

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
