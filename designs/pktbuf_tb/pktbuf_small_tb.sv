// Self-checking testbench of the reduced pktbuf, one port and one bank with 16-bit counters.
`timescale 1ns / 1ps

module pktbuf_small_tb;
  localparam int PORTS      = 1;
  localparam int BANKS      = 1;
  localparam int COUNT_BITS = 16;
  localparam bit EXPRESS    = 0;

  `include "pktbuf_bench.svh"

  pktbuf_small dut (
    .clk_port, .rst_port_n, .clk_core, .rst_core_n,
    .in_valid, .in_ready, .in_data, .in_last,
    .out_valid, .out_ready, .out_data, .out_last,
    .cfg_valid, .cfg_write, .cfg_addr, .cfg_wdata, .cfg_rdata
  );
endmodule
