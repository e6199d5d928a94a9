// Reset synchroniser with asynchronous assertion and two-flop release.
module pktparse_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic rst_n
);
  logic stage;

  always_ff @(posedge clk or negedge async_rst_n)
    if (!async_rst_n) {rst_n, stage} <= 2'b00;
    else {rst_n, stage} <= {stage, 1'b1};
endmodule
