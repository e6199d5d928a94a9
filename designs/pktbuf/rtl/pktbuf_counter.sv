// Statistics counter that wraps and clears on request.
module pktbuf_counter #(
  parameter int WIDTH     = 32,
  parameter int STEP_BITS = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 clear,
  input  logic                 enable,
  input  logic [STEP_BITS-1:0] step,
  output logic [WIDTH-1:0]     value
);
  localparam int LOW = WIDTH / 2;

  // The halves are added apart, the upper one on the carry of the lower one,
  // so that no carry chain runs the full width behind a late enable.
  logic [LOW:0] low_sum;

  assign low_sum = {1'b0, value[LOW-1:0]} + (LOW + 1)'(step);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) value <= '0;
    else if (clear) value <= '0;
    else if (enable) begin
      value[LOW-1:0] <= low_sum[LOW-1:0];
      if (low_sum[LOW]) value[WIDTH-1:LOW] <= value[WIDTH-1:LOW] + 1'b1;
    end
endmodule
