// Toeplitz flow hash over the flow's addresses and ports, a few input bits a cycle.
module pktparse_hash #(
  parameter int INPUT_BITS = 288,
  parameter int KEY_BITS   = 320,
  parameter int STEP       = 32
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  start,
  input  logic [INPUT_BITS-1:0] data,   // first bit on the wire in the top bit
  input  logic [KEY_BITS-1:0]   key,    // first key bit in the top bit
  output logic [31:0]           hash,
  output logic                  done
);
  localparam int STEPS = INPUT_BITS / STEP;
  localparam int COUNT_BITS = $clog2(STEPS + 1);
  localparam int WINDOW = STEP + 31;

  logic busy;
  logic [COUNT_BITS-1:0] step;
  logic [STEP-1:0] chunk, chunk_q;
  logic [WINDOW-1:0] key_window, key_window_q;
  logic chunk_valid;
  logic [31:0] contribution;

  // Input bits and key bits of this step
  always_comb begin
    chunk = '0;
    key_window = '0;
    for (int c = 0; c < STEPS; c++)
      if (step == COUNT_BITS'(c)) begin
        chunk = data[INPUT_BITS-1-STEP*c -: STEP];
        key_window = key[KEY_BITS-1-STEP*c -: WINDOW];
      end
  end

  // The selected bits are registered before the XOR tree, so the multiplexer
  // and the tree take a cycle each.
  always_comb begin
    contribution = '0;
    for (int j = 0; j < STEP; j++)
      if (chunk_q[STEP-1-j]) contribution = contribution ^ key_window_q[WINDOW-1-j -: 32];
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      busy <= 1'b0;
      step <= '0;
      chunk_q <= '0;
      key_window_q <= '0;
      chunk_valid <= 1'b0;
      hash <= '0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      chunk_q <= chunk;
      key_window_q <= key_window;
      chunk_valid <= busy;
      if (chunk_valid) hash <= hash ^ contribution;
      if (busy && step == COUNT_BITS'(STEPS - 1)) busy <= 1'b0;
      if (chunk_valid && !busy) done <= 1'b1;
      if (busy) step <= step + 1'b1;
      if (start) begin
        busy <= 1'b1;
        step <= '0;
        hash <= '0;
      end
    end
endmodule
