// Express descriptor queues of every egress port, kept in one memory that all schedulers share.
module pktbuf_express #(
  parameter int PORTS      = 4,
  parameter int COUNT_BITS = 32
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   link_up,

  // express descriptor commits from every ingress port
  input  logic [PORTS-1:0]       commit_request,
  input  logic [PORTS-1:0][1:0]  commit_port,
  input  logic [PORTS-1:0][15:0] commit_descriptor,
  output logic [PORTS-1:0]       commit_grant,

  // descriptor reads of every egress scheduler
  output logic [PORTS-1:0]       waiting,
  input  logic [PORTS-1:0]       read_request,
  output logic [PORTS-1:0]       read_grant,
  output logic [15:0]            read_data,

  // queue memory
  output logic                   memory_enable,
  output logic                   memory_write,
  output logic                   memory_read,
  output logic [7:0]             memory_address,
  output logic [15:0]            memory_write_data,
  input  logic [15:0]            memory_read_data,

  // status and statistics
  output logic [PORTS-1:0][8:0]  queued,
  input  logic                   counter_clear,
  output logic [COUNT_BITS-1:0]  counter
);
  // Each queue holds 16 descriptors at rows 16*e onwards, so that a stalled
  // egress port holds at most half of the pages with express packets. Head
  // and tail carry a wrap bit.
  localparam int ENTRY_BITS = 4;

  logic [PORTS-1:0][ENTRY_BITS:0] head, tail;
  logic [PORTS-1:0]               full;

  for (genvar e = 0; e < PORTS; e++) begin : gen_flag
    assign waiting[e] = head[e] != tail[e];
    assign full[e]    = head[e] == {~tail[e][ENTRY_BITS], tail[e][ENTRY_BITS-1:0]};
    assign queued[e]  = 9'((ENTRY_BITS + 1)'(tail[e] - head[e]));
  end

  // REQUESTS
  // Requests are registered first, so that no path runs from a packet writer
  // or a scheduler to the memory, or back to the requester, within a cycle.
  // A requester holds its request until the grant and drops it in the cycle
  // after, so the registered copy of a request just granted is ignored.
  logic [PORTS-1:0]       commit_held, read_held, commit_taken, read_taken;
  logic [PORTS-1:0][1:0]  held_port;
  logic [PORTS-1:0][15:0] held_descriptor;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      commit_held     <= '0;
      read_held       <= '0;
      commit_taken    <= '0;
      read_taken      <= '0;
      held_port       <= '0;
      held_descriptor <= '0;
    end else if (!link_up) begin
      commit_held <= '0;
      read_held   <= '0;
    end else begin
      commit_held     <= commit_request;
      read_held       <= read_request;
      commit_taken    <= commit_grant;
      read_taken      <= read_grant;
      held_port       <= commit_port;
      held_descriptor <= commit_descriptor;
    end

  // MEMORY ACCESS
  // Commits and reads share the single port and take turns.
  logic [2*PORTS-1:0] wanting, chosen, access_turn;
  logic               granted, committing;
  logic [7:0]         access_address;
  logic [15:0]        access_data;

  always_comb
    for (int i = 0; i < PORTS; i++) begin
      wanting[i]         = commit_held[i] && !commit_taken[i] && !full[held_port[i]];
      wanting[PORTS + i] = read_held[i] && !read_taken[i] && waiting[i];
    end

  pktbuf_round_robin #(.WIDTH(2 * PORTS)) u_access_turns (
    .request(wanting), .turn(access_turn), .grant(chosen)
  );

  assign commit_grant = chosen[PORTS-1:0];
  assign read_grant   = chosen[2*PORTS-1:PORTS];
  assign granted      = chosen != '0;
  assign committing   = commit_grant != '0;

  always_comb begin
    access_address = '0;
    access_data    = '0;
    for (int i = 0; i < PORTS; i++) begin
      if (commit_grant[i]) begin
        access_address = {2'b00, 2'(held_port[i]), tail[held_port[i]][ENTRY_BITS-1:0]};
        access_data    = held_descriptor[i];
      end
      if (read_grant[i]) access_address = {2'b00, 2'(i), head[i][ENTRY_BITS-1:0]};
    end
  end

  // MEMORY INPUTS
  // Every memory input comes straight from a register, because the
  // arbitration and the data multiplexer leave no room for the run to the
  // memory's pins and its hold delay in the same cycle. Each access therefore
  // reaches the memory in the cycle after its grant, in the order of the
  // grants, so a read never passes the write before it.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      memory_enable     <= 1'b0;
      memory_write      <= 1'b0;
      memory_read       <= 1'b0;
      memory_address    <= '0;
      memory_write_data <= '0;
    end else begin
      memory_enable <= granted;
      memory_write  <= committing;
      memory_read   <= read_grant != '0;
      if (granted) memory_address <= access_address;
      if (committing) memory_write_data <= access_data;
    end

  // Read data is registered beside the memory, because the memory's access
  // time leaves no room for the run to the schedulers in the same cycle.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) read_data <= '0;
    else read_data <= memory_read_data;

  // POINTERS
  logic [PORTS-1:0] arriving;

  always_comb begin
    arriving = '0;
    for (int i = 0; i < PORTS; i++)
      if (commit_grant[i]) arriving[held_port[i]] = 1'b1;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      head        <= '0;
      tail        <= '0;
      access_turn <= (2 * PORTS)'(1);
    end else if (!link_up) begin
      head        <= '0;
      tail        <= '0;
      access_turn <= (2 * PORTS)'(1);
    end else begin
      if (granted)
        access_turn <= (2 * PORTS)'(chosen << 1) | (2 * PORTS)'(chosen >> (2 * PORTS - 1));
      for (int e = 0; e < PORTS; e++) begin
        if (arriving[e]) tail[e] <= tail[e] + 1'b1;
        if (read_grant[e]) head[e] <= head[e] + 1'b1;
      end
    end

  // STATISTICS
  // express packets committed, at most one a cycle
  pktbuf_counter #(.WIDTH(COUNT_BITS)) u_committed (
    .clk, .rst_n, .clear(counter_clear), .enable(committing), .step(1'b1), .value(counter)
  );
endmodule
