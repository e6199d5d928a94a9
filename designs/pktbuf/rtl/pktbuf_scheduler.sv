// Descriptor queues, deficit round robin and payload readout for one egress port.
module pktbuf_scheduler #(
  parameter int PORTS      = 4,
  parameter int BANKS      = 8,
  parameter int PAGE_BITS  = 5,
  parameter int BANK_BITS  = 3,
  parameter int EGRESS     = 0,
  parameter int FIFO_LOG2  = 4,
  parameter int COUNT_BITS = 32
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            link_up,
  input  logic                            enable,
  input  logic [1:0][7:0]                 quantum,

  // descriptor commits from every ingress port
  input  logic [PORTS-1:0]                commit_request,
  input  logic [PORTS-1:0][1:0]           commit_port,
  input  logic [PORTS-1:0]                commit_class,
  input  logic [PORTS-1:0][15:0]          commit_descriptor,
  output logic [PORTS-1:0]                commit_grant,

  // descriptor queue memory
  output logic                            queue_enable,
  output logic                            queue_write,
  output logic                            queue_read,
  output logic [7:0]                      queue_address,
  output logic [15:0]                     queue_write_data,
  input  logic [15:0]                     queue_read_data,

  // payload bank read
  output logic                            read_request,
  output logic [BANK_BITS-1:0]            read_bank,
  output logic [7:0]                      read_address,
  input  logic                            read_grant,
  input  logic [BANKS-1:0][31:0]          bank_data,

  // page return
  output logic                            release_valid,
  output logic [PAGE_BITS-1:0]            release_page,

  // crossing FIFO
  output logic                            fifo_write,
  output logic [32:0]                     fifo_data,
  input  logic [FIFO_LOG2:0]              fifo_free,

  // status and statistics
  output logic [8:0]                      queued,
  input  logic [1:0]                      counter_clear,
  output logic [1:0][COUNT_BITS-1:0]      counters
);
  localparam int CLASSES    = 2;
  localparam int FLOWS      = PORTS * CLASSES;
  localparam int FLOW_BITS  = $clog2(FLOWS);
  localparam int ENTRY_BITS = 8 - FLOW_BITS;

  // Head and tail carry a wrap bit, so a full queue differs from an empty one.
  logic [FLOWS-1:0][ENTRY_BITS:0] head, tail;
  logic [FLOWS-1:0][8:0]          deficit;
  logic [FLOWS-1:0]               waiting, full;

  for (genvar f = 0; f < FLOWS; f++) begin : gen_flow
    assign waiting[f] = head[f] != tail[f];
    assign full[f]    = head[f] == {~tail[f][ENTRY_BITS], tail[f][ENTRY_BITS-1:0]};
  end

  // COMMIT ARBITRATION
  // Ingress ports take turns. A commit waits while its flow queue is full or
  // the scheduler is reading the memory.
  logic [PORTS-1:0]     commit_turn, commit_eligible, commit_chosen;
  logic [FLOW_BITS-1:0] commit_flow;
  logic                 commit_take, schedule_read;

  always_comb
    for (int i = 0; i < PORTS; i++)
      commit_eligible[i] = commit_request[i] && int'(commit_port[i]) == EGRESS
                           && !full[i * CLASSES + int'(commit_class[i])];

  pktbuf_round_robin #(.WIDTH(PORTS)) u_commit_turns (
    .request(commit_eligible), .turn(commit_turn), .grant(commit_chosen)
  );

  always_comb begin
    commit_grant     = schedule_read ? '0 : commit_chosen;
    commit_flow      = '0;
    queue_write_data = '0;
    for (int i = 0; i < PORTS; i++)
      if (commit_grant[i]) begin
        commit_flow      = FLOW_BITS'(i * CLASSES + int'(commit_class[i]));
        queue_write_data = commit_descriptor[i];
      end
  end

  assign commit_take = commit_grant != '0;

  // SCHEDULER
  // Each flow (ingress port and class) gets its class quantum at the start
  // of its turn and sends head packets while their length fits the deficit.
  // An emptied flow loses its deficit. A disabled port begins no readout: a
  // head packet read while it is disabled stays at the head of its queue,
  // and its flow keeps its turn and deficit.
  typedef enum logic [1:0] {PICK, READ, LATCH, SEND} state_t;

  state_t               state;
  logic [FLOW_BITS-1:0] current, next_flow;
  logic [FLOWS-1:0]     after_current, next_chosen;
  logic                 in_turn, any_waiting, emptied;
  logic [15:0]          descriptor;
  logic [PAGE_BITS-1:0] descriptor_page;
  logic [5:0]           descriptor_length;
  logic [8:0]           length, current_deficit, deficit_next;
  logic [ENTRY_BITS:0]  current_head, current_tail, commit_tail;
  logic                 fits, readout_idle, dequeue, deficit_write;

  assign current_deficit = deficit[current];
  assign current_head    = head[current];
  assign current_tail    = tail[current];
  assign commit_tail     = tail[commit_flow];
  assign after_current   = FLOWS'(2) << current | FLOWS'(current == FLOW_BITS'(FLOWS - 1));

  pktbuf_round_robin #(.WIDTH(FLOWS)) u_flow_turns (
    .request(waiting), .turn(after_current), .grant(next_chosen)
  );

  always_comb begin
    next_flow = current;
    for (int f = 0; f < FLOWS; f++)
      if (next_chosen[f]) next_flow = FLOW_BITS'(f);
  end

  assign any_waiting   = waiting != '0;
  assign schedule_read = state == READ;
  assign {descriptor_page, descriptor_length} = descriptor[PAGE_BITS+5:0];
  assign length        = 9'(descriptor_length) + 9'd1;
  assign fits          = length <= current_deficit;
  assign dequeue       = state == SEND && fits && readout_idle && enable;
  assign emptied       = current_head + 1'b1 == current_tail
                         && !(commit_take && commit_flow == current);

  assign deficit_write = (state == READ && !in_turn) || dequeue;
  assign deficit_next  = state == READ ? current_deficit + 9'(quantum[current[0]])
                       : emptied       ? '0
                       :                 current_deficit - length;

  assign queue_enable  = schedule_read || commit_take;
  assign queue_write   = commit_take;
  assign queue_read    = schedule_read;
  assign queue_address = schedule_read ? {current, current_head[ENTRY_BITS-1:0]}
                                       : {commit_flow, commit_tail[ENTRY_BITS-1:0]};

  for (genvar f = 0; f < FLOWS; f++) begin : gen_queue
    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        head[f]    <= '0;
        tail[f]    <= '0;
        deficit[f] <= '0;
      end else if (!link_up) begin
        head[f]    <= '0;
        tail[f]    <= '0;
        deficit[f] <= '0;
      end else begin
        if (dequeue && current == FLOW_BITS'(f)) head[f] <= current_head + 1'b1;
        if (commit_take && commit_flow == FLOW_BITS'(f)) tail[f] <= commit_tail + 1'b1;
        if (deficit_write && current == FLOW_BITS'(f)) deficit[f] <= deficit_next;
      end
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state       <= PICK;
      current     <= '0;
      in_turn     <= 1'b0;
      descriptor  <= '0;
      commit_turn <= PORTS'(1);
      queued      <= '0;
    end else if (!link_up) begin
      state       <= PICK;
      current     <= '0;
      in_turn     <= 1'b0;
      commit_turn <= PORTS'(1);
      queued      <= '0;
    end else begin
      if (commit_take)
        commit_turn <= PORTS'(commit_grant << 1) | PORTS'(commit_grant >> (PORTS - 1));
      queued <= queued + 9'(commit_take) - 9'(dequeue);

      unique case (state)
        PICK:
          if (enable && any_waiting) begin
            if (!in_turn || !waiting[current]) begin
              current <= next_flow;
              in_turn <= 1'b0;
            end
            state <= READ;
          end
        READ: begin
          in_turn <= 1'b1;
          state   <= LATCH;
        end
        LATCH: begin
          descriptor <= queue_read_data;
          state      <= SEND;
        end
        SEND:
          if (!fits) begin
            in_turn <= 1'b0;
            state   <= PICK;
          end else if (!enable) begin
            state <= PICK;
          end else if (readout_idle) begin
            if (emptied) in_turn <= 1'b0;
            state <= PICK;
          end
      endcase
    end

  // READOUT
  // A granted read reaches the bank's output register two cycles later and
  // is written into the FIFO then. A read is issued only while the FIFO has
  // room for it and for every word still on its way. The room flag is
  // registered, so that the FIFO's synchronised pointer does not start the
  // path through the bank arbiters.
  logic                 busy, room, granted;
  logic                 arriving, arriving_last, landing, landing_last;
  logic [PAGE_BITS-1:0] page;
  logic [5:0]           last_index, index;
  logic [BANK_BITS-1:0] arriving_bank, landing_bank;

  assign readout_idle  = !busy;
  assign read_bank     = BANK_BITS'(page % BANKS);
  assign read_address  = {2'(page / BANKS), index};
  assign read_request  = busy && room;
  assign granted       = read_request && read_grant;
  assign release_valid = granted && index == last_index;
  assign release_page  = page;
  assign fifo_write    = landing;
  assign fifo_data     = {landing_last, bank_data[landing_bank]};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      busy          <= 1'b0;
      room          <= 1'b0;
      page          <= '0;
      last_index    <= '0;
      index         <= '0;
      arriving      <= 1'b0;
      arriving_last <= 1'b0;
      arriving_bank <= '0;
      landing       <= 1'b0;
      landing_last  <= 1'b0;
      landing_bank  <= '0;
    end else if (!link_up) begin
      busy     <= 1'b0;
      room     <= 1'b0;
      arriving <= 1'b0;
      landing  <= 1'b0;
    end else begin
      room          <= int'(fifo_free) - int'(landing) > int'(granted) + int'(arriving);
      arriving      <= granted;
      landing       <= arriving;
      landing_last  <= arriving_last;
      landing_bank  <= arriving_bank;
      if (granted) begin
        arriving_last <= index == last_index;
        arriving_bank <= read_bank;
        index         <= index + 1'b1;
        if (index == last_index) busy <= 1'b0;
      end
      if (dequeue) begin
        busy       <= 1'b1;
        page       <= descriptor_page;
        last_index <= descriptor_length;
        index      <= '0;
      end
    end

  // STATISTICS
  // Counters are 0 sent packets and 1 sent words, taken as words leave the
  // payload banks.
  pktbuf_counter #(.WIDTH(COUNT_BITS)) u_packets (
    .clk, .rst_n, .clear(counter_clear[0]), .enable(release_valid), .step(1'b1), .value(counters[0])
  );

  pktbuf_counter #(.WIDTH(COUNT_BITS)) u_words (
    .clk, .rst_n, .clear(counter_clear[1]), .enable(granted), .step(1'b1),
    .value(counters[1])
  );
endmodule
