// CRC-32 and ones' complement checksum of packets of 16-bit words, behind a word FIFO.
module crcsum #(
  parameter int DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [15:0] in_data,
  input  logic        in_last,

  output logic        res_valid,
  input  logic        res_ready,
  output logic [31:0] res_crc,
  output logic [15:0] res_sum
);
  localparam int ADDR_BITS = $clog2(DEPTH);
  localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;  // IEEE 802.3, reflected

  // RESET
  // Asserted at once, released two clock edges after rst_n rises.
  logic [1:0] reset_pipe;
  logic       running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) reset_pipe <= '0;
    else        reset_pipe <= {reset_pipe[0], 1'b1};
  end
  assign running = reset_pipe[1];

  // WORD FIFO
  logic [16:0]          slots [DEPTH];
  logic [ADDR_BITS:0]   write_pointer, read_pointer;
  logic                 empty, full, push, pop;
  logic [15:0]          head_data;
  logic                 head_last;

  assign empty    = write_pointer == read_pointer;
  assign full     = write_pointer == {~read_pointer[ADDR_BITS], read_pointer[ADDR_BITS-1:0]};
  assign in_ready = running && !full;
  assign push     = in_valid && in_ready;
  assign {head_last, head_data} = slots[read_pointer[ADDR_BITS-1:0]];

  always_ff @(posedge clk) begin
    if (push) slots[write_pointer[ADDR_BITS-1:0]] <= {in_last, in_data};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      if (push) write_pointer <= write_pointer + 1'b1;
      if (pop)  read_pointer  <= read_pointer + 1'b1;
    end
  end

  // CRC AND SUM
  // Bytes go low byte first and bits least significant first, as Ethernet sends them.
  function automatic logic [31:0] crc_step(logic [31:0] crc, logic [15:0] word);
    for (int i = 0; i < 16; i++)
      crc = (crc >> 1) ^ ((crc[0] ^ word[i]) ? POLYNOMIAL : 32'h0);
    return crc;
  endfunction

  logic [31:0] crc, crc_next;
  logic [15:0] sum, sum_next;
  logic [16:0] sum_carry;
  logic        finish;

  assign crc_next  = crc_step(crc, head_data);
  assign sum_carry = {1'b0, sum} + {1'b0, head_data};
  assign sum_next  = sum_carry[15:0] + 16'(sum_carry[16]);

  // A finished packet waits while the previous result is still held.
  assign pop    = !empty && !(head_last && res_valid && !res_ready);
  assign finish = pop && head_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc <= '1;
      sum <= '0;
    end else if (pop) begin
      crc <= finish ? '1 : crc_next;
      sum <= finish ? '0 : sum_next;
    end
  end

  // RESULT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_crc   <= '0;
      res_sum   <= '0;
    end else if (finish) begin
      res_valid <= 1'b1;
      res_crc   <= ~crc_next;
      res_sum   <= ~sum_next;
    end else if (res_ready) begin
      res_valid <= 1'b0;
    end
  end
endmodule
