// Reduced packet buffer with one port, one payload bank and 16-bit statistics counters.
// Its packet writer works on the ingress FIFO's output without the word stage,
// which the full block needs for words that run to eight banks.
module pktbuf_small (
  input  logic        clk_port,
  input  logic        rst_port_n,
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic [0:0]  in_valid,
  output logic [0:0]  in_ready,
  input  logic [31:0] in_data,
  input  logic [0:0]  in_last,
  output logic [0:0]  out_valid,
  input  logic [0:0]  out_ready,
  output logic [31:0] out_data,
  output logic [0:0]  out_last,
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata
);
  pktbuf #(.PORTS(1), .BANKS(1), .COUNT_BITS(16), .WORD_STAGE(0)) u_pktbuf (.*);
endmodule
