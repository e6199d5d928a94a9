// Register port: identity, hash key, class and drop counters, and the read data registers.
module pktparse_regs #(
  parameter int RULES        = 16,
  parameter int WINDOW_WORDS = 8,
  parameter int COUNT_BITS   = 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         access,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [31:0]  wdata,
  output logic [31:0]  rdata,

  // registered write and read address, shared with the rule registers
  output logic         write_valid,
  output logic [7:0]   write_address,
  output logic [31:0]  write_data,
  output logic [7:0]   read_address,
  input  logic [31:0]  rule_rdata,

  output logic [319:0] key,
  input  logic         class_event,
  input  logic [4:0]   event_class,
  input  logic         drop_event
);
  localparam int CLASSES = RULES + 1;
  localparam int KEY_WORDS = 10;
  localparam logic [31:0] IDENTITY = {8'h50, 8'h50, 8'(RULES), 8'(WINDOW_WORDS)};

  // ACCESS
  // A write is registered and takes effect a cycle later, and a read takes two
  // register stages, so that no port reaches the register decoders or the
  // read multiplexers.
  logic reading;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_address <= '0;
      write_data <= '0;
      reading <= 1'b0;
      read_address <= '0;
    end else begin
      write_valid <= access && write;
      reading <= access && !write;
      if (access && write) begin
        write_address <= address;
        write_data <= wdata;
      end
      if (access && !write) read_address <= address;
    end

  // KEY
  logic [31:0] key_word [KEY_WORDS];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      for (int w = 0; w < KEY_WORDS; w++) key_word[w] <= '0;
    end else if (write_valid && write_address[7:4] == 4'h1 && write_address[3:0] < 4'(KEY_WORDS))
      key_word[write_address[3:0]] <= write_data;

  always_comb
    for (int w = 0; w < KEY_WORDS; w++) key[319-32*w -: 32] = key_word[w];

  // COUNTERS
  // Events are registered first, so that no port reaches the incrementers.
  localparam int COUNTERS = CLASSES + 1;
  localparam int LOW = COUNT_BITS / 2;   // the halves count apart, so no carry runs the full width

  logic [COUNTERS-1:0] counting;
  logic [COUNT_BITS-1:0] counter [COUNTERS];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) counting <= '0;
    else
      for (int c = 0; c < COUNTERS; c++)
        counting[c] <= c == CLASSES ? drop_event : class_event && event_class == 5'(c);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      for (int c = 0; c < COUNTERS; c++) counter[c] <= '0;
    end else
      for (int c = 0; c < COUNTERS; c++)
        if (write_valid && write_address == (c == CLASSES ? 8'h01 : 8'h20 + 8'(c)))
          counter[c] <= write_data[COUNT_BITS-1:0];
        else if (counting[c] && !(&counter[c])) begin
          counter[c][LOW-1:0] <= counter[c][LOW-1:0] + 1'b1;
          if (&counter[c][LOW-1:0]) counter[c][COUNT_BITS-1:LOW] <= counter[c][COUNT_BITS-1:LOW] + 1'b1;
        end

  // READ
  logic [31:0] local_value, local_word, rule_word;
  logic from_rules, read_ready;

  always_comb begin
    local_value = '0;
    if (read_address == 8'h00) local_value = IDENTITY;
    if (read_address == 8'h01) local_value = 32'(counter[CLASSES]);
    for (int w = 0; w < KEY_WORDS; w++)
      if (read_address == 8'h10 + 8'(w)) local_value = key_word[w];
    for (int c = 0; c < CLASSES; c++)
      if (read_address == 8'h20 + 8'(c)) local_value = 32'(counter[c]);
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      local_word <= '0;
      rule_word <= '0;
      from_rules <= 1'b0;
      read_ready <= 1'b0;
      rdata <= '0;
    end else begin
      read_ready <= reading;
      if (reading) begin
        local_word <= local_value;
        rule_word <= rule_rdata;
        from_rules <= read_address[7];
      end
      if (read_ready) rdata <= from_rules ? rule_word : local_word;
    end
endmodule
