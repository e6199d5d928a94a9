// IPv4 header checksum, summed a few 16-bit words a cycle as the aligner steps through the header.
module pktparse_checksum #(
  parameter int WORDS = 2
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       clear,
  input  logic                       add,
  input  logic [16*WORDS-1:0]        words,   // first word in the top bits
  input  logic [$clog2(WORDS+1)-1:0] count,   // words that still belong to the header, registered
  output logic                       good
);
  localparam int COUNT_BITS = $clog2(WORDS + 1);
  localparam int SUM_BITS = 16 + $clog2(WORDS + 1);

  // Up to 30 words of 16 bits, so the total stays below 2**21.
  logic [20:0] total;
  logic [SUM_BITS-1:0] part;

  always_comb begin
    part = '0;
    for (int w = 0; w < WORDS; w++)
      if (COUNT_BITS'(w) < count) part = part + SUM_BITS'(words[16*WORDS-1-16*w -: 16]);
  end

  // The words of a cycle are summed into a register of their own and added
  // to the total a cycle later, and the verdict is registered again, so the
  // result stands two cycles after the last words.
  logic [SUM_BITS-1:0] part_sum;
  logic part_valid;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      part_sum <= '0;
      part_valid <= 1'b0;
      total <= '0;
    end else begin
      part_sum <= part;
      part_valid <= add;
      if (clear) total <= '0;
      else if (part_valid) total <= total + 21'(part_sum);
    end

  // End-around carry
  logic [16:0] fold;
  logic [15:0] sum;

  assign fold = {12'b0, total[20:16]} + {1'b0, total[15:0]};
  assign sum = fold[15:0] + {15'b0, fold[16]};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) good <= 1'b0;
    else good <= sum == 16'hffff;
endmodule
