// Self-checking testbench of the pktbuf netlist drop, with the express class.
`timescale 1ns / 1ps

module pktbuf_drop_tb;
  localparam int PORTS      = 4;
  localparam int BANKS      = 8;
  localparam int COUNT_BITS = 32;
  localparam bit EXPRESS    = 1;

  `include "pktbuf_bench.svh"

  pktbuf dut (
    .clk_port, .rst_port_n, .clk_core, .rst_core_n,
    .in_valid, .in_ready, .in_data, .in_last,
    .out_valid, .out_ready, .out_data, .out_last,
    .cfg_valid, .cfg_write, .cfg_addr, .cfg_wdata, .cfg_rdata
  );
endmodule
