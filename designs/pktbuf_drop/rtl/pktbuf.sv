// Packet buffer with per-port clock crossings, paged payload banks, and a scheduler that serves an express class
// ahead of deficit round robin.
module pktbuf #(
  parameter int PORTS      = 4,
  parameter int BANKS      = 8,
  parameter int COUNT_BITS = 32,
  parameter bit WORD_STAGE = 1
) (
  input  logic                clk_port,
  input  logic                rst_port_n,
  input  logic                clk_core,
  input  logic                rst_core_n,

  input  logic [PORTS-1:0]    in_valid,
  output logic [PORTS-1:0]    in_ready,
  input  logic [32*PORTS-1:0] in_data,
  input  logic [PORTS-1:0]    in_last,

  output logic [PORTS-1:0]    out_valid,
  input  logic [PORTS-1:0]    out_ready,
  output logic [32*PORTS-1:0] out_data,
  output logic [PORTS-1:0]    out_last,

  input  logic                cfg_valid,
  input  logic                cfg_write,
  input  logic [7:0]          cfg_addr,
  input  logic [31:0]         cfg_wdata,
  output logic [31:0]         cfg_rdata
);
  localparam int PAGES       = 4 * BANKS;
  localparam int PAGE_BITS   = $clog2(PAGES);
  localparam int BANK_BITS   = BANKS > 1 ? $clog2(BANKS) : 1;
  localparam int IN_LOG2     = 2;
  localparam int OUT_LOG2    = 2;

  // RESETS AND LINK
  logic port_rst_n, core_rst_n, core_alive_port;
  logic port_flush, port_ack, port_link;
  logic core_flush, core_ack, core_link;
  logic port_open;

  pktbuf_reset_sync u_port_reset (.clk(clk_port), .async_rst_n(rst_port_n), .rst_n(port_rst_n));

  // The core reset has a copy of its release flop for each ingress port, each egress port, the banks with the page
  // allocator, and the rest, so that no single tree spans the die (the reset's recovery path missed at 7.3 ns).
  localparam int CORE_RESETS = 2 * PORTS + 2;
  localparam int BANK_RESET  = 2 * PORTS;
  logic [CORE_RESETS-1:0] core_resets;
  logic                   bank_rst_n;

  pktbuf_reset_tree #(.COPIES(CORE_RESETS)) u_core_reset (
    .clk(clk_core), .async_rst_n(rst_core_n), .rst_n(core_resets)
  );
  assign bank_rst_n = core_resets[BANK_RESET];
  assign core_rst_n = core_resets[CORE_RESETS-1];

  // The port side also sees the core reset directly, so that no port
  // transfer is accepted while the core is in reset, before the handshake
  // has carried the reset across.
  pktbuf_reset_sync u_core_alive (.clk(clk_port), .async_rst_n(rst_core_n), .rst_n(core_alive_port));

  pktbuf_link u_port_link (
    .clk(clk_port), .rst_n(port_rst_n),
    .peer_flush(core_flush), .peer_ack(core_ack),
    .flush(port_flush), .ack(port_ack), .run(port_link)
  );

  pktbuf_link u_core_link (
    .clk(clk_core), .rst_n(core_rst_n),
    .peer_flush(port_flush), .peer_ack(port_ack),
    .flush(core_flush), .ack(core_ack), .run(core_link)
  );

  assign port_open = port_link && core_alive_port;

  // CONFIGURATION
  logic [PORTS-1:0]            ingress_enable, egress_enable;
  logic [PORTS-1:0][1:0][7:0]  quantum;
  logic [PAGE_BITS:0]          free_pages;
  logic [PORTS-1:0][8:0]       queued;
  logic [PORTS-1:0][5:0][COUNT_BITS-1:0] ingress_counters;
  logic [PORTS-1:0][1:0][COUNT_BITS-1:0] egress_counters;
  logic [PORTS-1:0][5:0]       ingress_counter_clear;
  logic [PORTS-1:0][1:0]       egress_counter_clear;
  logic [PORTS-1:0]            express_enable;
  logic [PORTS-1:0][8:0]       express_queued;
  logic                        express_counter_clear;
  logic [COUNT_BITS-1:0]       express_counter;

  pktbuf_regs #(.PORTS(PORTS), .BANKS(BANKS), .PAGE_BITS(PAGE_BITS), .COUNT_BITS(COUNT_BITS)) u_regs (
    .clk(clk_core), .rst_n(core_rst_n),
    .cfg_valid, .cfg_write, .cfg_addr, .cfg_wdata, .cfg_rdata,
    .ingress_enable, .egress_enable, .quantum, .express_enable,
    .link_up(core_link), .free_pages, .queued, .express_queued,
    .ingress_counters, .egress_counters,
    .ingress_counter_clear, .egress_counter_clear,
    .express_counter, .express_counter_clear
  );

  // INGRESS
  logic [PORTS-1:0]                 page_request, page_grant;
  logic [PAGE_BITS-1:0]             page_granted;
  logic [PORTS-1:0]                 write_request, write_grant;
  logic [PORTS-1:0][BANK_BITS-1:0]  write_bank;
  logic [PORTS-1:0][7:0]            write_address;
  logic [PORTS-1:0][31:0]           write_data;
  logic [PORTS-1:0]                 commit_request, commit_grant;
  logic [PORTS-1:0][1:0]            commit_port;
  logic [PORTS-1:0]                 commit_class, commit_express;
  logic [PORTS-1:0][15:0]           commit_descriptor;
  logic [PORTS-1:0][PORTS-1:0]      commit_grant_by_egress;
  logic [PORTS-1:0]                 express_commit_grant;

  for (genvar i = 0; i < PORTS; i++) begin : gen_ingress
    logic        fifo_full, fifo_write, fifo_empty, fifo_read;
    logic [32:0] port_word, core_word;

    pktbuf_port_in u_port (
      .clk(clk_port), .rst_n(port_rst_n), .link_up(port_link), .transfer_ok(port_open),
      .in_valid(in_valid[i]), .in_ready(in_ready[i]),
      .in_data(in_data[32*i+:32]), .in_last(in_last[i]),
      .fifo_full, .fifo_write, .fifo_data(port_word)
    );

    pktbuf_async_fifo #(.WIDTH(33), .DEPTH_LOG2(IN_LOG2)) u_fifo (
      .wr_clk(clk_port), .wr_rst_n(port_rst_n), .wr_clear(!port_link),
      .wr_en(fifo_write), .wr_data(port_word), .wr_full(fifo_full), .wr_free(),
      .rd_clk(clk_core), .rd_rst_n(core_resets[i]), .rd_clear(!core_link),
      .rd_en(fifo_read), .rd_empty(fifo_empty), .rd_data(core_word)
    );

    pktbuf_ingress #(
      .PORTS(PORTS), .BANKS(BANKS), .PAGE_BITS(PAGE_BITS), .BANK_BITS(BANK_BITS), .COUNT_BITS(COUNT_BITS),
      .WORD_STAGE(WORD_STAGE)
    ) u_ingress (
      .clk(clk_core), .rst_n(core_resets[i]), .link_up(core_link), .enable(ingress_enable[i]),
      .express_enable(express_enable[i]),
      .fifo_empty, .fifo_data(core_word), .fifo_read,
      .page_request(page_request[i]), .page_grant(page_grant[i]), .page_granted,
      .write_request(write_request[i]), .write_bank(write_bank[i]),
      .write_address(write_address[i]), .write_data(write_data[i]), .write_grant(write_grant[i]),
      .commit_request(commit_request[i]), .commit_port(commit_port[i]),
      .commit_class(commit_class[i]), .commit_express(commit_express[i]),
      .commit_descriptor(commit_descriptor[i]),
      .commit_grant(commit_grant[i]),
      .counter_clear(ingress_counter_clear[i]),
      .counters(ingress_counters[i])
    );

    always_comb begin
      commit_grant[i] = express_commit_grant[i];
      for (int e = 0; e < PORTS; e++) commit_grant[i] |= commit_grant_by_egress[e][i];
    end
  end

  // PAGE ALLOCATION
  logic [PORTS-1:0]                release_valid;
  logic [PORTS-1:0][PAGE_BITS-1:0] release_page;

  pktbuf_allocator #(.PORTS(PORTS), .PAGES(PAGES), .PAGE_BITS(PAGE_BITS)) u_allocator (
    .clk(clk_core), .rst_n(bank_rst_n), .link_up(core_link),
    .request(page_request), .grant(page_grant), .granted(page_granted),
    .release_valid, .release_page, .free_count(free_pages)
  );

  // PAYLOAD BANKS
  // Every bank serves one access a cycle. Its requesters are all writers
  // and readers whose page lies in it, taken in round-robin order. Read data
  // is registered beside the bank, because the bank's access time leaves no
  // room for the run to the egress FIFOs in the same cycle.
  logic [PORTS-1:0]                read_request;
  logic [PORTS-1:0][BANK_BITS-1:0] read_bank;
  logic [PORTS-1:0][7:0]           read_address;
  logic [BANKS-1:0][PORTS-1:0]     write_grant_by_bank, read_grant_by_bank;
  logic [BANKS-1:0][31:0]          bank_data;

  for (genvar b = 0; b < BANKS; b++) begin : gen_bank
    logic [2*PORTS-1:0] wanting, chosen, turn;
    logic               enable, write;
    logic [7:0]         address;
    logic [31:0]        data, read_data;

    always_comb
      for (int i = 0; i < PORTS; i++) begin
        wanting[i]         = write_request[i] && 32'(write_bank[i]) == b;
        wanting[PORTS + i] = read_request[i] && 32'(read_bank[i]) == b;
      end

    pktbuf_round_robin #(.WIDTH(2 * PORTS)) u_turns (
      .request(wanting), .turn(turn), .grant(chosen)
    );

    always_ff @(posedge clk_core or negedge bank_rst_n)
      if (!bank_rst_n) turn <= (2 * PORTS)'(1);
      else if (enable) turn <= (2 * PORTS)'(chosen << 1) | (2 * PORTS)'(chosen >> (2 * PORTS - 1));

    always_comb begin
      enable  = chosen != '0;
      write   = chosen[PORTS-1:0] != '0;
      address = '0;
      data    = '0;
      for (int i = 0; i < PORTS; i++) begin
        if (chosen[i]) begin
          address = write_address[i];
          data    = write_data[i];
        end
        if (chosen[PORTS + i]) address = read_address[i];
      end
    end

    assign write_grant_by_bank[b] = chosen[PORTS-1:0];
    assign read_grant_by_bank[b]  = chosen[2*PORTS-1:PORTS];

    RM_IHPSG13_1P_256x32_c2_bm_bist u_payload (
      .A_CLK(clk_core), .A_MEN(enable), .A_WEN(write), .A_REN(enable && !write),
      .A_ADDR(address), .A_DIN(data), .A_DLY(1'b1), .A_DOUT(read_data), .A_BM('1),
      .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0),
      .A_BIST_REN(1'b0), .A_BIST_ADDR('0), .A_BIST_DIN('0), .A_BIST_BM('0)
    );

    always_ff @(posedge clk_core or negedge bank_rst_n)
      if (!bank_rst_n) bank_data[b] <= '0;
      else bank_data[b] <= read_data;
  end

  always_comb begin
    write_grant = '0;
    for (int b = 0; b < BANKS; b++) write_grant |= write_grant_by_bank[b];
  end

  // EXPRESS QUEUES
  logic [PORTS-1:0] express_waiting, express_request, express_grant;
  logic [15:0]      express_data;
  logic             express_enable_memory, express_write, express_read;
  logic [7:0]       express_address;
  logic [15:0]      express_write_data, express_read_data;

  pktbuf_express #(.PORTS(PORTS), .COUNT_BITS(COUNT_BITS)) u_express (
    .clk(clk_core), .rst_n(core_rst_n), .link_up(core_link),
    .commit_request(commit_request & commit_express), .commit_port, .commit_descriptor,
    .commit_grant(express_commit_grant),
    .waiting(express_waiting), .read_request(express_request), .read_grant(express_grant),
    .read_data(express_data),
    .memory_enable(express_enable_memory), .memory_write(express_write), .memory_read(express_read),
    .memory_address(express_address),
    .memory_write_data(express_write_data), .memory_read_data(express_read_data),
    .queued(express_queued), .counter_clear(express_counter_clear), .counter(express_counter)
  );

  RM_IHPSG13_1P_256x16_c2_bm_bist u_express_queue (
    .A_CLK(clk_core), .A_MEN(express_enable_memory), .A_WEN(express_write), .A_REN(express_read),
    .A_ADDR(express_address), .A_DIN(express_write_data), .A_DLY(1'b1), .A_DOUT(express_read_data),
    .A_BM('1),
    .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0), .A_BIST_ADDR('0), .A_BIST_DIN('0), .A_BIST_BM('0)
  );

  // EGRESS
  for (genvar e = 0; e < PORTS; e++) begin : gen_egress
    logic                queue_enable, queue_write, queue_read;
    logic [7:0]          queue_address;
    logic [15:0]         queue_write_data, queue_read_data;
    logic                fifo_write, fifo_empty, fifo_read, read_grant;
    logic [32:0]         core_word, port_word;
    logic [OUT_LOG2:0]   fifo_free;

    always_comb begin
      read_grant = 1'b0;
      for (int b = 0; b < BANKS; b++) read_grant |= read_grant_by_bank[b][e];
    end

    pktbuf_scheduler #(
      .PORTS(PORTS), .BANKS(BANKS), .PAGE_BITS(PAGE_BITS), .BANK_BITS(BANK_BITS),
      .EGRESS(e), .FIFO_LOG2(OUT_LOG2), .COUNT_BITS(COUNT_BITS)
    ) u_scheduler (
      .clk(clk_core), .rst_n(core_resets[PORTS + e]), .link_up(core_link),
      .enable(egress_enable[e]), .quantum(quantum[e]),
      .commit_request, .commit_port, .commit_class, .commit_express, .commit_descriptor,
      .commit_grant(commit_grant_by_egress[e]),
      .queue_enable, .queue_write, .queue_read, .queue_address, .queue_write_data, .queue_read_data,
      .express_waiting(express_waiting[e]), .express_request(express_request[e]),
      .express_grant(express_grant[e]), .express_data,
      .read_request(read_request[e]), .read_bank(read_bank[e]), .read_address(read_address[e]),
      .read_grant, .bank_data,
      .release_valid(release_valid[e]), .release_page(release_page[e]),
      .fifo_write, .fifo_data(core_word), .fifo_free,
      .queued(queued[e]),
      .counter_clear(egress_counter_clear[e]),
      .counters(egress_counters[e])
    );

    RM_IHPSG13_1P_256x16_c2_bm_bist u_queue (
      .A_CLK(clk_core), .A_MEN(queue_enable), .A_WEN(queue_write), .A_REN(queue_read),
      .A_ADDR(queue_address), .A_DIN(queue_write_data), .A_DLY(1'b1), .A_DOUT(queue_read_data),
      .A_BM('1),
      .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0),
      .A_BIST_REN(1'b0), .A_BIST_ADDR('0), .A_BIST_DIN('0), .A_BIST_BM('0)
    );

    pktbuf_async_fifo #(.WIDTH(33), .DEPTH_LOG2(OUT_LOG2)) u_fifo (
      .wr_clk(clk_core), .wr_rst_n(core_resets[PORTS + e]), .wr_clear(!core_link),
      .wr_en(fifo_write), .wr_data(core_word), .wr_full(), .wr_free(fifo_free),
      .rd_clk(clk_port), .rd_rst_n(port_rst_n), .rd_clear(!port_link),
      .rd_en(fifo_read), .rd_empty(fifo_empty), .rd_data(port_word)
    );

    pktbuf_port_out u_port (
      .transfer_ok(port_open),
      .out_valid(out_valid[e]), .out_ready(out_ready[e]),
      .out_data(out_data[32*e+:32]), .out_last(out_last[e]),
      .fifo_empty, .fifo_data(port_word), .fifo_read
    );
  end
endmodule
