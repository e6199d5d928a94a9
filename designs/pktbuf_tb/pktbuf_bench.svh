// Body of the self-checking pktbuf testbenches: clocks, packet model, sources, sinks and runs.
// The including module sets PORTS, BANKS, COUNT_BITS and EXPRESS and instantiates the device as dut.

  // Arrays of queues are sized in powers of two, at least two, because the
  // simulator (Verilator 5.046) loses a push onto a queue in an array whose
  // index needs a bounds check. Flows of one source are therefore numbered
  // in fours, class 2 being the express class.
  localparam int CLASSES       = 2;
  localparam int FLOW_CLASSES  = 4;
  localparam int SLOTS         = 1 << $clog2(PORTS > 1 ? PORTS : 2);
  localparam int PAGES         = 4 * BANKS;
  localparam int EXPRESS_DEPTH = 16;
  localparam logic [31:0] ALL_PORTS = (32'd1 << PORTS) - 1;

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

  // DEVICE SIGNALS
  logic [PORTS-1:0]    in_valid, in_ready, in_last, out_valid, out_ready, out_last;
  logic [32*PORTS-1:0] in_data, out_data;
  logic                cfg_valid = 1'b0, cfg_write = 1'b0;
  logic [7:0]          cfg_addr = '0;
  logic [31:0]         cfg_wdata = '0, cfg_rdata;

  // FAILURE
  task automatic fail(input string reason);
    $display("BENCH FAIL %s (at %0.1f ns)", reason, $realtime);
    $fflush;
    $finish;
  endtask

  // PACKETS
  // The header carries the egress port in bits 1:0, the class in bit 2, the
  // express mark in bit 3 and the length minus one in 9:4. The bench puts
  // its own source port and a serial number into the free upper bits to find
  // each packet again. A packet is express when its mark is set and its
  // source's express enable is on.
  class packet_t;
    int          source, serial, flow, normal_mark;
    bit          express;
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
  bit express_enabled[PORTS];

  // Kinds are 0 good, 1 bad checksum, 2 length field too large, 3 length
  // field too small, 4 runt of one word, 5 longer than 64 words. A mark
  // below zero sets bit 3 at random.
  function automatic packet_t make_packet(input int source, input int egress, input int klass,
                                          input int length, input int kind, input int mark = -1);
    packet_t p = new;
    int      words, field;
    logic    bit3 = mark < 0 ? 1'($urandom_range(0, 1)) : 1'(mark);
    p.source = source;
    p.serial = serial_count++;
    words = kind == 4 ? 1 : kind == 5 ? 65 + $urandom_range(0, 10) : length;
    field = kind == 2 ? words : kind == 3 ? words - 2 : kind == 5 ? 63 : words - 1;
    if (field < 0) field = 0;
    p.words.push_back({4'(source), 18'(p.serial), 6'(field), bit3, 1'(klass), 2'(egress)});
    for (int w = 1; w < words - 1; w++) p.words.push_back($urandom);
    if (words > 1) p.words.push_back(crc32(p.words, words - 1) ^ (kind == 1 ? 32'h0000_0100 : 32'h0));
    return p;
  endfunction

  // REFERENCE MODEL
  // Every packet whose last word is accepted is judged here. A good one is
  // expected at its egress port behind earlier packets of its flow, a flow
  // being its source and class, with the express class as a third. A reset
  // of either domain loses every packet that has a word inside the block, so
  // the model forgets them all.
  packet_t expected[SLOTS][SLOTS*FLOW_CLASSES][$];
  longint  model_counter[PORTS][6];
  longint  model_sent[PORTS][2];
  longint  model_express;
  int      delivered = 0, accepted_packets = 0;
  int      normal_started[PORTS];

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
      p.express     = EXPRESS && express_enabled[p.source] && p.words[0][3];
      if (p.express) model_express++;
      p.flow        = p.source * FLOW_CLASSES + (p.express ? 2 : klass);
      p.normal_mark = normal_started[egress];
      expected[egress][p.flow].push_back(p);
    end
  endfunction

  function automatic int in_flight();
    int n = 0;
    for (int e = 0; e < PORTS; e++)
      for (int f = 0; f < PORTS * FLOW_CLASSES; f++) n += expected[e][f].size();
    return n;
  endfunction

  // SOURCES
  packet_t     pending[SLOTS][$];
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
  // A packet is known by its header, which must match the head of its flow.
  // Each express packet counts the packets of the other classes that started
  // on its egress port after its last word was accepted, and a run may bound
  // that count.
  int          ready_percent = 70;
  bit          sink_held[PORTS];                      // out_ready held low
  int          starts_left[PORTS] = '{default: -1};   // packets a port may still start, -1 for any
  logic [31:0] received[SLOTS][$];
  int          flow_words[PORTS][PORTS*FLOW_CLASSES];
  int          delivered_to[PORTS];
  int          delivered_class[SLOTS][$];
  int          priority_bound = -1;
  int          passed_most = 0;

  function automatic int head_flow(input int e, input logic [31:0] header);
    int source = int'(header[31:28]);
    if (source >= PORTS || int'(header[1:0]) != e) return -1;
    for (int c = 0; c < 3; c++) begin
      int flow = source * FLOW_CLASSES + c;
      if (expected[e][flow].size() != 0 && expected[e][flow][0].words[0] === header) return flow;
    end
    return -1;
  endfunction

  task automatic first_word(input int e);
    int flow = head_flow(e, received[e][0]);
    packet_t p;
    int passed;
    if (starts_left[e] == 0) begin
      fail($sformatf("egress %0d started a packet with header %h while disabled", e, received[e][0]));
      return;
    end
    if (starts_left[e] > 0) starts_left[e]--;
    if (flow < 0) begin
      fail($sformatf("egress %0d received an unexpected packet with header %h", e, received[e][0]));
      return;
    end
    p = expected[e][flow][0];
    if (!p.express) begin
      normal_started[e]++;
      return;
    end
    passed = normal_started[e] - p.normal_mark;
    if (passed > passed_most) passed_most = passed;
    if (priority_bound >= 0 && passed > priority_bound)
      fail($sformatf("egress %0d started %0d packets of other classes ahead of express packet %0d", e, passed,
                     p.serial));
  endtask

  for (genvar e = 0; e < PORTS; e++) begin : gen_sink
    always @(posedge clk_port or negedge rst_port_n or negedge rst_core_n)
      if (!rst_port_n || !rst_core_n) begin
        out_ready[e] <= 1'b1;
        received[e].delete();
      end else begin
        if (out_valid[e] && out_ready[e]) begin
          received[e].push_back(out_data[32*e+:32]);
          if (received[e].size() == 1) first_word(e);
          if (out_last[e]) check_packet(e);
        end
        out_ready[e] <= $urandom_range(0, 99) < ready_percent && !sink_held[e];
      end
  end

  task automatic check_packet(input int e);
    int flow = head_flow(e, received[e][0]);
    packet_t p;
    if (flow < 0) begin
      fail($sformatf("egress %0d received an unexpected packet with header %h", e, received[e][0]));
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
    delivered_class[e].push_back(flow % FLOW_CLASSES);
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
      for (int f = 0; f < PORTS * FLOW_CLASSES; f++) expected[e][f].delete();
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

  // Polls a register until it reads the value, for at most the given number of core cycles.
  task automatic cfg_wait(input logic [7:0] address, input logic [31:0] value, input int cycles, input string what);
    logic [31:0] data;
    for (int n = 0; n < cycles; n += 2) begin
      cfg_get(address, data);
      if (data === value) return;
    end
    fail($sformatf("register %h (%s) reads %h after %0d cycles, expected %h", address, what, data, cycles, value));
  endtask

  function automatic logic [31:0] counter_value(input longint count);
    return 32'(count & ((64'd1 << COUNT_BITS) - 1));
  endfunction

  task automatic check_counters();
    for (int i = 0; i < PORTS; i++)
      for (int k = 0; k < 6; k++)
        cfg_expect(8'(8'h40 + i * 8 + k), counter_value(model_counter[i][k]),
                   $sformatf("ingress %0d counter %0d", i, k));
    for (int e = 0; e < PORTS; e++)
      for (int k = 0; k < 2; k++)
        cfg_expect(8'(8'h60 + e * 2 + k), counter_value(model_sent[e][k]), $sformatf("egress %0d counter %0d", e, k));
    if (EXPRESS) cfg_expect(8'h70, counter_value(model_express), "express counter");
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
    if (EXPRESS) begin
      cfg_put(8'h70, $urandom);
      model_express = 0;
    end
  endtask

  // A core reset returns the counters and the express enables to zero.
  task automatic zero_model();
    foreach (model_counter[i, k]) model_counter[i][k] = 0;
    foreach (model_sent[e, k]) model_sent[e][k] = 0;
    model_express = 0;
    foreach (express_enabled[i]) express_enabled[i] = 1'b0;
  endtask

  task automatic set_express(input logic [31:0] enables);
    cfg_put(8'h04, enables);
    for (int i = 0; i < PORTS; i++) express_enabled[i] = EXPRESS && enables[i];
  endtask

  function automatic logic [31:0] enables_value(input logic [31:0] ingress, input logic [31:0] egress);
    return (egress & ALL_PORTS) << 8 | (ingress & ALL_PORTS);
  endfunction

  // SEQUENCES
  // A run with +express=N marks N% of the good packets of the random traffic
  // as express, with every port's express enable on. Otherwise bit 3 is set
  // at random and ignored.
  int express_percent = 0;

  function automatic int pick_kind(input int bad_percent);
    if ($urandom_range(0, 99) >= bad_percent) return 0;
    return $urandom_range(1, 5);
  endfunction

  function automatic int pick_mark();
    if (express_percent == 0) return -1;
    return $urandom_range(0, 99) < express_percent;
  endfunction

  task automatic queue_traffic(input int count, input int bad_percent);
    for (int n = 0; n < count; n++)
      for (int i = 0; i < PORTS; i++)
        pending[i].push_back(make_packet(i, $urandom_range(0, PORTS - 1), $urandom_range(0, CLASSES - 1),
                                         $urandom_range(0, 3) == 0 ? $urandom_range(2, 64) : $urandom_range(2, 12),
                                         pick_kind(bad_percent), pick_mark()));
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
    if (EXPRESS)
      for (int e = 0; e < PORTS; e++) cfg_expect(8'(8'h28 + e), 0, "queued express packets");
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
  // handshake is still running. With express traffic the sources are held
  // after a core reset until the express enables are written again.
  task automatic test_reset(input bit port_domain);
    string what = port_domain ? "port reset" : "core reset";
    bit    core_hit;
    for (int round = 0; round < 3; round++) begin
      queue_traffic(60, 5);
      // Resets fall 13 ps off the 0.1 ns grid of delays so that none meets
      // a clock edge, where the simulator may order them either way.
      repeat ($urandom_range(300, 1500)) @(posedge clk_port);
      #($urandom_range(1, 97) / 10.0 + 0.013);
      if (port_domain || express_percent != 0) sources_held = 1'b1;
      pulse_reset(port_domain, $urandom_range(1, 60) + 0.37);
      core_hit = !port_domain;
      if (round == 2) begin
        repeat ($urandom_range(0, 12)) @(posedge clk_port);
        #($urandom_range(1, 77) / 10.0 + 0.013);
        sources_held = 1'b1;
        pulse_reset(!port_domain, $urandom_range(1, 30) + 0.61);
        core_hit = 1'b1;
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
      end
      if (core_hit && express_percent != 0) set_express(ALL_PORTS);
      sources_held = 1'b0;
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

  // The port whose ingress is disabled, if there is more than one, and the
  // egress port that is disabled.
  localparam int OFF_INGRESS = PORTS > 1 ? 1 : -1;
  localparam int OFF_EGRESS  = PORTS > 2 ? 2 : 0;

  task automatic test_cfg();
    logic [7:0]  unmapped[] = '{8'h03, 8'h05, 8'h12, 8'h24, 8'h27, 8'h2C, 8'h2F, 8'h46, 8'h5F, 8'h68, 8'h71,
                                8'h74, 8'h7F, 8'hFF};
    logic [31:0] ingress_on = ALL_PORTS & ~(OFF_INGRESS >= 0 ? 32'd1 << OFF_INGRESS : 32'd0);
    int          held;
    cfg_expect(8'h00, {8'h50, 8'h42, 8'(PORTS), 8'(BANKS)}, "identity");
    cfg_expect(8'h01, enables_value(ALL_PORTS, ALL_PORTS), "enables after reset");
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

    // express enables, queues and counters
    if (EXPRESS) begin
      cfg_expect(8'h04, 32'h0, "express enables after reset");
      cfg_expect(8'h70, 32'h0, "express counter after reset");
      for (int e = 0; e < PORTS; e++) cfg_expect(8'(8'h28 + e), 32'h0, "queued express packets after reset");
      set_express(32'hFFFF_FFFA);
      cfg_expect(8'h04, 32'hFFFF_FFFA & ALL_PORTS, "express enables");
      set_express(32'h0);
    end

    // one packet of every kind from every port
    for (int kind = 0; kind <= 5; kind++)
      for (int i = 0; i < PORTS; i++)
        pending[i].push_back(make_packet(i, (i + kind) % PORTS, kind % CLASSES, 2 + 9 * kind, kind));
    drain("checker");
    check_counters();

    // a disabled ingress port drops, a disabled egress port holds
    cfg_put(8'h01, enables_value(ingress_on, ALL_PORTS & ~(32'd1 << OFF_EGRESS)));
    if (OFF_INGRESS >= 0) ingress_enabled[OFF_INGRESS] = 1'b0;
    cfg_expect(8'h01, enables_value(ingress_on, ALL_PORTS & ~(32'd1 << OFF_EGRESS)), "enables");
    for (int i = 0; i < PORTS; i++)
      for (int n = 0; n < 3; n++) pending[i].push_back(make_packet(i, OFF_EGRESS, n % CLASSES, 5 + n, 0));
    while (!sources_idle()) @(posedge clk_core);
    repeat (300) @(posedge clk_core);
    held = 0;
    for (int f = 0; f < PORTS * FLOW_CLASSES; f++) begin
      int want = f / FLOW_CLASSES == OFF_INGRESS ? 0 : f % FLOW_CLASSES == 0 ? 2 : f % FLOW_CLASSES == 1 ? 1 : 0;
      if (expected[OFF_EGRESS][f].size() != want) fail($sformatf("egress %0d sent while disabled", OFF_EGRESS));
      held += want;
    end
    cfg_expect(8'(8'h20 + OFF_EGRESS), 32'(held), "queued packets on disabled egress");
    cfg_put(8'h01, enables_value(ALL_PORTS, ALL_PORTS));
    if (OFF_INGRESS >= 0) ingress_enabled[OFF_INGRESS] = 1'b1;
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
    if (cfg_rdata !== counter_value(model_counter[0][1]))
      fail($sformatf("counter read right after its clear gave %h, expected %h", cfg_rdata,
                     counter_value(model_counter[0][1])));
    @(negedge clk_core);
    cfg_valid = 1'b0;
    if (cfg_rdata !== 32'd0) fail($sformatf("counter read after its clear gave %h", cfg_rdata));
    model_counter[0][1] = 0;
    check_counters();

    // counters clear on any write
    clear_counters();
    check_counters();
  endtask

  // Every ingress port feeds egress port 0 with 8-word packets, even ports
  // in class 0 and odd ports in class 1. Over the first two rounds after the
  // egress port is enabled, while every flow is still backlogged, the flows
  // send the given numbers of packets, within the given tolerance.
  task automatic drr_rounds(input int quantum0, input int quantum1, input int want0, input int want1,
                            input int tolerance);
    int sent[PORTS], want[PORTS], total = 0;
    cfg_put(8'h10, quantum0);
    cfg_put(8'h11, quantum1);
    cfg_put(8'h01, enables_value(ALL_PORTS, ALL_PORTS & ~32'd1));
    ready_percent = 100;
    stall_percent = 0;
    for (int n = 0; n < 40; n++)
      for (int i = 0; i < PORTS; i++) pending[i].push_back(make_packet(i, 0, i % CLASSES, 8, 0));
    for (int i = 0; i < PORTS; i++) begin
      want[i] = i % CLASSES == 0 ? want0 : want1;
      total += want[i];
    end
    repeat (3000) @(posedge clk_core);
    foreach (flow_words[e, f]) flow_words[e][f] = 0;
    delivered_to[0] = 0;
    cfg_put(8'h01, enables_value(ALL_PORTS, ALL_PORTS));
    for (int cycles = 0; delivered_to[0] < total; cycles++) begin
      @(posedge clk_port);
      if (cycles > 5000) fail("drr: egress port 0 stalled");
    end
    for (int i = 0; i < PORTS; i++) begin
      sent[i] = flow_words[0][i * FLOW_CLASSES + i % CLASSES] / 8;
      $display("drr: quanta %0d and %0d, port %0d class %0d sent %0d packets, expected %0d", quantum0, quantum1, i,
               i % CLASSES, sent[i], want[i]);
    end
    for (int i = 0; i < PORTS; i++)
      if (sent[i] < want[i] - tolerance || sent[i] > want[i] + tolerance)
        fail($sformatf("drr: port %0d sent %0d packets in two rounds, expected %0d", i, sent[i], want[i]));
    drain("drr");
    check_counters();
  endtask

  // Quanta of 8 and 24 words send 2 and 6 packets. Quanta of 12 words send
  // one packet in the first round and two in the second, with the 4 words
  // left from the first, exactly.
  task automatic test_drr();
    drr_rounds(8, 24, 2, 6, 1);
    drr_rounds(12, 12, 3, 3, 0);
  endtask

  // Long packets on every port until the word counters pass 65535, so that
  // every counter's upper half has counted, and a 16-bit counter wraps.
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

  // A 64-word packet from port 0 fills the egress FIFO of port OFF_EGRESS
  // and stalls there with its sink held, and a 5-word packet is committed
  // behind it, from port 1, or from port 0 in the other class when the
  // block has one port. The egress port is then disabled. Once the sink is
  // ready, the first packet must leave whole, because its readout had begun,
  // and the second must wait in the buffer until the port is enabled again.
  // In the express run the packet behind is express.
  task automatic test_egress_disable(input bit express_behind);
    int      target = OFF_EGRESS, source = PORTS > 1 ? 1 : 0, klass = PORTS > 1 ? 0 : 1;
    int      still_queued = express_behind ? 0 : 1, delivered_before;
    string   what = express_behind ? "express disable" : "egress disable";
    packet_t ahead, behind;

    if (express_behind) set_express(32'd1 << source);

    // first packet stalls at the port
    sink_held[target] = 1'b1;
    ahead = make_packet(0, target, 0, 64, 0, 0);
    pending[0].push_back(ahead);
    while (!sources_idle()) @(posedge clk_core);
    repeat (100) @(posedge clk_core);
    if (out_valid[target] !== 1'b1 || out_data[32*target+:32] !== ahead.words[0])
      fail($sformatf("%s: egress %0d shows valid %b and word %h, expected the header %h", what, target,
                     out_valid[target], out_data[32*target+:32], ahead.words[0]));
    cfg_expect(8'(8'h20 + target), 32'd0, "queued packets with one in readout");

    // second packet committed behind it
    behind = make_packet(source, target, klass, 5, 0, express_behind);
    pending[source].push_back(behind);
    while (!sources_idle()) @(posedge clk_core);
    repeat (100) @(posedge clk_core);
    cfg_expect(8'(8'h20 + target), 32'(still_queued), "queued packets with one committed behind the readout");

    // In the express run the scheduler has already read the descriptor from
    // its express queue, so neither queued register counts the packet that
    // waits.
    if (EXPRESS) cfg_expect(8'(8'h28 + target), 32'd0, "queued express packets with one behind the readout");

    // disable, then release the sink
    cfg_put(8'h01, enables_value(ALL_PORTS, ALL_PORTS & ~(32'd1 << target)));
    starts_left[target] = 1;
    repeat (1000) @(posedge clk_core);
    cfg_expect(8'(8'h20 + target), 32'(still_queued), "queued packets on disabled egress");
    delivered_before = delivered_to[target];
    ready_percent = 100;
    sink_held[target] = 1'b0;
    for (int cycles = 0; delivered_to[target] == delivered_before; cycles++) begin
      @(posedge clk_port);
      if (cycles > 1000) fail($sformatf("%s: the packet in readout did not leave", what));
    end
    if (expected[target][ahead.flow].size() != 0)
      fail($sformatf("%s: the packet in readout is still expected", what));

    // no leak while disabled
    repeat (4000) @(posedge clk_port);
    if (expected[target][behind.flow].size() != 1 || received[target].size() != 0 || out_valid[target] !== 1'b0)
      fail($sformatf("%s: the packet behind left while its port was disabled", what));
    cfg_expect(8'(8'h20 + target), 32'(still_queued), "queued packets on disabled egress after the sink was released");

    // enable again
    cfg_put(8'h01, enables_value(ALL_PORTS, ALL_PORTS));
    starts_left[target] = -1;
    drain(what);
    check_counters();
    if (express_behind) set_express(0);
  endtask

  // EXPRESS TESTS
  // On each egress port in turn, express packets wait in their queue while
  // the port is disabled, behind packets of both other classes. Once it is
  // enabled, every express packet leaves first. Then long packets of the other classes keep egress port 0 busy
  // while port 0 sends short express packets now and then. Of the packets of
  // other classes that start after an express packet's last word was
  // accepted, only one may start ahead of it, whose readout began before the
  // express packet was committed.
  task automatic test_express_load();
    int burst = 2, normal = 3, express_sent = 0, express_count = 40, gap = 0, first, others = 0;
    set_express(ALL_PORTS);
    ready_percent = 100;
    stall_percent = 0;
    for (int e = 0; e < PORTS; e++) begin
      cfg_put(8'h01, enables_value(ALL_PORTS, ALL_PORTS & ~(32'd1 << e)));
      for (int i = 0; i < PORTS; i++)
        for (int n = 0; n < normal; n++) pending[i].push_back(make_packet(i, e, n % CLASSES, 8, 0, 0));
      for (int i = 0; i < PORTS; i++)
        for (int n = 0; n < burst; n++) pending[i].push_back(make_packet(i, e, n % CLASSES, 4, 0, 1));
      while (!sources_idle()) @(posedge clk_core);
      cfg_wait(8'(8'h28 + e), 32'(burst * PORTS), 2000, "queued express packets on a disabled egress port");
      cfg_wait(8'(8'h20 + e), 32'(normal * PORTS), 2000, "queued packets on a disabled egress port");
      delivered_class[e].delete();
      cfg_put(8'h01, enables_value(ALL_PORTS, ALL_PORTS));
      drain("express order");
      for (int n = 0; n < burst * PORTS; n++)
        if (delivered_class[e][n] != 2)
          fail($sformatf("express order: packet %0d on egress %0d is of class %0d, not express", n, e,
                         delivered_class[e][n]));
      check_counters();
    end

    // under load
    ready_percent = 90;
    priority_bound = 1;
    passed_most = 0;
    first = delivered_class[0].size();
    while (express_sent < express_count) begin
      @(posedge clk_port);
      for (int i = 1; i < PORTS; i++) begin
        int waiting_normal = 0;
        for (int f = 0; f < PORTS * FLOW_CLASSES; f++) if (f % FLOW_CLASSES != 2) waiting_normal += expected[0][f].size();
        if (pending[i].size() == 0 && current[i] == null && waiting_normal < 16)
          pending[i].push_back(make_packet(i, 0, $urandom_range(0, 1), $urandom_range(56, 64), 0, 0));
      end
      if (gap > 0) gap--;
      else if (pending[0].size() == 0 && current[0] == null) begin
        pending[0].push_back(make_packet(0, 0, 0, $urandom_range(2, 6), 0, 1));
        express_sent++;
        gap = $urandom_range(100, 400);
      end
    end
    drain("express load");
    priority_bound = -1;
    for (int n = first; n < delivered_class[0].size(); n++) others += delivered_class[0][n] != 2;
    $display("express load: %0d packets of other classes sent, at most %0d started ahead of an express packet",
             others, passed_most);
    if (others < 2 * express_count)
      fail("express load: the other classes were starved under light express traffic");
    check_counters();
    set_express(0);
  endtask

  // One express queue is filled while its egress port is disabled. The
  // packet after the last that fits waits at its packet writer, which holds
  // its port, while the other ports go on. Twice, so that the pointers wrap.
  task automatic test_express_full();
    int source = 1, other = 0, target = OFF_EGRESS, elsewhere = (OFF_EGRESS + 1) % PORTS;
    set_express(ALL_PORTS);
    for (int round = 0; round < 2; round++) begin
      int behind = delivered_to[elsewhere];
      cfg_put(8'h01, enables_value(ALL_PORTS, ALL_PORTS & ~(32'd1 << target)));
      for (int n = 0; n <= EXPRESS_DEPTH; n++)
        pending[source].push_back(make_packet(source, target, n % CLASSES, $urandom_range(2, 5), 0, 1));
      for (int n = 0; n < 2; n++) pending[source].push_back(make_packet(source, elsewhere, n, 8, 0, 0));
      for (int n = 0; n < 3; n++) pending[other].push_back(make_packet(other, elsewhere, n % CLASSES, 6, 0, 0));
      cfg_wait(8'(8'h28 + target), 32'(EXPRESS_DEPTH), 5000, "queued express packets of a full queue");
      repeat (500) @(posedge clk_core);
      cfg_expect(8'(8'h28 + target), 32'(EXPRESS_DEPTH), "queued express packets of a full queue");
      cfg_expect(8'h02, 32'h0001_0000 | (PAGES - PORTS - EXPRESS_DEPTH), "link and free pages with a full queue");
      if (in_ready[source] !== 1'b0 || current[source] == null || pending[source].size() != 1)
        fail("express full: the source of the full queue is not held");
      if (pending[other].size() != 0 || current[other] != null || delivered_to[elsewhere] != behind + 3)
        fail("express full: the packets of another port were held too");
      cfg_put(8'h01, enables_value(ALL_PORTS, ALL_PORTS));
      drain("express full");
      check_counters();
    end
    set_express(0);
  endtask

  // Express and other packets wait in their queues, with every egress port
  // disabled, when one domain is reset. Every page comes back, the queues
  // are empty, and nothing of the old packets leaves once the ports are
  // enabled again. A port reset keeps the registers and a core reset clears
  // them.
  task automatic test_express_reset();
    for (int round = 0; round < 2; round++) begin
      bit    port_domain = round == 0;
      string what = port_domain ? "port reset with express packets" : "core reset with express packets";
      int    total = 0;
      set_express(ALL_PORTS);
      cfg_put(8'h01, enables_value(ALL_PORTS, 0));
      for (int i = 0; i < PORTS; i++) begin
        for (int n = 0; n < 2; n++) pending[i].push_back(make_packet(i, (i + 1 + n) % PORTS, n, 3 + n, 0, 1));
        pending[i].push_back(make_packet(i, i, 0, 5, 0, 0));
      end
      while (!sources_idle()) @(posedge clk_core);
      for (int e = 0; e < PORTS; e++) begin
        int want = 0;
        for (int i = 0; i < PORTS; i++)
          for (int n = 0; n < 2; n++) if ((i + 1 + n) % PORTS == e) want++;
        cfg_wait(8'(8'h28 + e), 32'(want), 2000, "queued express packets before the reset");
        cfg_wait(8'(8'h20 + e), 32'd1, 2000, "queued packets before the reset");
        total += want + 1;
      end
      cfg_expect(8'h02, 32'h0001_0000 | (PAGES - PORTS - total), "link and free pages before the reset");

      #($urandom_range(1, 97) / 10.0 + 0.013);
      sources_held = 1'b1;
      pulse_reset(port_domain, $urandom_range(1, 40) + 0.37);
      wait_link(what);
      check_core_start(what);
      for (int e = 0; e < PORTS; e++) begin
        cfg_expect(8'(8'h28 + e), 32'h0, "queued express packets after the reset");
        cfg_expect(8'(8'h20 + e), 32'h0, "queued packets after the reset");
      end
      if (port_domain) begin
        cfg_expect(8'h01, enables_value(ALL_PORTS, 0), "enables kept through a port reset");
        cfg_expect(8'h04, ALL_PORTS, "express enables kept through a port reset");
        clear_counters();
      end else begin
        cfg_expect(8'h01, enables_value(ALL_PORTS, ALL_PORTS), "enables after a core reset");
        cfg_expect(8'h04, 32'h0, "express enables after a core reset");
      end
      cfg_put(8'h01, enables_value(ALL_PORTS, ALL_PORTS));
      repeat (2000) @(posedge clk_core);

      set_express(ALL_PORTS);
      sources_held = 1'b0;
      express_percent = 30;
      queue_traffic(20, 0);
      express_percent = 0;
      drain(what);
      check_counters();
    end
    set_express(0);
  endtask

  // MAIN
  // +test= names one run or several separated by commas, run one after the
  // other on the same block.
  initial begin
    string text, tests[$], name;
    int    seed = 1;
    real   limit_us = 2000.0;
    if (!$value$plusargs("test=%s", text)) text = "workload";
    name = "";
    for (int n = 0; n <= text.len(); n++)
      if (n == text.len() || text[n] == ",") begin
        tests.push_back(name);
        name = "";
      end else begin
        name = {name, text.substr(n, n)};
      end
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    void'($value$plusargs("ready=%d", ready_percent));
    void'($value$plusargs("stall=%d", stall_percent));
    void'($value$plusargs("express=%d", express_percent));
    if (!EXPRESS) express_percent = 0;
    foreach (ingress_enabled[i]) ingress_enabled[i] = 1'b1;
    zero_model();
    fork
      begin
        #(limit_us * 1000.0);
        fail($sformatf("watchdog after %0.0f us in test %s", limit_us, text));
      end
    join_none

    if (tests[0] != "first_cycle") begin
      release_resets();
      wait_link("start");
    end
    sources_held = 1'b0;
    if (express_percent != 0) set_express(ALL_PORTS);

    foreach (tests[n]) begin
      if (!EXPRESS && tests[n].substr(0, 6) == "express")
        fail($sformatf("test %s needs the express class", tests[n]));
      case (tests[n])
        "workload":        test_workload();
        "port_reset":      test_reset(1'b1);
        "core_reset":      test_reset(1'b0);
        "first_cycle":     test_first_cycle();
        "cfg":             test_cfg();
        "drr":             test_drr();
        "wrap":            test_wrap();
        "egress_disable":  test_egress_disable(1'b0);
        "express_load":    test_express_load();
        "express_full":    test_express_full();
        "express_reset":   test_express_reset();
        "express_disable": test_egress_disable(1'b1);
        default:           fail($sformatf("unknown test %s", tests[n]));
      endcase
      $display("%s: %0d packets judged, %0d delivered", tests[n], accepted_packets, delivered);
    end

    $display("FIGURE cycles %0d", int'($realtime / core_period));
    $display("BENCH PASS");
    $finish;
  end
