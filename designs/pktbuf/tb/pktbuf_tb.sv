// Self-checking testbench of pktbuf with a packet-level reference model.
`timescale 1ns / 1ps

module pktbuf_tb;
  localparam int PORTS   = 4;
  localparam int BANKS   = 8;
  localparam int CLASSES = 2;
  localparam int PAGES   = 4 * BANKS;

  // CLOCKS AND RESETS
  real core_period = 6.0;
  real port_period = 8.0;

  logic clk_core = 1'b0;
  logic clk_port = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_port_n = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("core_period_ns=%f", core_period));
    void'($value$plusargs("port_period_ns=%f", port_period));
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #(port_period / 4.0);
    forever #(port_period / 2.0) clk_port = ~clk_port;
  end

  // DEVICE
  logic [PORTS-1:0]    in_valid, in_ready, in_last, out_valid, out_ready, out_last;
  logic [32*PORTS-1:0] in_data, out_data;
  logic                cfg_valid = 1'b0, cfg_write = 1'b0;
  logic [7:0]          cfg_addr = '0;
  logic [31:0]         cfg_wdata = '0, cfg_rdata;

  pktbuf dut (
    .clk_port, .rst_port_n, .clk_core, .rst_core_n,
    .in_valid, .in_ready, .in_data, .in_last,
    .out_valid, .out_ready, .out_data, .out_last,
    .cfg_valid, .cfg_write, .cfg_addr, .cfg_wdata, .cfg_rdata
  );

  // FAILURE
  task automatic fail(input string reason);
    $display("BENCH FAIL %s (at %0.1f ns)", reason, $realtime);
    $fflush;
    $finish;
  endtask

  // PACKETS
  // The header carries the egress port in bits 1:0, the class in bit 2 and
  // the length minus one in 9:4. Bit 3 is reserved and set at random. The
  // bench puts its own source port and a serial number into the free upper
  // bits to find each packet again.
  class packet_t;
    int          source, serial;
    logic [31:0] words[$];
  endclass

  function automatic logic [31:0] crc32(input logic [31:0] words[$], input int count);
    logic [31:0] crc = 32'hFFFFFFFF;
    for (int w = 0; w < count; w++)
      for (int b = 3; b >= 0; b--) begin
        logic [7:0] octet = words[w][8*b+:8];
        for (int k = 7; k >= 0; k--) begin
          logic top = crc[31] ^ octet[k];
          crc = crc << 1;
          if (top) crc ^= 32'h04C11DB7;
        end
      end
    return ~crc;
  endfunction

  int serial_count = 0;
  bit ingress_enabled[PORTS];

  // Kinds are 0 good, 1 bad checksum, 2 length field too large, 3 length
  // field too small, 4 runt of one word, 5 longer than 64 words.
  function automatic packet_t make_packet(input int source, input int egress, input int klass,
                                          input int length, input int kind);
    packet_t p = new;
    int      words, field;
    p.source = source;
    p.serial = serial_count++;
    words = kind == 4 ? 1 : kind == 5 ? 65 + $urandom_range(0, 10) : length;
    field = kind == 2 ? words : kind == 3 ? words - 2 : kind == 5 ? 63 : words - 1;
    if (field < 0) field = 0;
    p.words.push_back({4'(source), 18'(p.serial), 6'(field), 1'($urandom_range(0, 1)), 1'(klass), 2'(egress)});
    for (int w = 1; w < words - 1; w++) p.words.push_back($urandom);
    if (words > 1) p.words.push_back(crc32(p.words, words - 1) ^ (kind == 1 ? 32'h0000_0100 : 32'h0));
    return p;
  endfunction

  // REFERENCE MODEL
  // Every packet whose last word is accepted is judged here. A good one is
  // expected at its egress port behind earlier packets of its flow (source
  // and class). A reset of either domain loses every packet that has a word
  // inside the block, so the model forgets them all.
  packet_t expected[PORTS][PORTS*CLASSES][$];
  longint  model_counter[PORTS][6];
  longint  model_sent[PORTS][2];
  int      delivered = 0, accepted_packets = 0;

  function automatic void judge(packet_t p);
    int words  = p.words.size();
    int field  = int'(p.words[0][9:4]);
    int egress = int'(p.words[0][1:0]);
    int klass  = int'(p.words[0][2]);
    bit length_ok = words >= 2 && words <= 64 && field == words - 1;
    bit crc_ok = words >= 2 && p.words[words-1] == crc32(p.words, words - 1);
    accepted_packets++;
    if (!ingress_enabled[p.source]) model_counter[p.source][5]++;
    else if (!length_ok) model_counter[p.source][2]++;
    else if (egress >= PORTS) model_counter[p.source][4]++;
    else if (!crc_ok) model_counter[p.source][3]++;
    else begin
      model_counter[p.source][0]++;
      model_counter[p.source][1] += words;
      expected[egress][p.source * CLASSES + klass].push_back(p);
    end
  endfunction

  function automatic int in_flight();
    int n = 0;
    for (int e = 0; e < PORTS; e++)
      for (int f = 0; f < PORTS * CLASSES; f++) n += expected[e][f].size();
    return n;
  endfunction

  // SOURCES
  packet_t     pending[PORTS][$];
  packet_t     current[PORTS];
  int          position[PORTS];
  bit          started[PORTS], doomed[PORTS];
  int          stall_percent = 20;
  bit          sources_held = 1'b0;
  logic        drive_valid[PORTS], drive_last[PORTS];
  logic [31:0] drive_data[PORTS];

  for (genvar i = 0; i < PORTS; i++) begin : gen_source
    assign in_valid[i]         = drive_valid[i];
    assign in_last[i]          = drive_last[i];
    assign in_data[32*i+:32]   = drive_data[i];

    always @(posedge clk_port or negedge rst_port_n)
      if (!rst_port_n) begin
        // The sources share the port reset and give up a packet in progress.
        drive_valid[i] <= 1'b0;
        drive_last[i]  <= 1'b0;
        drive_data[i]  <= '0;
        if (started[i]) current[i] = null;
        started[i] = 1'b0;
        doomed[i]  = 1'b0;
      end else begin
        if (drive_valid[i] && in_ready[i]) begin
          started[i] = 1'b1;
          position[i]++;
          if (position[i] == current[i].words.size()) begin
            if (!doomed[i]) judge(current[i]);
            current[i] = null;
            started[i] = 1'b0;
            doomed[i]  = 1'b0;
          end
        end
        if (current[i] == null && pending[i].size() != 0) begin
          current[i]  = pending[i].pop_front();
          position[i] = 0;
        end
        if (current[i] != null && (started[i] || !sources_held)
            && (drive_valid[i] && !in_ready[i] || $urandom_range(0, 99) >= stall_percent)) begin
          drive_valid[i] <= 1'b1;
          drive_data[i]  <= current[i].words[position[i]];
          drive_last[i]  <= position[i] == current[i].words.size() - 1;
        end else begin
          drive_valid[i] <= 1'b0;
          drive_data[i]  <= $urandom;
          drive_last[i]  <= $urandom_range(0, 1);
        end
      end
  end

  // SINKS
  int          ready_percent = 70;
  bit          sink_held[PORTS];                      // out_ready held low
  int          starts_left[PORTS] = '{default: -1};   // packets a port may still start, -1 for any
  logic [31:0] received[PORTS][$];

  for (genvar e = 0; e < PORTS; e++) begin : gen_sink
    always @(posedge clk_port or negedge rst_port_n or negedge rst_core_n)
      if (!rst_port_n || !rst_core_n) begin
        out_ready[e] <= 1'b1;
        received[e].delete();
      end else begin
        if (out_valid[e] && out_ready[e]) begin
          received[e].push_back(out_data[32*e+:32]);
          if (received[e].size() == 1) count_start(e);
          if (out_last[e]) check_packet(e);
        end
        out_ready[e] <= $urandom_range(0, 99) < ready_percent && !sink_held[e];
      end
  end

  int flow_words[PORTS][PORTS*CLASSES];
  int delivered_to[PORTS];

  task automatic count_start(input int e);
    if (starts_left[e] == 0)
      fail($sformatf("egress %0d started a packet with header %h while disabled", e, received[e][0]));
    else if (starts_left[e] > 0)
      starts_left[e]--;
  endtask

  task automatic check_packet(input int e);
    logic [31:0] header = received[e][0];
    int source = int'(header[31:28]);
    int klass  = int'(header[2]);
    int flow   = source * CLASSES + klass;
    packet_t p;
    if (source >= PORTS || int'(header[1:0]) != e) begin
      fail($sformatf("egress %0d received a packet with header %h", e, header));
      return;
    end
    if (expected[e][flow].size() == 0) begin
      fail($sformatf("egress %0d received an unexpected packet with header %h", e, header));
      return;
    end
    p = expected[e][flow].pop_front();
    if (received[e].size() != p.words.size()) begin
      fail($sformatf("egress %0d packet %0d has %0d words, expected %0d", e, p.serial,
                     received[e].size(), p.words.size()));
      return;
    end
    for (int w = 0; w < p.words.size(); w++)
      if (received[e][w] !== p.words[w]) begin
        fail($sformatf("egress %0d packet %0d word %0d is %h, expected %h (flow %0d out of order?)",
                       e, p.serial, w, received[e][w], p.words[w], flow));
        return;
      end
    model_sent[e][0]++;
    model_sent[e][1] += p.words.size();
    flow_words[e][flow] += p.words.size();
    delivered_to[e]++;
    delivered++;
    received[e].delete();
  endtask

  // RESET RULES
  // No port may accept a transfer while either domain is in reset.
  always @(posedge clk_port) begin
    if ((!rst_port_n || !rst_core_n) && (in_ready != '0 || out_valid != '0))
      fail($sformatf("port open during reset: in_ready %b out_valid %b", in_ready, out_valid));
  end

  always @(negedge rst_port_n or negedge rst_core_n) begin
    #0.01;
    if (in_ready != '0 || out_valid != '0)
      fail("port still open just after a reset was asserted");
  end

  // A reset of either domain loses every packet inside the block.
  task automatic forget_in_flight(input bit port_domain);
    int cut = 0, partial = 0;
    for (int i = 0; i < PORTS; i++) begin
      if (started[i]) cut++;
      if (started[i] && !port_domain) doomed[i] = 1'b1;
    end
    for (int e = 0; e < PORTS; e++) if (received[e].size() != 0) partial++;
    $display("%s reset at %0.1f ns: %0d packets lost inside, %0d cut at ingress, %0d cut at egress",
             port_domain ? "port" : "core", $realtime, in_flight(), cut, partial);
    for (int e = 0; e < PORTS; e++)
      for (int f = 0; f < PORTS * CLASSES; f++) expected[e][f].delete();
  endtask

  // CONFIGURATION ACCESS
  // The bench drives the interface on falling edges of clk_core, and reads
  // cfg_rdata on the falling edge after the strobe was taken.
  task automatic cfg_put(input logic [7:0] address, input logic [31:0] data);
    @(negedge clk_core);
    cfg_valid = 1'b1;
    cfg_write = 1'b1;
    cfg_addr  = address;
    cfg_wdata = data;
    @(negedge clk_core);
    cfg_valid = 1'b0;
    cfg_write = 1'b0;
  endtask

  task automatic cfg_get(input logic [7:0] address, output logic [31:0] data);
    @(negedge clk_core);
    cfg_valid = 1'b1;
    cfg_write = 1'b0;
    cfg_addr  = address;
    @(negedge clk_core);
    cfg_valid = 1'b0;
    data = cfg_rdata;
  endtask

  task automatic cfg_expect(input logic [7:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    cfg_get(address, data);
    if (data !== value)
      fail($sformatf("register %h (%s) reads %h, expected %h", address, what, data, value));
  endtask

  task automatic check_counters();
    for (int i = 0; i < PORTS; i++)
      for (int k = 0; k < 6; k++)
        cfg_expect(8'(8'h40 + i * 8 + k), 32'(model_counter[i][k]), $sformatf("ingress %0d counter %0d", i, k));
    for (int e = 0; e < PORTS; e++)
      for (int k = 0; k < 2; k++)
        cfg_expect(8'(8'h60 + e * 2 + k), 32'(model_sent[e][k]), $sformatf("egress %0d counter %0d", e, k));
  endtask

  task automatic clear_counters();
    for (int i = 0; i < PORTS; i++)
      for (int k = 0; k < 6; k++) begin
        cfg_put(8'(8'h40 + i * 8 + k), $urandom);
        model_counter[i][k] = 0;
      end
    for (int e = 0; e < PORTS; e++)
      for (int k = 0; k < 2; k++) begin
        cfg_put(8'(8'h60 + e * 2 + k), $urandom);
        model_sent[e][k] = 0;
      end
  endtask

  task automatic zero_model();
    foreach (model_counter[i, k]) model_counter[i][k] = 0;
    foreach (model_sent[e, k]) model_sent[e][k] = 0;
  endtask

  // SEQUENCES
  function automatic int pick_kind(input int bad_percent);
    if ($urandom_range(0, 99) >= bad_percent) return 0;
    return $urandom_range(1, 5);
  endfunction

  task automatic queue_traffic(input int count, input int bad_percent);
    for (int n = 0; n < count; n++)
      for (int i = 0; i < PORTS; i++)
        pending[i].push_back(make_packet(i, $urandom_range(0, PORTS - 1), $urandom_range(0, CLASSES - 1),
                                         $urandom_range(0, 3) == 0 ? $urandom_range(2, 64) : $urandom_range(2, 12),
                                         pick_kind(bad_percent)));
  endtask

  function automatic bit sources_idle();
    for (int i = 0; i < PORTS; i++)
      if (pending[i].size() != 0 || current[i] != null) return 1'b0;
    return 1'b1;
  endfunction

  // Waits until every source has sent its packets and every expected
  // packet has left, then for the buffer to return all its pages.
  task automatic drain(input string what);
    int cycles = 0, progress = -1;
    while (!sources_idle() || in_flight() != 0) begin
      @(posedge clk_core);
      if (delivered + accepted_packets != progress) begin
        progress = delivered + accepted_packets;
        cycles   = 0;
      end
      if (++cycles > 20000)
        fail($sformatf("%s: no progress for %0d cycles, %0d packets still expected", what, cycles, in_flight()));
    end
    repeat (200) @(posedge clk_core);
    if (in_flight() != 0) fail($sformatf("%s: packets left over", what));
    for (int e = 0; e < PORTS; e++)
      if (received[e].size() != 0) fail($sformatf("%s: egress %0d holds a partial packet", what, e));
    cfg_expect(8'h02, 32'h0001_0000 | (PAGES - PORTS), "link and free pages");
    for (int e = 0; e < PORTS; e++) cfg_expect(8'(8'h20 + e), 0, "queued packets");
  endtask

  task automatic release_resets();
    #(core_period * 3.3);
    rst_core_n = 1'b1;
    #(port_period * 1.7);
    rst_port_n = 1'b1;
  endtask

  // Waits for the link after a reset and checks that it comes up in time.
  task automatic wait_link(input string what);
    int cycles = 0;
    while (in_ready == '0) begin
      @(posedge clk_port);
      if (++cycles > 40) fail($sformatf("%s: ingress ports still closed %0d cycles after reset", what, cycles));
    end
    $display("%s: ports open %0d port cycles after the last reset release", what, cycles);
  endtask

  // The core side may start up to three core cycles after the ports open,
  // and its packet writers then take one page a cycle. From PORTS + 4 core
  // cycles after the ports open, the status must show the core running with
  // every writer holding a page.
  task automatic check_core_start(input string what);
    repeat (PORTS + 4) @(posedge clk_core);
    cfg_expect(8'h02, 32'h0001_0000 | (PAGES - PORTS), $sformatf("link and free pages after %s", what));
  endtask

  task automatic pulse_reset(input bit port_domain, input real length_ns);
    forget_in_flight(port_domain);
    if (!port_domain) zero_model();
    if (port_domain) rst_port_n = 1'b0;
    else rst_core_n = 1'b0;
    #(length_ns);
    if (port_domain) rst_port_n = 1'b1;
    else rst_core_n = 1'b1;
  endtask

  // TESTS
  task automatic test_workload();
    int  packets = 400;
    real start, words = 0;
    void'($value$plusargs("packets=%d", packets));
    queue_traffic(packets, 8);
    start = $realtime;
    drain("workload");
    for (int e = 0; e < PORTS; e++) words += model_sent[e][1];
    $display("workload: %0.3f words per port cycle on each egress port", words / PORTS / (($realtime - start) / port_period));
    check_counters();
  endtask

  // Three resets of one domain in mid-traffic. The last one is soon
  // followed by a reset of the other domain, usually while the link
  // handshake is still running.
  task automatic test_reset(input bit port_domain);
    string what = port_domain ? "port reset" : "core reset";
    for (int round = 0; round < 3; round++) begin
      queue_traffic(60, 5);
      // Resets fall 13 ps off the 0.1 ns grid of delays so that none meets
      // a clock edge, where the simulator may order them either way.
      repeat ($urandom_range(300, 1500)) @(posedge clk_port);
      #($urandom_range(1, 97) / 10.0 + 0.013);
      if (port_domain) sources_held = 1'b1;
      pulse_reset(port_domain, $urandom_range(1, 60) + 0.37);
      if (round == 2) begin
        repeat ($urandom_range(0, 12)) @(posedge clk_port);
        #($urandom_range(1, 77) / 10.0 + 0.013);
        sources_held = 1'b1;
        pulse_reset(!port_domain, $urandom_range(1, 30) + 0.61);
      end
      wait_link(what);

      // The core counters keep counting through a port reset, so packets
      // cut by it may or may not have been counted. This holds for the
      // port reset after a core reset too, which with a slow port clock
      // can come after the ports have opened again. We start afresh once
      // the core side has seen the link come back.
      if (port_domain || round == 2) begin
        check_core_start(what);
        clear_counters();
        sources_held = 1'b0;
      end
      drain(what);
      check_counters();
    end
  endtask

  // Each reset is released with a packet offered on every ingress port,
  // every egress port ready and a configuration access, from the first
  // cycle. Rounds are power-on with the core released first, the port
  // domain alone, the core domain alone, and both with the port released
  // first.
  task automatic release_core();
    @(negedge clk_core);
    rst_core_n = 1'b1;

    // The write is taken on the second rising edge, still in reset, and
    // must be lost. The read is taken on the third, the first one served.
    @(negedge clk_core);
    cfg_valid = 1'b1;
    cfg_write = 1'b1;
    cfg_addr  = 8'h10;
    cfg_wdata = 32'h0000_00AA;
    @(negedge clk_core);
    cfg_write = 1'b0;
    @(negedge clk_core);
    cfg_valid = 1'b0;
    if (cfg_rdata !== 32'd64)
      fail($sformatf("first read after core reset gave %h, expected 00000040", cfg_rdata));
  endtask

  task automatic release_port();
    @(negedge clk_port);
    rst_port_n = 1'b1;
  endtask

  task automatic test_first_cycle();
    for (int round = 0; round < 4; round++) begin
      bit core_hit = round != 1;
      bit port_hit = round != 2;
      if (round > 0) begin
        @(negedge clk_port);
        #(port_period / 7.0);
        forget_in_flight(!core_hit);
        if (port_hit) rst_port_n = 1'b0;
        if (core_hit) rst_core_n = 1'b0;
      end
      if (core_hit) zero_model();
      #(port_period * 4.3);
      for (int i = 0; i < PORTS; i++)
        pending[i].push_back(make_packet(i, (i + round) % PORTS, round % CLASSES, 3 + i, 0));
      #(port_period * 2.1);
      if (round == 3) begin
        release_port();
        repeat (3) @(posedge clk_port);
        release_core();
      end else begin
        if (core_hit) release_core();
        if (port_hit) release_port();
      end
      @(posedge clk_port);
      if (in_ready != '0 || out_valid != '0) fail("port open in the first cycle after reset");
      wait_link("first cycle");
      drain("first cycle");
      check_counters();
    end
  endtask

  task automatic test_cfg();
    logic [7:0]  unmapped[] = '{8'h03, 8'h12, 8'h24, 8'h27, 8'h46, 8'h5F, 8'h68, 8'h7F, 8'hFF};
    cfg_expect(8'h00, {8'h50, 8'h42, 8'(PORTS), 8'(BANKS)}, "identity");
    cfg_expect(8'h01, 32'h0000_0F0F, "enables after reset");
    check_core_start("start");
    foreach (unmapped[n]) cfg_expect(unmapped[n], 32'h0, "unmapped");
    cfg_put(8'h00, 32'hFFFF_FFFF);
    cfg_expect(8'h00, {8'h50, 8'h42, 8'(PORTS), 8'(BANKS)}, "identity after a write");

    // quanta
    for (int e = 0; e < PORTS; e++)
      for (int c = 0; c < 4; c++) cfg_expect(8'(8'h10 + e * 4 + c), c < CLASSES ? 32'd64 : 32'd0, "quantum after reset");
    for (int e = 0; e < PORTS; e++)
      for (int c = 0; c < 4; c++) cfg_put(8'(8'h10 + e * 4 + c), 32'hFFFF_FF00 | (8'h40 + e * 16 + c * 4));
    for (int e = 0; e < PORTS; e++)
      for (int c = 0; c < 4; c++)
        cfg_expect(8'(8'h10 + e * 4 + c), c < CLASSES ? 32'(8'h40 + e * 16 + c * 4) : 32'd0, "quantum");

    // one packet of every kind from every port
    for (int kind = 0; kind <= 5; kind++)
      for (int i = 0; i < PORTS; i++)
        pending[i].push_back(make_packet(i, (i + kind) % PORTS, kind % CLASSES, 2 + 9 * kind, kind));
    drain("checker");
    check_counters();

    // a disabled ingress port drops, a disabled egress port holds
    cfg_put(8'h01, 32'h0000_0B0D);
    ingress_enabled[1] = 1'b0;
    cfg_expect(8'h01, 32'h0000_0B0D, "enables");
    for (int i = 0; i < PORTS; i++)
      for (int n = 0; n < 3; n++) pending[i].push_back(make_packet(i, 2, n % CLASSES, 5 + n, 0));
    while (!sources_idle()) @(posedge clk_core);
    repeat (300) @(posedge clk_core);
    for (int f = 0; f < PORTS * CLASSES; f++)
      if (expected[2][f].size() != (f / CLASSES == 1 ? 0 : f % CLASSES == 0 ? 2 : 1))
        fail("egress 2 sent while disabled");
    cfg_expect(8'h22, 32'd9, "queued packets on disabled egress");
    cfg_put(8'h01, 32'h0000_0F0F);
    ingress_enabled[1] = 1'b1;
    drain("enables");
    check_counters();

    // A write clears a counter one cycle later. Reads taken on the next two
    // edges see the old value and then zero.
    @(negedge clk_core);
    cfg_valid = 1'b1;
    cfg_write = 1'b1;
    cfg_addr  = 8'h41;
    @(negedge clk_core);
    cfg_write = 1'b0;
    @(negedge clk_core);
    if (cfg_rdata !== 32'(model_counter[0][1]))
      fail($sformatf("counter read right after its clear gave %h, expected %h", cfg_rdata, model_counter[0][1]));
    @(negedge clk_core);
    cfg_valid = 1'b0;
    if (cfg_rdata !== 32'd0) fail($sformatf("counter read after its clear gave %h", cfg_rdata));
    model_counter[0][1] = 0;
    check_counters();

    // counters clear on any write
    clear_counters();
    check_counters();
  endtask

  // Every ingress port feeds egress port 0 with 8-word packets, ports 0
  // and 2 in class 0 with a quantum of 8 words, ports 1 and 3 in class 1
  // with 24. Over the first two rounds after the egress port is enabled,
  // while every flow is still backlogged, the flows send 2, 6, 2 and 6
  // packets.
  task automatic test_drr();
    int sent[PORTS], want[PORTS] = '{2, 6, 2, 6};
    cfg_put(8'h10, 8);
    cfg_put(8'h11, 24);
    cfg_put(8'h01, 32'h0000_0E0F);
    ready_percent = 100;
    stall_percent = 0;
    for (int n = 0; n < 40; n++)
      for (int i = 0; i < PORTS; i++) pending[i].push_back(make_packet(i, 0, i % CLASSES, 8, 0));
    repeat (3000) @(posedge clk_core);
    foreach (flow_words[e, f]) flow_words[e][f] = 0;
    delivered_to[0] = 0;
    cfg_put(8'h01, 32'h0000_0F0F);
    for (int cycles = 0; delivered_to[0] < 16; cycles++) begin
      @(posedge clk_port);
      if (cycles > 5000) fail("drr: egress port 0 stalled");
    end
    for (int i = 0; i < PORTS; i++) begin
      sent[i] = flow_words[0][i * CLASSES + i % CLASSES] / 8;
      $display("drr: port %0d class %0d sent %0d packets, expected %0d", i, i % CLASSES, sent[i], want[i]);
    end
    for (int i = 0; i < PORTS; i++)
      if (sent[i] < want[i] - 1 || sent[i] > want[i] + 1)
        fail($sformatf("drr: port %0d sent %0d packets in two rounds, expected %0d", i, sent[i], want[i]));
    drain("drr");
    check_counters();
  endtask

  // Long packets on every port until the word counters pass 65535, so that
  // every counter's upper half has counted.
  task automatic test_wrap();
    ready_percent = 100;
    stall_percent = 0;
    for (int n = 0; n < 1100; n++)
      for (int i = 0; i < PORTS; i++)
        pending[i].push_back(make_packet(i, (i + n) % PORTS, n % CLASSES, $urandom_range(60, 64), 0));
    drain("wrap");
    for (int i = 0; i < PORTS; i++)
      if (model_counter[i][1] < 65536 || model_sent[i][1] < 65536)
        fail($sformatf("wrap: port %0d moved only %0d words", i, model_counter[i][1]));
    check_counters();
  endtask

  // A 64-word packet from port 0 fills the egress FIFO of port 2 and stalls
  // there with its sink held, and a 5-word packet from port 1 is committed
  // behind it. Egress port 2 is then disabled. Once the sink is ready, the
  // first packet must leave whole, because its readout had begun, and the
  // second must wait in the buffer, still queued, until the port is enabled
  // again.
  task automatic test_egress_disable();
    int      target = 2, delivered_before;
    packet_t ahead, behind;

    // first packet stalls at the port
    sink_held[target] = 1'b1;
    ahead = make_packet(0, target, 0, 64, 0);
    pending[0].push_back(ahead);
    while (!sources_idle()) @(posedge clk_core);
    repeat (100) @(posedge clk_core);
    if (out_valid[target] !== 1'b1 || out_data[32*target+:32] !== ahead.words[0])
      fail($sformatf("egress disable: egress %0d shows valid %b and word %h, expected the header %h", target,
                     out_valid[target], out_data[32*target+:32], ahead.words[0]));
    cfg_expect(8'(8'h20 + target), 32'd0, "queued packets with one in readout");

    // second packet committed behind it
    behind = make_packet(1, target, 0, 5, 0);
    pending[1].push_back(behind);
    while (!sources_idle()) @(posedge clk_core);
    repeat (100) @(posedge clk_core);
    cfg_expect(8'(8'h20 + target), 32'd1, "queued packets with one committed behind the readout");

    // disable, then release the sink
    cfg_put(8'h01, 32'h0000_0B0F);
    starts_left[target] = 1;
    repeat (1000) @(posedge clk_core);
    cfg_expect(8'(8'h20 + target), 32'd1, "queued packets on disabled egress");
    delivered_before = delivered_to[target];
    ready_percent = 100;
    sink_held[target] = 1'b0;
    for (int cycles = 0; delivered_to[target] == delivered_before; cycles++) begin
      @(posedge clk_port);
      if (cycles > 1000) fail("egress disable: the packet in readout did not leave");
    end
    if (expected[target][ahead.source * CLASSES].size() != 0)
      fail("egress disable: the packet in readout is still expected");

    // no leak while disabled
    repeat (4000) @(posedge clk_port);
    if (expected[target][behind.source * CLASSES].size() != 1 || received[target].size() != 0
        || out_valid[target] !== 1'b0)
      fail("egress disable: the packet behind left while its port was disabled");
    cfg_expect(8'(8'h20 + target), 32'd1, "queued packets on disabled egress after the sink was released");

    // enable again
    cfg_put(8'h01, 32'h0000_0F0F);
    starts_left[target] = -1;
    drain("egress disable");
    check_counters();
  endtask

  // MAIN
  initial begin
    string test;
    int    seed = 1;
    real   limit_us = 2000.0;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    void'($value$plusargs("ready=%d", ready_percent));
    void'($value$plusargs("stall=%d", stall_percent));
    foreach (ingress_enabled[i]) ingress_enabled[i] = 1'b1;
    zero_model();
    fork
      begin
        #(limit_us * 1000.0);
        fail($sformatf("watchdog after %0.0f us in test %s", limit_us, test));
      end
    join_none

    if (test != "first_cycle") begin
      release_resets();
      wait_link("start");
    end
    sources_held = 1'b0;

    case (test)
      "workload":       test_workload();
      "port_reset":     test_reset(1'b1);
      "core_reset":     test_reset(1'b0);
      "first_cycle":    test_first_cycle();
      "cfg":            test_cfg();
      "drr":            test_drr();
      "wrap":           test_wrap();
      "egress_disable": test_egress_disable();
      default:          fail($sformatf("unknown test %s", test));
    endcase

    $display("FIGURE cycles %0d", int'($realtime / core_period));
    $display("%s: %0d packets judged, %0d delivered", test, accepted_packets, delivered);
    $display("BENCH PASS");
    $finish;
  end
endmodule
