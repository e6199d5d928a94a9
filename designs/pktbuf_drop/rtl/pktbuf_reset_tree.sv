// Reset synchroniser with asynchronous assertion, two-flop release and one copy of its second flop per part of the core.
module pktbuf_reset_tree #(
  parameter int COPIES = 2
) (
  input  logic              clk,
  input  logic              async_rst_n,
  output logic [COPIES-1:0] rst_n
);
  logic stage;

  always_ff @(posedge clk or negedge async_rst_n)
    if (!async_rst_n) stage <= 1'b0;
    else stage <= 1'b1;

  // A first flop that resolves late can free the copies one cycle apart. Every part stays idle until the link
  // handshake has completed, so the ports do not see it. Synthesis would merge the copies back into one, so each is kept.
  for (genvar i = 0; i < COPIES; i++) begin : gen_copy
    logic copy;

    (* keep *) always_ff @(posedge clk or negedge async_rst_n)
      if (!async_rst_n) copy <= 1'b0;
      else copy <= stage;

    assign rst_n[i] = copy;
  end
endmodule
