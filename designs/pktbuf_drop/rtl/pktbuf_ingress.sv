// Core side of one ingress port: packet checker, page writer and statistics, with the express class.
module pktbuf_ingress #(
  parameter int PORTS     = 4,
  parameter int BANKS     = 8,
  parameter int PAGE_BITS = 5,
  parameter int BANK_BITS  = 3,
  parameter int COUNT_BITS = 32,
  parameter bit WORD_STAGE = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 link_up,
  input  logic                 enable,
  input  logic                 express_enable,

  // crossing FIFO
  input  logic                 fifo_empty,
  input  logic [32:0]          fifo_data,
  output logic                 fifo_read,

  // page allocation
  output logic                 page_request,
  input  logic                 page_grant,
  input  logic [PAGE_BITS-1:0] page_granted,

  // payload bank write
  output logic                 write_request,
  output logic [BANK_BITS-1:0] write_bank,
  output logic [7:0]           write_address,
  output logic [31:0]          write_data,
  input  logic                 write_grant,

  // descriptor commit
  output logic                 commit_request,
  output logic [1:0]           commit_port,
  output logic                 commit_class,
  output logic                 commit_express,
  output logic [15:0]          commit_descriptor,
  input  logic                 commit_grant,

  // statistics
  input  logic [5:0]           counter_clear,
  output logic [5:0][COUNT_BITS-1:0] counters
);
  localparam logic [31:0] POLYNOMIAL = 32'h04C11DB7;

  function automatic logic [31:0] crc_word(input logic [31:0] crc, input logic [31:0] data);
    logic [31:0] value = crc;
    for (int i = 31; i >= 0; i--)
      value = {value[30:0], 1'b0} ^ ((value[31] ^ data[i]) ? POLYNOMIAL : 32'h0);
    return value;
  endfunction

  logic                 page_valid;
  logic [PAGE_BITS-1:0] page;
  logic [6:0]           words;
  logic [1:0]           header_port;
  logic                 header_class, header_express;
  logic [5:0]           header_length;
  logic [31:0]          crc;
  logic                 crc_match, verdict, checked_enable, checked_express;

  // WORD STAGE
  // With WORD_STAGE set, each word is first taken from the ingress FIFO into a
  // register, so that the FIFO's read multiplexer lies in a cycle of its own,
  // apart from the checksum and from the bank write data, and the length and
  // port checks are made as the last word is taken. Without it the packet
  // writer works on the FIFO's output directly.
  logic        word_valid, take;
  logic [32:0] word;

  if (WORD_STAGE) begin : gen_stage
    assign fifo_read = link_up && !fifo_empty && (!word_valid || take);

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        word_valid <= 1'b0;
        word       <= '0;
      end else if (!link_up) begin
        word_valid <= 1'b0;
      end else if (fifo_read) begin
        word_valid <= 1'b1;
        word       <= fifo_data;
      end else if (take) begin
        word_valid <= 1'b0;
      end
  end else begin : gen_direct
    assign word_valid = !fifo_empty;
    assign word       = fifo_data;
    assign fifo_read  = take;
  end

  // WORD INTAKE
  // Words past the 64th are taken and dropped without a bank write, and the
  // packet fails the length check at its last word.
  logic        last, first, in_page, word_ready;
  logic [31:0] data;

  assign {last, data} = word;
  assign first      = words == 7'd0;
  assign in_page    = words < 7'd64;
  assign word_ready = link_up && word_valid && page_valid && !verdict;

  assign write_request = word_ready && in_page;
  assign write_bank    = BANK_BITS'(page % BANKS);
  assign write_address = {2'(page / BANKS), words[5:0]};
  assign write_data    = data;
  assign take          = word_ready && (!in_page || write_grant);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      words         <= '0;
      header_port   <= '0;
      header_class  <= '0;
      header_express <= '0;
      header_length <= '0;
      crc           <= '0;
      crc_match     <= 1'b0;
      verdict       <= 1'b0;
    end else if (!link_up) begin
      words   <= '0;
      verdict <= 1'b0;
    end else if (take) begin
      if (first) begin
        header_port   <= data[1:0];
        header_class  <= data[2];
        header_express <= data[3];
        header_length <= data[9:4];
      end
      crc       <= crc_word(first ? 32'hFFFFFFFF : crc, data);
      crc_match <= data == ~crc;
      if (words != 7'd65) words <= words + 1'b1;
      verdict   <= last;
    end else if (verdict && (commit_grant || !commit_request)) begin
      words   <= '0;
      verdict <= 1'b0;
    end

  // VERDICT
  // The port's enables are taken with the last word, so that a commit keeps
  // its request and class until it is granted.
  logic length_bad, port_bad, good;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      checked_enable  <= 1'b0;
      checked_express <= 1'b0;
    end else if (take && last) begin
      checked_enable  <= enable;
      checked_express <= express_enable;
    end

  if (WORD_STAGE) begin : gen_checks
    // The checks of the header and the word count are registered as the last
    // word is taken, from the values that the header registers and the word
    // count take in that cycle, and hold until the verdict is done.
    logic [5:0] length_next;
    logic [1:0] port_next;
    logic [6:0] words_next;

    assign length_next = first ? data[9:4] : header_length;
    assign port_next   = first ? data[1:0] : header_port;
    assign words_next  = words != 7'd65 ? words + 1'b1 : words;

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        length_bad <= 1'b0;
        port_bad   <= 1'b0;
      end else if (take && last) begin
        length_bad <= length_next == '0 || words_next != {1'b0, length_next} + 7'd1;
        port_bad   <= 32'(port_next) >= PORTS;
      end
  end else begin : gen_checks_direct
    assign length_bad = header_length == '0 || words != {1'b0, header_length} + 7'd1;
    assign port_bad   = 32'(header_port) >= PORTS;
  end

  assign good = checked_enable && !length_bad && !port_bad && crc_match;

  assign commit_request    = verdict && good;
  assign commit_port       = header_port;
  assign commit_class      = header_class;
  assign commit_express    = header_express && checked_express;
  assign commit_descriptor = 16'({page, header_length});

  // PAGE
  // A dropped packet leaves its page in place for the next one.
  assign page_request = link_up && !page_valid;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      page_valid <= 1'b0;
      page       <= '0;
    end else if (!link_up) begin
      page_valid <= 1'b0;
    end else if (page_grant) begin
      page_valid <= 1'b1;
      page       <= page_granted;
    end else if (commit_request && commit_grant) begin
      page_valid <= 1'b0;
    end

  // STATISTICS
  // Counters are 0 received packets, 1 received words, 2 length drops,
  // 3 checksum drops, 4 port drops and 5 drops while disabled. A dropped
  // packet counts once. A disabled port is checked first, then length,
  // egress port and checksum.
  logic [5:0] bump;

  assign bump[0] = commit_request && commit_grant;
  assign bump[1] = bump[0];
  assign bump[5] = verdict && !checked_enable;
  assign bump[2] = verdict && checked_enable && length_bad;
  assign bump[4] = verdict && checked_enable && !length_bad && port_bad;
  assign bump[3] = verdict && checked_enable && !length_bad && !port_bad && !crc_match;

  for (genvar k = 0; k < 6; k++) begin : gen_counter
    pktbuf_counter #(.WIDTH(COUNT_BITS), .STEP_BITS(7)) u_counter (
      .clk, .rst_n, .clear(counter_clear[k]), .enable(bump[k]),
      .step(k == 1 ? words : 7'd1), .value(counters[k])
    );
  end
endmodule
