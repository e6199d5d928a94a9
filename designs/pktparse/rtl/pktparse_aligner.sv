// Barrel shifter that brings a header of the window to the start of the aligned word.
module pktparse_aligner #(
  parameter int WINDOW_BYTES = 128,
  parameter int ALIGN_BYTES  = 40,
  parameter int OFFSET_BITS  = 6
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [WINDOW_BYTES*8-1:0] window,
  input  logic [OFFSET_BITS-1:0]    offset,  // in 16-bit units
  output logic [ALIGN_BYTES*8-1:0]  header
);
  localparam int UNIT = 16;
  localparam int WINDOW_BITS = WINDOW_BYTES * 8;
  localparam int ALIGN_BITS = ALIGN_BYTES * 8;

  // The largest step comes first, so that every later stage keeps only the
  // units that can still reach the output.
  logic [WINDOW_BITS-1:0] stage [OFFSET_BITS+1];

  assign stage[0] = window;

  for (genvar s = 0; s < OFFSET_BITS; s++) begin : gen_stage
    localparam int SHIFT = UNIT << (OFFSET_BITS - 1 - s);
    assign stage[s+1] = offset[OFFSET_BITS-1-s] ? {stage[s][WINDOW_BITS-SHIFT-1:0], {SHIFT{1'b0}}} : stage[s];
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) header <= '0;
    else header <= stage[OFFSET_BITS][WINDOW_BITS-1 -: ALIGN_BITS];
endmodule
