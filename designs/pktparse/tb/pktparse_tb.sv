// Self-checking testbench of pktparse against its reference model.
`timescale 1ns / 1ps

module pktparse_tb;
  import pktparse_frames::*;
  import pktparse_model::*;

  // CLOCK AND RESET
  real  period = 5.0;
  logic clk = 1'b0;
  logic rst_n = 1'b1;

  initial begin
    void'($value$plusargs("period_ns=%f", period));
    forever #(period / 2.0) clk = ~clk;
  end

  // DEVICE
  logic         in_valid, in_start, in_end, in_ready;
  logic [127:0] in_data;
  logic [4:0]   in_bytes;
  logic         out_valid, out_ready, out_start, out_end;
  logic [127:0] out_data;
  logic [4:0]   out_bytes;
  logic         cfg_valid = 1'b0, cfg_write = 1'b0, cfg_ready;
  logic [7:0]   cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0, cfg_rdata;

  pktparse dut (
    .clk, .rst_n,
    .in_valid, .in_ready, .in_data, .in_start, .in_end, .in_bytes,
    .out_valid, .out_ready, .out_data, .out_start, .out_end, .out_bytes,
    .cfg_valid, .cfg_ready, .cfg_write, .cfg_addr, .cfg_wdata, .cfg_rdata
  );

  // FAILURE
  int failures = 0;
  int max_failures = 1;

  function automatic void fail(input string reason);
    failures++;
    $display("BENCH FAIL %s (at %0t)", reason, $time);
    if (failures >= max_failures) begin
      $display("BENCH FAIL stopping after %0d failures", failures);
      $fatal(1, "pktparse_tb: mismatch");
    end
  endfunction

  // SOURCE
  // Between packets the source sometimes offers a decoy word without
  // in_start instead of the next packet's first word, and takes it back
  // if it was not taken. A decoy that is taken is dropped by framing.
  stream_word_t source[$];
  stream_word_t source_word, direct_word;
  int           stall_percent = 20;
  int           decoy_percent = 0;
  bit           source_hold = 1'b0;
  bit           source_between = 1'b1;
  bit           source_decoy = 1'b0;
  bit           direct = 1'b0;
  logic         direct_valid = 1'b0;
  logic         source_valid = 1'b0;

  always @(posedge clk) begin
    if (source_valid && in_ready && !direct && !source_decoy) begin
      source_between = source[0].last;
      void'(source.pop_front());
    end
    source_decoy <= 1'b0;
    if (source.size() != 0 && !source_hold && $urandom_range(0, 99) >= stall_percent) begin
      source_valid <= 1'b1;
      source_word  <= source[0];
      if (source_between && $urandom_range(0, 99) < decoy_percent) begin
        source_decoy <= 1'b1;
        source_word  <= {$urandom, $urandom, $urandom, $urandom, 1'b0, 6'($urandom)};
      end
    end else begin
      source_valid <= 1'b0;
      source_word  <= {$urandom, $urandom, $urandom, $urandom, 7'($urandom)};
    end
  end

  assign in_valid = direct ? direct_valid : source_valid;
  assign {in_data, in_start, in_end, in_bytes} = direct ? direct_word : source_word;

  // SINK
  int   ready_percent = 70;
  bit   sink_ready = 1'b1;
  bit   sink_override = 1'b0;
  logic override_ready = 1'b0;

  always @(posedge clk) sink_ready <= $urandom_range(0, 99) < ready_percent;

  assign out_ready = sink_override ? override_ready : sink_ready;

  // REFERENCE STATE
  class packet_record;
    int           serial;
    octets_t      window;
    stream_word_t words[$];
    bit           ended, parsed, long_packet;
    int           sent;
    parse_result  result;
  endclass

  parser_settings settings = new;
  logic [31:0]  class_count[CLASSES];
  logic [31:0]  dropped_words;
  logic [31:0]  read_value, read_first, read_second;
  logic [7:0]   read_address, read_first_address, read_second_address;
  bit           read_first_valid, read_second_valid;
  bit           write_waiting, applied_before;
  logic [7:0]   write_address, applied_address;
  logic [31:0]  write_data;
  int           event_class, landing_class;
  bit           event_drop, landing_drop;
  packet_record outgoing[$];
  packet_record open_packet;
  packet_record parsing_packet;
  int           serial_count = 0;
  bit           verbose = 1'b0;
  real          trace_from = 0.0;
  int           trace_edges = 0;
  key_t         recent_keys[$];
  int           release_edges = -1;
  bit           reset_seen = 1'b0;
  bit           held_valid = 1'b0;
  logic [134:0] held_word;

  // Figures for the runs' own coverage checks
  int compared_words = 0, compared_packets = 0, cfg_taken = 0, cfg_reads_checked = 0;
  int flag_seen[FLAGS], l3_seen[3], l4_seen[5], tags_seen[3], extensions_seen[3], class_seen[CLASSES];
  int fragment_seen = 0, long_seen = 0, full_window_seen = 0, one_byte_seen = 0, byte_alias_seen = 0;
  int words_dropped_seen = 0, stray_start_seen = 0, lost_packets = 0, resets = 0;
  int first_edge_input = 0, first_edge_access = 0;
  int count_write_same = 0, count_write_before = 0, count_read_landing = 0, write_on_window = 0;
  int drop_write_same = 0, drop_write_before = 0;

  function automatic int byte_count(input logic [4:0] bytes);
    return bytes == 0 || bytes > 16 ? 16 : int'(bytes);
  endfunction

  // REGISTERS
  function automatic logic [31:0] register(input logic [7:0] address);
    if (address == 8'h00) return 32'h5050_1008;
    if (address == 8'h01) return dropped_words;
    if (address >= 8'h10 && address <= 8'h19) return settings.key[address-8'h10];
    if (address >= 8'h20 && address <= 8'h30) return class_count[address-8'h20];
    if (address >= 8'h80) return settings.rule[(address-8'h80)>>3][address[2:0]];
    return 32'h0;
  endfunction

  function automatic void settings_write(input parser_settings target, input logic [7:0] address,
                                        input logic [31:0] data);
    if (address >= 8'h10 && address <= 8'h19) target.key[address-8'h10] = data;
    else if (address >= 8'h80) target.rule[(address-8'h80)>>3][address[2:0]] = data & rule_bits(int'(address[2:0]));
  endfunction

  function automatic void register_write(input logic [7:0] address, input logic [31:0] data);
    if (address == 8'h01) dropped_words = data;
    else if (address >= 8'h20 && address <= 8'h30) class_count[address-8'h20] = data;
    else settings_write(settings, address, data);
  endfunction

  function automatic logic [31:0] saturated(input logic [31:0] count);
    return count == 32'hFFFF_FFFF ? count : count + 1;
  endfunction

  function automatic void model_reset();
    lost_packets += outgoing.size();
    outgoing.delete();
    open_packet    = null;
    parsing_packet = null;
    settings         = new;
    foreach (class_count[c]) class_count[c] = '0;
    dropped_words  = '0;
    read_value        = '0;
    read_first_valid  = 1'b0;
    read_second_valid = 1'b0;
    write_waiting     = 1'b0;
    applied_before    = 1'b0;
    event_class    = -1;
    landing_class  = -1;
    event_drop     = 1'b0;
    landing_drop   = 1'b0;
    held_valid     = 1'b0;
    release_edges  = -1;
    reset_seen     = 1'b1;
    resets++;
  endfunction

  // RESULT WORDS
  // Field names and bit ranges, for the report of a mismatching result word
  function automatic string word_difference(input int n, input logic [127:0] got, input logic [127:0] want);
    string names[$];
    int    high[$], low[$];
    string text = "";
    case (n)
      0: begin
        names = '{"hash", "errors", "class", "vlan tags", "l3 kind", "l4 kind", "fragment", "long", "extensions",
                  "zero", "l3 offset", "l4 offset", "protocol", "ttl", "tcp flags", "ethertype"};
        high  = '{127, 95, 79, 71, 69, 67, 64, 63, 62, 60, 55, 47, 39, 31, 23, 15};
        low   = '{96, 80, 72, 70, 68, 65, 64, 63, 61, 56, 48, 40, 32, 24, 16, 0};
      end
      1: begin
        names = '{"destination mac", "source mac", "outer tci", "inner tci"};
        high  = '{127, 79, 31, 15};
        low   = '{80, 32, 16, 0};
      end
      4: begin
        names = '{"source port", "destination port", "icmp type", "icmp code", "ip length", "packet length",
                  "traffic class", "flow label", "zero", "fragment offset"};
        high  = '{127, 111, 95, 87, 79, 63, 47, 39, 19, 12};
        low   = '{112, 96, 88, 80, 64, 48, 40, 20, 13, 0};
      end
      default: begin
        names = '{"address"};
        high  = '{127};
        low   = '{0};
      end
    endcase
    foreach (names[f]) begin
      logic [127:0] mask = (128'h1 << (high[f] - low[f] + 1)) - 1;
      logic [127:0] a = (got >> low[f]) & mask;
      logic [127:0] b = (want >> low[f]) & mask;
      if (a != b) text = {text, $sformatf(" %s %0h (expected %0h)", names[f], a, b)};
    end
    return text;
  endfunction

  function automatic string packet_text(input packet_record p);
    string text = $sformatf("packet %0d, %0d bytes%s:", p.serial, p.window.size(), p.long_packet ? " and more" : "");
    foreach (p.window[b]) text = {text, $sformatf(" %02h", p.window[b])};
    return text;
  endfunction

  // OUTPUT CHECK
  function automatic void check_output();
    packet_record p;
    logic [127:0] data;
    logic         start, last;
    logic [4:0]   bytes;
    int           k;
    compared_words++;
    if (outgoing.size() == 0) begin
      fail($sformatf("output word %h with no packet expected", out_data));
      return;
    end
    p = outgoing[0];
    if (p.sent < 5) begin
      if (!p.parsed) begin
        fail($sformatf("packet %0d: result word %0d leaves before the window is complete", p.serial, p.sent));
        return;
      end
      data  = p.result.word(p.sent);
      start = p.sent == 0;
      last  = 1'b0;
      bytes = 5'd0;
    end else begin
      k = p.sent - 5;
      if (k >= p.words.size()) begin
        fail($sformatf("packet %0d: word %0d leaves before it was taken", p.serial, k));
        return;
      end
      data  = p.words[k].data;
      start = 1'b0;
      last  = p.ended && k == p.words.size() - 1;
      bytes = last ? 5'(byte_count(p.words[k].bytes)) : 5'd0;
    end
    if (out_data !== data || out_start !== start || out_end !== last || out_bytes !== bytes) begin
      string what = p.sent < 5 ? $sformatf("result word %0d", p.sent) : $sformatf("data word %0d", p.sent - 5);
      fail($sformatf("packet %0d %s: got %h start %b end %b bytes %0d, expected %h start %b end %b bytes %0d;%s\n  model: %s\n  %s",
                     p.serial, what, out_data, out_start, out_end, out_bytes, data, start, last, bytes,
                     p.sent < 5 ? word_difference(p.sent, out_data, data) : "", p.result.summary(), packet_text(p)));
    end
    if (p.sent == 0) begin
      event_class = int'(p.result.klass);
      class_seen[p.result.klass]++;
    end
    p.sent++;
    if (p.ended && p.sent == 5 + p.words.size()) begin
      void'(outgoing.pop_front());
      compared_packets++;
    end
  endfunction

  // INPUT FRAMING
  // Returns the packet whose window the word completes, or null.
  function automatic packet_record take_input();
    packet_record p;
    int           count;
    if (open_packet == null) begin
      if (!in_start) begin
        event_drop = 1'b1;
        words_dropped_seen++;
        return null;
      end
      if (outgoing.size() != 0) begin
        packet_record ahead = outgoing[outgoing.size()-1];
        int left = 5 + ahead.words.size() - ahead.sent;
        if (left > 1 || left == 1 && !(out_valid === 1'b1 && out_end === 1'b1))
          fail($sformatf("packet %0d taken while %0d words of packet %0d were not yet in the output register",
                         serial_count, left, ahead.serial));
      end
      open_packet = new;
      open_packet.serial = serial_count++;
      outgoing.push_back(open_packet);
    end else if (in_start) stray_start_seen++;

    p = open_packet;
    p.words.push_back({in_data, in_start, in_end, in_bytes});
    if (!p.parsed && p.words.size() <= 8) begin
      count = in_end ? byte_count(in_bytes) : 16;
      if (in_end && (in_bytes == 0 || in_bytes > 16)) byte_alias_seen++;
      for (int b = 0; b < count; b++) p.window.push_back(in_data[127-8*b-:8]);
    end
    if (in_end) begin
      p.ended = 1'b1;
      open_packet = null;
    end
    if (!p.parsed && (in_end || p.words.size() == 8)) begin
      p.long_packet = !in_end;
      p.parsed = 1'b1;
      return p;
    end
    return null;
  endfunction

  function automatic void parse_window(input packet_record p, input parser_settings snapshot);
    p.result = parse(p.window, p.window.size(), p.long_packet, snapshot);
    parsing_packet = p;
    recent_keys.push_back(classifier_key(p.result));
    if (recent_keys.size() > 32) void'(recent_keys.pop_front());
    if (verbose) $display("%0t %s\n  %s", $time, p.result.summary(), packet_text(p));
    for (int f = 0; f < FLAGS; f++) if (p.result.errors[f]) flag_seen[f]++;
    l3_seen[p.result.l3_kind]++;
    if (p.result.l4_kind <= 4) l4_seen[p.result.l4_kind]++;
    tags_seen[p.result.vlan_tags]++;
    extensions_seen[p.result.extensions]++;
    if (p.result.fragment) fragment_seen++;
    if (p.long_packet) long_seen++;
    if (!p.long_packet && p.words.size() == 8) full_window_seen++;
    if (!p.long_packet && p.window.size() == 1) one_byte_seen++;
  endfunction

  // MONITOR
  // Every port is sampled on the rising edge before the edge acts. A read
  // returns the register before the edge, and a write on the edge of a
  // count wins over the count, so the edge is applied in this order.
  always @(negedge rst_n) begin
    model_reset();
    #0.01;
    if (in_ready !== 1'b0 || out_valid !== 1'b0 || cfg_ready !== 1'b0 || cfg_rdata !== 32'h0)
      fail($sformatf("ports open just after rst_n fell: in_ready %b out_valid %b cfg_ready %b cfg_rdata %h",
                     in_ready, out_valid, cfg_ready, cfg_rdata));
  end

  always @(posedge rst_n) release_edges = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      if (reset_seen && (in_ready !== 1'b0 || out_valid !== 1'b0 || cfg_ready !== 1'b0 || cfg_rdata !== 32'h0))
        fail($sformatf("ports open in reset: in_ready %b out_valid %b cfg_ready %b cfg_rdata %h",
                       in_ready, out_valid, cfg_ready, cfg_rdata));
    end else if (reset_seen) monitor_edge();
  end

  function automatic void monitor_edge();
    packet_record done;
    bit           read_taken, write_taken;

    if (trace_edges > 0 && $realtime >= trace_from) begin
      trace_edges--;
      $display("%0t in %b%b %b%b%0d %h  out %b%b %b%b%0d %h  cfg %b%b%b %h %h %h", $time, in_valid, in_ready,
               in_start, in_end, in_bytes, in_data, out_valid, out_ready, out_start, out_end, out_bytes, out_data,
               cfg_valid, cfg_ready, cfg_write, cfg_addr, cfg_wdata, cfg_rdata);
    end
    if (in_ready === 1'bx || out_valid === 1'bx || cfg_ready === 1'bx)
      fail($sformatf("unknown handshake: in_ready %b out_valid %b cfg_ready %b", in_ready, out_valid, cfg_ready));

    // release from reset
    if (release_edges >= 0 && release_edges < 3) begin
      if (in_ready !== 1'b0 || cfg_ready !== 1'b0 || out_valid !== 1'b0)
        fail($sformatf("edge %0d after reset: in_ready %b cfg_ready %b out_valid %b, expected all low",
                       release_edges + 1, in_ready, cfg_ready, out_valid));
    end else if (release_edges == 3) begin
      if (in_ready !== 1'b1 || cfg_ready !== 1'b1)
        fail($sformatf("edge 4 after reset: in_ready %b cfg_ready %b, expected both high", in_ready, cfg_ready));
      if (in_valid) first_edge_input++;
      if (cfg_valid) first_edge_access++;
    end
    if (release_edges >= 0 && release_edges < 1000) release_edges++;

    // read data and output hold
    if (cfg_rdata !== read_value)
      fail($sformatf("cfg_rdata %h after the read of register %h, expected %h", cfg_rdata, read_address, read_value));
    if (held_valid && {out_valid, out_data, out_start, out_end, out_bytes} !== {1'b1, held_word})
      fail($sformatf("output word changed before it was taken: %b %h %b %b %0d, held %h",
                     out_valid, out_data, out_start, out_end, out_bytes, held_word));

    // parse phase
    if (parsing_packet != null) begin
      if (out_valid === 1'b1 && out_start === 1'b1) parsing_packet = null;
      else if (cfg_ready !== 1'b0 || in_ready !== 1'b0)
        fail($sformatf("packet %0d being parsed: cfg_ready %b in_ready %b, expected both low",
                       parsing_packet.serial, cfg_ready, in_ready));
    end

    // In pass-through at most one word waits in the skid register, and
    // in_ready is low while one does.
    if (outgoing.size() != 0 && outgoing[outgoing.size()-1].parsed && outgoing[outgoing.size()-1].long_packet) begin
      packet_record last = outgoing[outgoing.size()-1];
      int           shown = last == outgoing[0] ? last.sent - 5 + (out_valid === 1'b1 ? 1 : 0) : 0;
      int           waiting = last.words.size() - (shown > 8 ? shown : 8);
      if (waiting > 1 || waiting == 1 && in_ready !== 1'b0)
        fail($sformatf("packet %0d: %0d words taken beyond the output register, in_ready %b", last.serial,
                       waiting, in_ready));
    end

    // Read data shows on the second edge after the read.
    if (read_second_valid) begin
      read_value   = read_second;
      read_address = read_second_address;
    end
    read_second_valid   = read_first_valid;
    read_second         = read_first;
    read_second_address = read_first_address;
    read_first_valid    = 1'b0;

    // Counts land on the edge after their event, and a write taken on the
    // edge before lands with them and wins.
    landing_class = event_class;
    landing_drop  = event_drop;
    event_class   = -1;
    event_drop    = 1'b0;
    if (landing_class >= 0) class_count[landing_class] = saturated(class_count[landing_class]);
    if (landing_drop) dropped_words = saturated(dropped_words);
    if (applied_before && landing_class >= 0 && applied_address == 8'(8'h20 + landing_class)) count_write_before++;
    if (applied_before && landing_drop && applied_address == 8'h01) drop_write_before++;
    applied_before  = write_waiting;
    applied_address = write_address;
    if (write_waiting) begin
      register_write(write_address, write_data);
      write_waiting = 1'b0;
      if (landing_class >= 0 && write_address == 8'(8'h20 + landing_class)) count_write_same++;
      if (landing_drop && write_address == 8'h01) drop_write_same++;
    end

    // this edge's handshakes
    read_taken  = cfg_valid && cfg_ready && !cfg_write;
    write_taken = cfg_valid && cfg_ready && cfg_write;
    if (cfg_valid && cfg_ready) cfg_taken++;
    if (out_valid && out_ready) check_output();
    done = null;
    if (in_valid && in_ready) done = take_input();
    if (write_taken) begin
      write_waiting = 1'b1;
      write_address = cfg_addr;
      write_data    = cfg_wdata;
      if (done != null) write_on_window++;
    end
    if (read_taken) begin
      read_first_valid   = 1'b1;
      read_first         = register(cfg_addr);
      read_first_address = cfg_addr;
      cfg_reads_checked++;
      if (landing_class >= 0 && cfg_addr == 8'(8'h20 + landing_class)) count_read_landing++;
    end

    // A window completed on this edge is parsed with every write taken up
    // to this edge, although the last of them takes effect on the next.
    if (done != null) begin
      parser_settings snapshot = settings;
      if (write_taken) begin
        snapshot = settings.copy();
        settings_write(snapshot, cfg_addr, cfg_wdata);
      end
      parse_window(done, snapshot);
    end

    held_valid = out_valid && !out_ready;
    held_word  = {out_data, out_start, out_end, out_bytes};
  endfunction

  // STIMULUS
  bit       background_on = 1'b0;
  frame_mix mix;

  // The published key and the first two IPv4 vectors of Microsoft's
  // receive-side scaling documentation (Verifying the RSS Hash Calculation)
  localparam logic [319:0] RSS_KEY = 320'h6d5a56da_255b0ec2_4167253d_43a38fb0_d0ca2bcb_ae7b30b4_77cb2da3_8030f20c_6a42b73b_beac01fa;

  // REGISTER ACCESS
  // One process drives every queued access on falling edges. A waiting loop
  // in a task is compiled again at every call, and a bench that called one
  // everywhere took minutes to compile. Queued accesses follow each other
  // on consecutive edges where cfg_ready allows. The monitor counts the
  // edges that take an access.
  bit          request_write[$];
  logic [7:0]  request_address[$];
  logic [31:0] request_data[$];
  int          requests_issued = 0, requests_served = 0;

  initial begin
    int taken_before;
    forever begin
      @(negedge clk);
      while (request_address.size() != 0) begin
        cfg_valid    = 1'b1;
        cfg_write    = request_write[0];
        cfg_addr     = request_address[0];
        cfg_wdata    = request_data[0];
        taken_before = cfg_taken;
        @(negedge clk);
        while (cfg_taken == taken_before) @(negedge clk);
        void'(request_write.pop_front());
        void'(request_address.pop_front());
        void'(request_data.pop_front());
        requests_served++;
        cfg_valid = 1'b0;
        cfg_write = 1'($urandom);
        cfg_addr  = 8'($urandom);
        cfg_wdata = $urandom;
      end
    end
  end

  function automatic void reg_post(input bit write, input logic [7:0] address, input logic [31:0] data);
    request_write.push_back(write);
    request_address.push_back(address);
    request_data.push_back(data);
    requests_issued++;
  endfunction

  task automatic reg_wait();
    wait (requests_served == requests_issued);
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    reg_post(1'b1, address, data);
    reg_wait();
  endtask

  // The monitor compares cfg_rdata with the model on every edge. The data
  // of a read shows from the second edge after the one that took it.
  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    reg_post(1'b0, address, 32'h0);
    reg_wait();
    repeat (2) @(negedge clk);
    data = cfg_rdata;
  endtask

  task automatic reg_check(input logic [7:0] address, input logic [31:0] want, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== want) fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, want));
  endtask

  task automatic read_counters();
    reg_post(1'b0, 8'h01, 32'h0);
    for (int c = 0; c < CLASSES; c++) reg_post(1'b0, 8'(8'h20 + c), 32'h0);
    reg_wait();
  endtask

  task automatic write_rule(input int rule, input logic [31:0] value[4], input logic [31:0] mask[4], input bit enable);
    for (int f = 0; f < 4; f++) reg_post(1'b1, 8'(8'h80 + 8 * rule + f), f == 3 ? {enable, value[3][30:0]} : value[f]);
    for (int f = 0; f < 4; f++) reg_post(1'b1, 8'(8'h84 + 8 * rule + f), mask[f]);
    reg_wait();
  endtask

  task automatic write_key(input logic [319:0] key);
    for (int w = 0; w < KEY_WORDS; w++) reg_post(1'b1, 8'(8'h10 + w), key[319-32*w-:32]);
    reg_wait();
  endtask

  // FRAMES
  function automatic void queue_frame(input octets_t frame);
    stream_words_t words = mix.words(frame);
    foreach (words[w]) source.push_back(words[w]);
  endfunction

  // Words outside any packet, dropped by framing
  function automatic void queue_junk(input int count);
    for (int n = 0; n < count; n++) begin
      stream_word_t x = {$urandom, $urandom, $urandom, $urandom, 7'($urandom)};
      x.start = 1'b0;
      source.push_back(x);
    end
  endfunction

  task automatic wait_source(input int depth);
    while (source.size() > depth) @(negedge clk);
  endtask

  // Waits until every queued word was taken and every packet has left.
  // One process watches for it, for the reason given at the register
  // accesses.
  string drain_what;
  int    drains_asked = 0, drains_done = 0;

  initial begin
    int idle, progress;
    forever begin
      wait (drains_asked != drains_done);
      idle     = 0;
      progress = -1;
      while (source.size() != 0 || outgoing.size() != 0 || open_packet != null) begin
        @(negedge clk);
        if (compared_words + source.size() != progress) begin
          progress = compared_words + source.size();
          idle = 0;
        end
        if (++idle > 20000) begin
          fail($sformatf("%s: no progress for 20000 cycles, %0d words queued, %0d packets expected",
                         drain_what, source.size(), outgoing.size()));
          break;
        end
      end
      repeat (20) @(negedge clk);
      if (out_valid !== 1'b0) fail($sformatf("%s: output valid with no packet expected", drain_what));
      drains_done++;
    end
  end

  task automatic drain(input string what);
    drain_what = what;
    drains_asked++;
    wait (drains_asked == drains_done);
  endtask

  // Asserts rst_n between edges and releases it off the edges as well.
  task automatic pulse_reset(input real low_ns);
    #(period * $urandom_range(5, 45) / 100.0);
    rst_n = 1'b0;
    #(low_ns);
    @(negedge clk);
    #(period * $urandom_range(5, 40) / 100.0);
    rst_n = 1'b1;
  endtask

  // RULES
  // A random rule built from the pools, so that it may match. An address is
  // compared in full, ignored, or compared on a prefix, and a length above
  // 32 must compare all of it.
  function automatic logic [31:0] random_prefix();
    case ($urandom_range(0, 9))
      0, 1, 2, 3: return 32'd32;
      4, 5, 6:    return 32'd0;
      7:          return 32'($urandom_range(33, 63));
      default:    return 32'($urandom_range(1, 31));
    endcase
  endfunction

  function automatic logic [31:0] random_port_mask();
    case ($urandom_range(0, 9))
      0, 1, 2, 3, 4: return 32'hFFFF_FFFF;
      5, 6, 7:       return 32'h0;
      default:       return $urandom;
    endcase
  endfunction

  // Most rules take their values from the key of a packet parsed lately.
  task automatic random_rule(input int rule);
    logic [31:0] value[4], mask[4];
    bit          ipv6_family = $urandom_range(0, 2) == 0;
    value[0] = ipv6_family ? mix.ipv6_pool[$urandom_range(0, 3)][127:96] : mix.ipv4_pool[$urandom_range(0, 3)];
    value[1] = ipv6_family ? mix.ipv6_pool[$urandom_range(0, 3)][127:96] : mix.ipv4_pool[$urandom_range(0, 3)];
    value[2] = {mix.port_pool[$urandom_range(0, 3)], mix.port_pool[$urandom_range(0, 3)]};
    value[3] = {22'h0, ipv6_family ? 2'd2 : 2'd1, $urandom_range(0, 1) ? 8'd6 : 8'd17};
    if (recent_keys.size() != 0 && $urandom_range(0, 9) < 7) value = recent_keys[$urandom_range(0, recent_keys.size() - 1)];
    mask[0] = random_prefix();
    mask[1] = random_prefix();
    mask[2] = random_port_mask();
    mask[2] = $urandom_range(0, 1) ? mask[2] & 32'hFFFF_0000 : mask[2] & 32'h0000_FFFF;
    case ($urandom_range(0, 4))
      0:       mask[3] = 32'h0;
      1:       mask[3] = 32'h300;
      2:       mask[3] = 32'h0FF;
      3:       mask[3] = 32'($urandom_range(0, 1023));
      default: mask[3] = 32'h3FF;
    endcase
    write_rule(rule, value, mask, $urandom_range(0, 9) != 0);
  endtask

  task automatic random_rules();
    for (int r = 0; r < RULES; r++) random_rule(r);
    write_key({$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom});
  endtask

  // Register traffic beside the packets: reads anywhere, rewrites of rules
  // and key words, and counter writes.
  task automatic background_access();
    logic [31:0] data;
    while (background_on) begin
      repeat ($urandom_range(2, 40)) @(negedge clk);
      case ($urandom_range(0, 19))
        0, 1, 2, 3, 4, 5, 6, 7: reg_read(8'($urandom), data);
        8, 9, 10, 11:           reg_read(8'(8'h20 + $urandom_range(0, 16)), data);
        12, 13:                 random_rule($urandom_range(0, RULES - 1));
        14, 15:                 reg_write(8'(8'h80 + $urandom_range(0, 127)), $urandom);
        16, 17:                 reg_write(8'(8'h10 + $urandom_range(0, 9)), $urandom);
        18:                     reg_write(8'(8'h20 + $urandom_range(0, 16)), $urandom_range(0, 3) == 0 ? 32'hFFFF_FFFE : $urandom);
        default:                reg_write(8'h01, $urandom_range(0, 1) ? 32'hFFFF_FFFF : $urandom);
      endcase
    end
  endtask

  // An access taken on the edge before an event that counts, on it, or on
  // the edge after it. The event is a dropped word, or the first result
  // word of the next packet leaving, whose class counter is then accessed
  // when the address is 0xFF.
  task automatic access_near_event(input int offset, input bit write, input logic [7:0] address,
                                   input logic [31:0] data, input bit output_side);
    int taken_before;
    if (output_side) begin
      sink_override  = 1'b1;
      override_ready = 1'b0;
      while (!(out_valid === 1'b1 && out_start === 1'b1)) @(negedge clk);
      if (address == 8'hFF) address = 8'(8'h20 + outgoing[0].result.klass);
    end else wait_idle_input();
    @(negedge clk);
    taken_before = cfg_taken;
    cfg_write = write;
    cfg_addr  = address;
    cfg_wdata = data;
    if (offset < 0) begin
      cfg_valid = 1'b1;
      @(negedge clk);
      while (cfg_taken == taken_before) @(negedge clk);
      cfg_valid = 1'b0;
    end

    // the event's edge
    if (output_side) override_ready = 1'b1;
    else begin
      direct       = 1'b1;
      direct_valid = 1'b1;
      direct_word  = {$urandom, $urandom, $urandom, $urandom, 1'b0, 6'($urandom)};
    end
    if (offset == 0) cfg_valid = 1'b1;
    @(negedge clk);
    override_ready = 1'b0;
    direct_valid   = 1'b0;
    direct         = 1'b0;
    if (offset >= 0) begin
      cfg_valid = 1'b1;
      while (cfg_taken == taken_before) @(negedge clk);
      cfg_valid = 1'b0;
    end
    sink_override = 1'b0;
  endtask

  // COVERAGE CHECKS
  task automatic require(input bit condition, input string what);
    if (!condition) fail($sformatf("stimulus missed: %s", what));
  endtask

  task automatic require_flags(input int first, input int last);
    string names[FLAGS] = '{"truncated", "too_deep", "vlan_depth", "ext_depth", "ip_version", "ip_header",
                            "ip_checksum", "ip_length", "ttl", "l4_header"};
    for (int f = first; f <= last; f++) require(flag_seen[f] != 0, $sformatf("error flag %s", names[f]));
  endtask

  task automatic require_walk();
    for (int k = 0; k < 3; k++) require(l3_seen[k] != 0, $sformatf("layer 3 kind %0d", k));
    for (int k = 0; k < 5; k++) require(l4_seen[k] != 0, $sformatf("layer 4 kind %0d", k));
    for (int k = 0; k < 3; k++) require(tags_seen[k] != 0, $sformatf("%0d VLAN tags", k));
    for (int k = 0; k < 3; k++) require(extensions_seen[k] != 0, $sformatf("%0d extension headers", k));
    require(fragment_seen != 0, "fragment");
  endtask

  // TESTS
  task automatic test_workload();
    int packets = 2500;
    void'($value$plusargs("packets=%d", packets));
    random_rules();
    decoy_percent = 5;
    background_on = 1'b1;
    fork
      background_access();
    join_none
    for (int n = 0; n < packets; n++) begin
      if ($urandom_range(0, 99) < 2) queue_junk($urandom_range(1, 3));
      queue_frame(mix.frame());
      wait_source(24);
    end
    wait_source(0);
    background_on = 1'b0;
    drain("workload");
    repeat (50) @(negedge clk);
    read_counters();
    require(compared_packets >= packets, "every packet compared");
    require_flags(0, 9);
    require_walk();
    require(long_seen != 0, "long packet");
    begin
      int distinct = 0;
      foreach (class_seen[c]) if (class_seen[c] != 0) distinct++;
      require(distinct >= 4, "four classes or more");
    end
  endtask

  // Every length from 1 to 80 bytes, then three full header stacks cut at
  // every byte.
  task automatic test_short();
    octets_t      stacks[3];
    logic [7:0]   chain[$];
    mix.alias_percent = 50;
    mix.long_percent = 0;
    for (int length = 1; length <= 80; length++) begin
      queue_frame(mix.exact_length(mix.frame(), length));
      wait_source(16);
    end
    stacks[0] = mix.ipv4_frame(2, 15, 8'd6);
    chain = '{8'd0, 8'd44, 8'd17};
    stacks[1] = mix.ipv6_frame(0, chain, 1);
    stacks[2] = mix.ipv4_frame(1, 5, 8'd1);
    foreach (stacks[s])
      for (int length = 1; length <= stacks[s].size(); length++) begin
        queue_frame(mix.exact_length(stacks[s], length));
        wait_source(16);
      end
    drain("short");
    read_counters();
    require(one_byte_seen != 0, "one-byte packet");
    require(byte_alias_seen != 0, "in_bytes of 0 or above 16");
    require_flags(0, 0);
    require(compared_packets >= 80 + stacks[0].size() + stacks[1].size() + stacks[2].size(), "every packet compared");
  endtask

  task automatic test_errors();
    octets_t    f;
    logic [7:0] chain[$];
    int         l3;

    // clean stacks for reference
    queue_frame(mix.ipv4_frame(0, 5, 8'd6));
    chain = '{8'd6};
    queue_frame(mix.ipv6_frame(1, chain, 0));

    // truncated and too_deep
    queue_frame(mix.exact_length(mix.ipv4_frame(0, 5, 8'd6), 10));
    queue_frame(mix.exact_length(mix.ipv4_frame(0, 5, 8'd6), 30));
    chain = '{8'd60, 8'd6};
    f = mix.ipv6_frame(2, chain, 15);
    queue_frame(f);
    queue_frame(mix.exact_length(f, 128));

    // vlan_depth and ext_depth
    queue_frame(mix.ipv4_frame(3, 5, 8'd17));
    chain = '{8'd0, 8'd60, 8'd43, 8'd6};
    queue_frame(mix.ipv6_frame(0, chain, 0));

    // ip_version both ways
    f = mix.ipv4_frame(0, 5, 8'd6);
    f[14] = 8'h65;
    queue_frame(f);
    f = mix.base_frame(1);
    put16(f, 16'h86DD);
    void'(ipv4(f, 5, 40, 8'd64, 8'd6, 32'h1, 32'h2));
    put_random(f, 40);
    queue_frame(f);

    // ip_header: IHL below 5, total length below the header
    f = mix.ipv4_frame(0, 5, 8'd6);
    f[14] = 8'h44;
    queue_frame(f);
    f = mix.ipv4_frame(0, 6, 8'd6);
    f[16] = 8'h00;
    f[17] = 8'd23;
    set_ipv4_checksum(f, 14, 6);
    queue_frame(f);

    // ip_checksum, ip_length, ttl
    f = mix.ipv4_frame(0, 7, 8'd17);
    f[25] ^= 8'h01;
    queue_frame(f);
    f = mix.ipv4_frame(1, 5, 8'd6);
    f[20] = 8'h04;
    set_ipv4_checksum(f, 18, 5);
    queue_frame(f);
    chain = '{8'd17};
    f = mix.ipv6_frame(0, chain, 0);
    f[19] = 8'hF0;
    queue_frame(f);
    queue_frame(mix.ipv4_frame(0, 5, 8'd6, 16'h4000, 8'd0));
    queue_frame(mix.ipv4_frame(0, 5, 8'd6, 16'h4000, 8'd1));
    chain = '{8'd58};
    queue_frame(mix.ipv6_frame(0, chain, 0, 16'h0, 8'd1));
    queue_frame(mix.ipv6_frame(0, chain, 0, 16'h0, 8'd0));

    // Ethernet padding after the IP datagram is no error
    f = mix.ipv4_frame(0, 5, 8'd17);
    put_random(f, 18);
    queue_frame(f);

    // l4_header
    f = mix.ipv4_frame(0, 5, 8'd6);
    f[46] = 8'h40;
    queue_frame(f);
    f = mix.ipv4_frame(0, 5, 8'd17);
    f[38] = 8'h00;
    f[39] = 8'd7;
    queue_frame(f);

    // fragments
    queue_frame(mix.ipv4_frame(0, 5, 8'd6, 16'h2000));
    queue_frame(mix.ipv4_frame(0, 5, 8'd6, 16'h00B9));
    chain = '{8'd44, 8'd6};
    queue_frame(mix.ipv6_frame(0, chain, 0, 16'h0001));
    queue_frame(mix.ipv6_frame(0, chain, 0, 16'h0A08));

    // protocols that are not followed
    queue_frame(mix.ipv4_frame(0, 5, 8'd58));
    queue_frame(mix.ipv4_frame(0, 5, 8'd47));
    chain = '{8'd1};
    queue_frame(mix.ipv6_frame(0, chain, 0));
    chain = '{8'd43, 8'd59};
    queue_frame(mix.ipv6_frame(0, chain, 0));
    f = mix.base_frame(0);
    put16(f, 16'h0806);
    put_random(f, 28);
    queue_frame(f);
    f = mix.base_frame(2);
    put16(f, 16'h9100);
    put_random(f, 30);
    queue_frame(f);
    f = mix.base_frame(0);
    put16(f, 16'h05DC);
    put_random(f, 46);
    queue_frame(f);

    // several flags at once
    f = mix.ipv4_frame(2, 6, 8'd6, 16'h2000, 8'd1);
    f[24] ^= 8'h10;
    put_random(f, 4);
    f = mix.exact_length(f, f.size() - 12);
    queue_frame(f);
    drain("directed errors");

    mix.error_percent    = 100;
    mix.truncate_percent = 30;
    for (int n = 0; n < 300; n++) begin
      queue_frame(mix.frame());
      wait_source(16);
    end
    drain("random errors");
    read_counters();
    require_flags(0, 9);
    require_walk();
  endtask

  task automatic test_framing();
    logic [31:0] data;
    queue_junk(3);
    for (int n = 0; n < 4; n++) queue_frame(mix.exact_length(mix.frame(), $urandom_range(1, 16)));
    queue_junk(2);
    mix.stray_percent = 30;
    for (int n = 0; n < 40; n++) begin
      if ($urandom_range(0, 2) == 0) queue_junk($urandom_range(1, 4));
      queue_frame(mix.frame());
      wait_source(16);
    end
    mix.stray_percent = 2;
    drain("framing");
    read_counters();

    // carry and saturation of the dropped-words counter
    reg_write(8'h01, 32'h0000_FFFE);
    queue_junk(3);
    drain("carry");
    reg_check(8'h01, 32'h0001_0001, "dropped words count across a carry");
    reg_write(8'h01, 32'hFFFF_FFFC);
    queue_junk(6);
    drain("saturation");
    reg_check(8'h01, 32'hFFFF_FFFF, "dropped words saturate");

    // Writes of the counter that take effect on the edge before a drop
    // lands, on that edge, where the write wins, and after it
    for (int n = 0; n < 9; n++) begin
      access_near_event(n % 3 - 1, 1'b1, 8'h01, n < 3 ? 32'hFFFF_FFFF : $urandom, 1'b0);
      reg_read(8'h01, data);
    end
    $display("framing: dropped-words writes with a count %0d, before one %0d", drop_write_same, drop_write_before);
    require(drop_write_same != 0 && drop_write_before != 0,
            "writes of the dropped-words counter that take effect with a drop's count and before it");
    require(words_dropped_seen >= 11, "dropped words");
    require(stray_start_seen != 0, "in_start inside a packet");
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] value[4], mask[4];

    // every address after reset, then written and read back
    for (int a = 0; a < 256; a++) reg_post(1'b0, 8'(a), 32'h0);
    for (int a = 0; a < 256; a++) reg_post(1'b1, 8'(a), $urandom);
    for (int a = 0; a < 256; a++) reg_post(1'b0, 8'(a), 32'h0);
    for (int a = 0; a < 256; a++) reg_post(1'b1, 8'(a), 32'hFFFF_FFFF);
    for (int a = 0; a < 256; a++) reg_post(1'b0, 8'(255 - a), 32'h0);
    reg_wait();
    reg_check(8'h00, 32'h5050_1008, "identity");

    // Every rule off, so that every packet is class 16. The counter counts
    // across a carry into its upper half, then up to where it holds.
    for (int r = 0; r < RULES; r++) reg_write(8'(8'h83 + 8 * r), 32'h0);
    reg_write(8'h30, 32'h0001_FFFE);
    for (int n = 0; n < 3; n++) queue_frame(mix.frame());
    drain("class counter carry");
    reg_check(8'h30, 32'h0002_0001, "class 16 counts across a carry");
    reg_write(8'h30, 32'hFFFF_FFFE);
    for (int n = 0; n < 3; n++) queue_frame(mix.frame());
    drain("class counter saturation");
    reg_check(8'h30, 32'hFFFF_FFFF, "class 16 saturates");

    // A class counter written so that the write takes effect before the
    // count lands, with it, and after it, and read on the edge where it lands
    for (int n = 0; n < 12; n++) begin
      queue_frame(mix.frame());
      access_near_event(n % 4 == 3 ? 1 : n % 4 - 1, n % 4 != 3, 8'hFF, $urandom, 1'b1);
      drain("count and access on nearby edges");
    end
    require(count_write_same != 0 && count_write_before != 0 && count_read_landing != 0,
            "class counter writes that take effect with a count and before it, and a read where it lands");

    // a rule per class with traffic
    for (int r = 0; r < RULES; r++) begin
      value = '{32'h0, 32'h0, 32'(r), 32'h0};
      mask  = '{32'h0, 32'h0, 32'h0000_FFFF, 32'h0};
      write_rule(r, value, mask, 1'b1);
    end
    for (int n = 0; n < 36; n++) begin
      octets_t f = mix.ipv4_frame(0, 5, 8'd17);
      f[36] = 8'h00;
      f[37] = 8'(n % 18);
      queue_frame(f);
    end
    drain("classes");
    read_counters();
    for (int c = 0; c < CLASSES; c++) require(class_seen[c] != 0, $sformatf("class %0d", c));
  endtask

  task automatic check_model_hash();
    logic [31:0] key[KEY_WORDS];
    octets_t     data;
    logic [31:0] want[4] = '{32'h323e8fc2, 32'h51ccc178, 32'hd718262a, 32'hc626b0ea};
    logic [31:0] source_ip[2] = '{32'h42_09_95_BB, 32'hC7_5C_6F_02};
    logic [31:0] destination_ip[2] = '{32'hA1_8E_64_50, 32'h41_45_8C_53};
    logic [15:0] ports[2][2] = '{'{16'd2794, 16'd1766}, '{16'd14230, 16'd4739}};
    for (int w = 0; w < KEY_WORDS; w++) key[w] = RSS_KEY[319-32*w-:32];
    for (int v = 0; v < 2; v++) begin
      data.delete();
      put32(data, source_ip[v]);
      put32(data, destination_ip[v]);
      if (toeplitz(key, data) !== want[2*v]) fail($sformatf("model hash of vector %0d without ports", v));
      put16(data, ports[v][0]);
      put16(data, ports[v][1]);
      if (toeplitz(key, data) !== want[2*v+1]) fail($sformatf("model hash of vector %0d with ports", v));
    end
  endtask

  task automatic test_classifier();
    octets_t     f, addresses;
    logic [31:0] value[4], mask[4];
    logic [7:0]  chain[$];

    // the published hash vectors through the block
    write_key(RSS_KEY);
    f = mix.ipv4_frame(0, 5, 8'd6);
    put32(addresses, 32'h42_09_95_BB);
    put32(addresses, 32'hA1_8E_64_50);
    foreach (addresses[b]) f[26+b] = addresses[b];
    f[34] = 8'(2794 >> 8);
    f[35] = 8'(2794);
    f[36] = 8'(1766 >> 8);
    f[37] = 8'(1766);
    set_ipv4_checksum(f, 14, 5);
    queue_frame(f);
    f[23] = 8'd1;
    set_ipv4_checksum(f, 14, 5);
    queue_frame(f);
    drain("hash vectors");

    // Overlapping rules, so that the lowest index must win.
    value = '{32'hC0A8_0001, 32'h0, 32'h0, {22'h0, 2'd1, 8'd6}};
    mask  = '{32'd32, 32'h0, 32'h0, 32'h3FF};
    write_rule(3, value, mask, 1'b1);
    value = '{32'hC0A8_0000, 32'h0, 32'h0, {22'h0, 2'd0, 8'd17}};
    mask  = '{32'd16, 32'h0, 32'h0, 32'h0FF};
    write_rule(5, value, mask, 1'b1);
    value = '{32'h0, 32'h2001_0DB8, 32'h0, {22'h0, 2'd2, 8'd6}};
    mask  = '{32'h0, 32'd40, 32'h0, 32'h3FF};
    write_rule(7, value, mask, 1'b1);
    value = '{32'h0, 32'h0, 32'h0800_0000, {22'h0, 2'd1, 8'd1}};
    mask  = '{32'h0, 32'h0, 32'hFFFF_0000, 32'h3FF};
    write_rule(9, value, mask, 1'b1);
    value = '{32'h0, 32'h0, 32'h8000_0000, {22'h0, 2'd2, 8'd58}};
    mask  = '{32'h0, 32'h0, 32'hFF00_0000, 32'h3FF};
    write_rule(10, value, mask, 1'b1);
    value = '{32'h0, 32'h0, 32'h0, 32'h0};
    mask  = '{32'h0, 32'h0, 32'h0, 32'h0};
    write_rule(12, value, mask, 1'b0);
    for (int n = 0; n < 3; n++) begin
      queue_frame(mix.ipv4_frame(n, 5, 8'd6));
      queue_frame(mix.ipv4_frame(n, 5, 8'd17));
      queue_frame(mix.ipv4_frame(n, 5, 8'd1));
      chain = '{8'd6};
      queue_frame(mix.ipv6_frame(n, chain, 0));
      chain = '{8'd58};
      queue_frame(mix.ipv6_frame(n, chain, 0));
      queue_frame(mix.exact_length(mix.ipv4_frame(n, 5, 8'd6), 40));
      f = mix.base_frame(n);
      put16(f, 16'h0806);
      put_random(f, 28);
      queue_frame(f);
    end
    drain("priority");
    write_rule(15, value, mask, 1'b1);
    for (int n = 0; n < 4; n++) queue_frame(mix.frame());
    drain("catch-all");

    // A write on the edge that completes a window counts for that packet.
    for (int n = 0; n < 6; n++) begin
      stream_words_t words = mix.words(mix.exact_length(mix.ipv4_frame(0, 5, 8'd17), 16 + 16 * n));
      wait_idle_input();
      for (int w = 0; w + 1 < words.size(); w++) source.push_back(words[w]);
      while (source.size() != 0) @(negedge clk);
      @(negedge clk);
      direct       = 1'b1;
      direct_valid = 1'b1;
      direct_word  = words[words.size()-1];
      cfg_valid    = 1'b1;
      cfg_write    = 1'b1;
      cfg_addr     = n % 2 == 0 ? 8'h83 : 8'(8'h10 + n);
      cfg_wdata    = n % 2 == 0 ? 32'h8000_0000 : $urandom;
      @(negedge clk);
      cfg_valid    = 1'b0;
      direct_valid = 1'b0;
      direct       = 1'b0;
      drain("write on the window's last edge");
      reg_write(8'h83, 32'h0);
    end
    require(write_on_window >= 6, "a write on the edge that completes a window");

    // random rules rewritten between packets
    for (int n = 0; n < 200; n++) begin
      if (n % 5 == 0) random_rule($urandom_range(0, RULES - 1));
      queue_frame(mix.frame());
      wait_source(8);
    end
    drain("random rules");
    read_counters();
    require(class_seen[0] != 0 && class_seen[3] != 0 && class_seen[5] != 0 && class_seen[7] != 0 &&
            class_seen[9] != 0 && class_seen[10] != 0 && class_seen[15] != 0 && class_seen[16] != 0,
            "classes 0, 3, 5, 7, 9, 10, 15 and 16");
  endtask

  // Waits until the parser holds no packet and would take a word.
  task automatic wait_idle_input();
    int cycles = 0;
    while (outgoing.size() != 0 || in_ready !== 1'b1 || cfg_ready !== 1'b1) begin
      @(negedge clk);
      if (++cycles > 5000) begin
        fail("parser never became idle");
        return;
      end
    end
  endtask

  task automatic test_long();
    octets_t    f;
    logic [7:0] chain[$];
    f = mix.ipv4_frame(2, 15, 8'd6);
    for (int length = 100; length <= 150; length++) queue_frame(mix.exact_length(f, length));
    chain = '{8'd0, 8'd60, 8'd17};
    f = mix.ipv6_frame(2, chain, 2);
    for (int length = 110; length <= 140; length++) queue_frame(mix.exact_length(f, length));
    chain = '{8'd43, 8'd6};
    f = mix.ipv6_frame(0, chain, 15);
    queue_frame(mix.exact_length(f, 300));
    queue_frame(mix.exact_length(f, 128));
    mix.long_percent = 100;
    mix.deep_percent = 50;
    for (int n = 0; n < 150; n++) begin
      queue_frame(mix.frame());
      wait_source(24);
    end
    drain("long");
    read_counters();
    require(long_seen > 100, "long packets");
    require(full_window_seen != 0, "a packet that ends in the window's last word");
    require_flags(0, 1);
  endtask

  // Resets in mid-traffic, each at a chosen point of a packet's way through
  // the parser. The source carries on with the packet it had started, whose
  // rest is then dropped word by word.
  function automatic bit at_phase(input int phase);
    packet_record head = outgoing.size() != 0 ? outgoing[0] : null;
    case (phase)
      0: return open_packet != null && !open_packet.parsed && open_packet.words.size() >= 2;
      1: return parsing_packet != null;
      2: return head != null && head.sent >= 1 && head.sent < 5;
      3: return head != null && head.sent >= 6 && head.ended && !head.long_packet && outgoing.size() == 1;
      4: return head != null && head.long_packet && head.sent > 14 && open_packet == head;
      default: return outgoing.size() == 2 && out_valid === 1'b1 && out_end === 1'b1;
    endcase
  endfunction

  task automatic test_reset();
    int hits[6];
    mix.long_percent = 40;
    for (int round = 0; round < 18; round++) begin
      int phase = round % 6;
      int cycles = 0;
      while (!at_phase(phase) && cycles < 4000) begin
        if (source.size() < 24) queue_frame(mix.frame());
        @(negedge clk);
        cycles++;
      end
      if (!at_phase(phase)) continue;
      hits[phase]++;
      pulse_reset(period * $urandom_range(3, 40) / 10.0);
      repeat ($urandom_range(0, 30)) @(negedge clk);
    end
    drain("reset");
    read_counters();
    foreach (hits[p]) require(hits[p] != 0, $sformatf("reset at phase %0d", p));
    require(lost_packets != 0 && words_dropped_seen != 0, "packets lost and words dropped after a reset");
  endtask

  // Each reset is released with a register access and an input word
  // offered from the first cycle, so both must be taken on the fourth edge.
  task automatic test_first_cycle();
    logic [31:0] data;
    stall_percent = 0;
    for (int round = 0; round < 6; round++) begin
      if (round > 0) begin
        mix.long_percent = 30;
        for (int n = 0; n < 6; n++) queue_frame(mix.frame());
        repeat ($urandom_range(5, 60)) @(negedge clk);
        #(period * $urandom_range(5, 95) / 100.0);
        rst_n = 1'b0;
        // Half the rounds offer a fresh packet, the others what is left of
        // the cut one.
        if (round % 2 == 0) source.delete();
        if (source.size() == 0) queue_frame(mix.frame());
        repeat ($urandom_range(1, 4)) @(negedge clk);
      end
      @(negedge clk);
      cfg_valid = 1'b1;
      cfg_write = round % 3 != 2;
      cfg_addr  = round % 3 == 0 ? 8'h10 : round % 3 == 1 ? 8'h83 : 8'h00;
      cfg_wdata = round % 3 == 0 ? $urandom : 32'h8000_0000;
      #(period * $urandom_range(5, 40) / 100.0);
      rst_n = 1'b1;
      while (release_edges < 4) @(negedge clk);
      cfg_valid = 1'b0;
      drain("first cycle");
      read_counters();
    end
    require(first_edge_input >= 6 && first_edge_access >= 6, "input word and access offered on the fourth edge");
  endtask

  // MAIN
  initial begin
    string     test;
    int        seed = 1;
    int        limit_cycles = 1000000;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    void'($value$plusargs("stall=%d", stall_percent));
    void'($value$plusargs("ready=%d", ready_percent));
    void'($value$plusargs("max_failures=%d", max_failures));
    void'($value$plusargs("limit_cycles=%d", limit_cycles));
    verbose = $test$plusargs("verbose");
    if ($value$plusargs("trace_ns=%f", trace_from)) trace_edges = 40;
    void'($value$plusargs("trace_edges=%d", trace_edges));
    mix = new;
    check_model_hash();
    fork
      begin
        repeat (limit_cycles) @(posedge clk);
        fail($sformatf("watchdog after %0d cycles in test %s", limit_cycles, test));
        $fatal(1, "pktparse_tb: watchdog");
      end
    join_none

    // power-on reset
    if (test == "first_cycle") queue_frame(mix.frame());
    #(period * 0.3);
    rst_n = 1'b0;
    if (test != "first_cycle") begin
      #(period * 3.4);
      rst_n = 1'b1;
      repeat (5) @(negedge clk);
    end

    case (test)
      "workload":    test_workload();
      "short":       test_short();
      "errors":      test_errors();
      "framing":     test_framing();
      "registers":   test_registers();
      "classifier":  test_classifier();
      "long":        test_long();
      "reset":       test_reset();
      "first_cycle": test_first_cycle();
      default:       fail($sformatf("unknown test %s", test));
    endcase

    if (compared_words == 0 || compared_packets == 0) fail("no output word was compared");
    begin
      string text = "";
      foreach (class_seen[c]) text = {text, $sformatf(" %0d", class_seen[c])};
      $display("packets by class:%s", text);
    end
    $display("FIGURE cycles %0d", int'($realtime / period));
    $display("%s: %0d packets and %0d words compared, %0d register reads checked, %0d words dropped, %0d resets, %0d packets lost to them",
             test, compared_packets, compared_words, cfg_reads_checked, words_dropped_seen, resets - 1, lost_packets);
    if (failures != 0) $fatal(1, "pktparse_tb: %0d failures", failures);
    $display("BENCH PASS");
    $finish;
  end
endmodule
