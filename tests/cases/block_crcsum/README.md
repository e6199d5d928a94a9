# crcsum test block

crcsum computes the CRC-32 of IEEE 802.3 and the ones' complement checksum of packets of 16-bit words. Words enter
through a four-word FIFO, and the engine takes one word a clock. A word with `in_last` set finishes its packet, and
both results are then held at the outputs until `res_ready` is asserted. The driver's tests, the engine's routed-block
tests and the planted-fault check read its routed layout, so that no test depends on an example design of the flow.

## Ports

| Port | Direction | Width | Function |
|---|---|---|---|
| `clk` | in | 1 | clock, 6.0 ns |
| `rst_n` | in | 1 | asynchronous reset, active low |
| `in_valid` | in | 1 | a word is offered |
| `in_ready` | out | 1 | the FIFO takes the word |
| `in_data` | in | 16 | the word, low byte first |
| `in_last` | in | 1 | last word of the packet |
| `res_valid` | out | 1 | the results of a packet are held |
| `res_ready` | in | 1 | the results are taken |
| `res_crc` | out | 32 | CRC-32 of the packet |
| `res_sum` | out | 16 | ones' complement checksum of the packet |

## Operation

The CRC starts from all ones, takes the bits least significant first, and is inverted at the end, as the Ethernet
frame check sequence is. The packet of the eight bytes "12345678" (words 0x3231, 0x3433, 0x3635, 0x3837) gives
0x9AE0DAAF. The checksum adds the words with the carry wrapped around and is inverted at the end, so the same packet
gives 0x2B2F.

A packet is finished on the first clock edge after its last word reaches the head of the FIFO, unless an earlier
result is held and not taken on that edge. The engine then waits on that word, and words of the next packet keep
filling the FIFO behind it.

`rst_n` clears every register at once. `in_ready` stays low until the second rising clock edge after `rst_n` is
released, so that no word is taken while the FIFO comes out of reset.

## Implementation

The flow is ORFS on ihp-sg13g2 with the settings of `flow/config.mk`, built by `scripts/test_blocks.sh` into
`build/crcsum`. Synthesis gives 986 cells, 1,215 after repair and the clock tree (173 flip-flops, 37 clock buffers,
149 repair buffers). They take 19,806 um2, 62.7% of the core.

| Item | Size |
|---|---|
| Die | 336 x 151.2 um |
| Core | 295.68 x 105.84 um, 28 rows, inset 42 sites and 6 rows for the supply ring |
| Cell area | 19,806 um2 |
| Utilization | 62.7% |

The ingress pins are on the left edge and the result pins on the right, so the datapath spans the core. The routed
start has 6,753 vias, every one of them single-cut, no marker of the router's checker and no antenna violation. Its
highest antenna ratio is 62 against the limit of 200 (`in_data[4]`), so the flow's antenna repair has nothing to do.

The worst setup path runs from the FIFO read pointer through the read multiplexer, the 16-bit sum and its end-around
carry into `sum[15]`. The CRC paths from the same pointer are about 20 ps behind it. The ports are timed against the
mean clock arrival of the registers, which the SDC reads from signoff's procedures once the tree is built.

## Routed start

`tests/cases/driver_timing` times the routed start with `bin/lihir compare-timing` against a signoff run with
`--only timing`, whose eight timing checks all pass. Both give the same figures:

| Figure | Value |
|---|---|
| Setup WNS, slow | +0.571 ns |
| Setup TNS, slow | 0 |
| Hold WNS, fast | +0.072 ns |
| Hold TNS, fast | 0 |

The timing tolerance of the block, from ten reroutes, is recorded in `tolerance.md` and stored in `tolerance.tsv`,
which `tests/integration/block_config.sh` reads for the driver's tests.
