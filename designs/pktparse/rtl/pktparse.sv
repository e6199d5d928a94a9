// Packet parser: header window, protocol walk, flow hash, classifier and counters on one clock.
module pktparse #(
  parameter int WINDOW_WORDS   = 8,
  parameter int ALIGN_BYTES    = 24,
  parameter int CHECKSUM_WORDS = 2,
  parameter int HASH_STEP      = 16,
  parameter int RULES          = 16,
  parameter int COUNT_BITS     = 32
) (
  input  logic         clk,
  input  logic         rst_n,

  // input stream
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic         in_start,
  input  logic         in_end,
  input  logic [4:0]   in_bytes,

  // output stream
  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic         out_start,
  output logic         out_end,
  output logic [4:0]   out_bytes,

  // register port
  input  logic         cfg_valid,
  output logic         cfg_ready,
  input  logic         cfg_write,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic [31:0]  cfg_rdata
);
  localparam int WINDOW_BYTES = 16 * WINDOW_WORDS;
  localparam int INDEX_BITS = $clog2(WINDOW_WORDS);
  localparam int LENGTH_BITS = $clog2(WINDOW_BYTES + 1);
  localparam int RESULT_WORDS = 5;

  // RESET
  logic rst_sync_n;
  logic running;

  pktparse_reset_sync u_reset (
    .clk,
    .async_rst_n(rst_n),
    .rst_n      (rst_sync_n)
  );

  // Both ports open on the first edge after the reset is released.
  always_ff @(posedge clk or negedge rst_sync_n)
    if (!rst_sync_n) running <= 1'b0;
    else running <= 1'b1;

  // PHASES
  localparam logic [2:0] COLLECT = 3'd0;
  localparam logic [2:0] PARSE = 3'd1;
  localparam logic [2:0] RESULT = 3'd2;
  localparam logic [2:0] HELD = 3'd3;
  localparam logic [2:0] PASS = 3'd4;

  logic [2:0] phase;
  logic [INDEX_BITS:0] count;        // words in the window
  logic [INDEX_BITS:0] held;         // window words sent
  logic [2:0] result_index;
  logic ended;
  logic [4:0] last_bytes;
  logic [LENGTH_BITS-1:0] packet_length;
  logic parse_start, parse_done;
  logic hash_done, class_done, hash_ready, class_ready;

  logic out_free, out_open, load;
  logic skid_valid;
  logic collect_take, pass_take, store, drop;
  logic [4:0] bytes_taken;

  // In pass-through a word that the output cannot take waits in a skid
  // register, so in_ready comes from registers and not from out_ready.
  assign out_free = !out_valid || out_ready;
  assign out_open = out_free && !skid_valid;
  assign in_ready = running && !skid_valid && (phase == COLLECT || phase == PASS);
  // The window's write enables do not depend on out_ready, which only matters
  // in pass-through.
  assign collect_take = in_valid && running && phase == COLLECT && !skid_valid;
  assign pass_take = in_valid && phase == PASS && !skid_valid;
  assign drop = collect_take && count == '0 && !in_start;
  assign store = collect_take && (count != '0 || in_start);
  assign bytes_taken = in_bytes == 5'd0 || in_bytes > 5'd16 ? 5'd16 : in_bytes;

  // WINDOW
  logic [127:0] window [WINDOW_WORDS];
  logic [WINDOW_BYTES*8-1:0] window_bytes;

  always_ff @(posedge clk or negedge rst_sync_n)
    if (!rst_sync_n) begin
      for (int w = 0; w < WINDOW_WORDS; w++) window[w] <= '0;
    end else if (store)
      window[count[INDEX_BITS-1:0]] <= in_data;

  always_comb
    for (int w = 0; w < WINDOW_WORDS; w++) window_bytes[WINDOW_BYTES*8-1-128*w -: 128] = window[w];

  always_ff @(posedge clk or negedge rst_sync_n)
    if (!rst_sync_n) begin
      phase <= COLLECT;
      count <= '0;
      held <= '0;
      result_index <= '0;
      ended <= 1'b0;
      last_bytes <= '0;
      packet_length <= '0;
      parse_start <= 1'b0;
    end else begin
      parse_start <= 1'b0;
      case (phase)
        COLLECT:
          if (store) begin
            count <= count + 1'b1;
            if (in_end) begin
              ended <= 1'b1;
              last_bytes <= bytes_taken;
              packet_length <= LENGTH_BITS'({count[INDEX_BITS-1:0], 4'b0}) + LENGTH_BITS'(bytes_taken);
              phase <= PARSE;
              parse_start <= 1'b1;
            end else if (count == (INDEX_BITS+1)'(WINDOW_WORDS - 1)) begin
              phase <= PARSE;
              parse_start <= 1'b1;
            end
          end

        PARSE:
          if (parse_done) begin
            result_index <= '0;
            phase <= RESULT;
          end

        RESULT:
          if (out_open) begin
            result_index <= result_index + 1'b1;
            if (result_index == 3'(RESULT_WORDS - 1)) begin
              held <= '0;
              phase <= HELD;
            end
          end

        HELD:
          if (out_open) begin
            held <= held + 1'b1;
            if (held == count - 1'b1) begin
              if (ended) begin
                phase <= COLLECT;
                count <= '0;
                ended <= 1'b0;
              end else phase <= PASS;
            end
          end

        PASS:
          if (pass_take && in_end) begin
            phase <= COLLECT;
            count <= '0;
          end

        default: phase <= COLLECT;
      endcase
    end

  // PARSE
  logic walk_done;
  logic [15:0] errors;
  logic [1:0] vlan_tags, l3_kind, ext_headers;
  logic [2:0] l4_kind;
  logic fragment;
  logic [7:0] l3_offset, l4_offset, protocol, ttl, tcp_flags;
  logic [15:0] ethertype, outer_tci, inner_tci;
  logic [47:0] destination_mac, source_mac;
  logic [127:0] source_address, destination_address;
  logic [15:0] source_port, destination_port;
  logic [7:0] icmp_type, icmp_code, traffic_class;
  logic [15:0] ip_length;
  logic [19:0] flow_label;
  logic [12:0] fragment_offset;

  pktparse_walk #(
    .WINDOW_BYTES  (WINDOW_BYTES),
    .ALIGN_BYTES   (ALIGN_BYTES),
    .CHECKSUM_WORDS(CHECKSUM_WORDS),
    .LENGTH_BITS   (LENGTH_BITS)
  ) u_walk (
    .clk,
    .rst_n(rst_sync_n),
    .start(parse_start),
    .window(window_bytes),
    .ended,
    .packet_length,
    .done(walk_done),
    .errors,
    .vlan_tags,
    .l3_kind,
    .l4_kind,
    .fragment,
    .ext_headers,
    .l3_offset,
    .l4_offset,
    .protocol,
    .ttl,
    .tcp_flags,
    .ethertype,
    .destination_mac,
    .source_mac,
    .outer_tci,
    .inner_tci,
    .source_address,
    .destination_address,
    .source_port,
    .destination_port,
    .icmp_type,
    .icmp_code,
    .ip_length,
    .traffic_class,
    .flow_label,
    .fragment_offset
  );

  // FLOW HASH
  // IPv4 addresses lie in the top 32 bits of their fields, so one layout of
  // the input serves both versions. Unused bits are zero and add nothing.
  logic [287:0] hash_input;
  logic [319:0] key;
  logic [31:0] hash;
  logic with_ports;

  assign with_ports = l4_kind == 3'd1 || l4_kind == 3'd2;

  always_comb begin
    hash_input = '0;
    if (l3_kind == 2'd1)
      hash_input = {source_address[127:96], destination_address[127:96],
                    with_ports ? {source_port, destination_port} : 32'b0, 192'b0};
    else if (l3_kind == 2'd2)
      hash_input = {source_address, destination_address, with_ports ? {source_port, destination_port} : 32'b0};
  end

  pktparse_hash #(
    .STEP(HASH_STEP)
  ) u_hash (
    .clk,
    .rst_n(rst_sync_n),
    .start(walk_done),
    .data (hash_input),
    .key,
    .hash,
    .done (hash_done)
  );

  // CLASSIFIER
  logic access;
  logic [31:0] rule_rdata;
  logic [7:0] read_address, write_address;
  logic [31:0] write_data;
  logic write_valid;
  logic [4:0] class_index;
  logic [31:0] class_ports;

  assign access = cfg_valid && cfg_ready;
  assign class_ports = l4_kind == 3'd3 ? {icmp_type, icmp_code, 16'b0} : {source_port, destination_port};

  pktparse_classifier #(
    .RULES(RULES)
  ) u_classifier (
    .clk,
    .rst_n(rst_sync_n),
    .write(write_valid),
    .address(write_address),
    .wdata(write_data),
    .read_address,
    .rdata(rule_rdata),
    .start(walk_done),
    .l3_kind,
    .protocol,
    .source_address(source_address[127:96]),
    .destination_address(destination_address[127:96]),
    .ports(class_ports),
    .class_index,
    .done(class_done)
  );

  // Both units start at the end of the walk and take their own number of cycles.
  always_ff @(posedge clk or negedge rst_sync_n)
    if (!rst_sync_n) {hash_ready, class_ready} <= 2'b00;
    else if (walk_done || parse_done) {hash_ready, class_ready} <= 2'b00;
    else begin
      if (hash_done) hash_ready <= 1'b1;
      if (class_done) class_ready <= 1'b1;
    end

  assign parse_done = (hash_ready || hash_done) && (class_ready || class_done);

  // REGISTERS
  // The key and the rules stay unchanged from the end of a window until the
  // packet's first result word is out, so the hash and the class of a packet
  // see the same settings.
  assign cfg_ready = running && phase != PARSE && !(phase == RESULT && result_index == '0);

  pktparse_regs #(
    .RULES       (RULES),
    .WINDOW_WORDS(WINDOW_WORDS),
    .COUNT_BITS  (COUNT_BITS)
  ) u_regs (
    .clk,
    .rst_n(rst_sync_n),
    .access,
    .write(cfg_write),
    .address(cfg_addr),
    .wdata(cfg_wdata),
    .rdata(cfg_rdata),
    .write_valid,
    .write_address,
    .write_data,
    .read_address,
    .rule_rdata,
    .key,
    .class_event(out_valid && out_ready && out_start),
    .event_class(out_data[76:72]),
    .drop_event(drop)
  );

  // RESULT WORDS
  logic [127:0] result [RESULT_WORDS];
  logic long_packet;

  assign long_packet = !ended;

  always_comb begin
    result[0] = {hash, errors, 3'b0, class_index, vlan_tags, l3_kind, l4_kind, fragment, long_packet, ext_headers,
                 5'b0, l3_offset, l4_offset, protocol, ttl, tcp_flags, ethertype};
    result[1] = {destination_mac, source_mac, outer_tci, inner_tci};
    result[2] = source_address;
    result[3] = destination_address;
    result[4] = {source_port, destination_port, icmp_type, icmp_code, ip_length,
                 ended ? 16'(packet_length) : 16'b0, traffic_class, flow_label, 7'b0, fragment_offset};
  end

  // OUTPUT
  logic [127:0] next_data, skid_data;
  logic next_start, next_end, skid_end;
  logic [4:0] next_bytes, skid_bytes;
  logic to_skid;

  always_comb begin
    load = 1'b0;
    to_skid = 1'b0;
    next_data = in_data;
    next_start = 1'b0;
    next_end = 1'b0;
    next_bytes = '0;
    if (skid_valid) begin
      load = out_free;
      next_data = skid_data;
      next_end = skid_end;
      next_bytes = skid_bytes;
    end else
      case (phase)
        RESULT: begin
          load = out_free;
          next_data = result[result_index];
          next_start = result_index == '0;
        end
        HELD: begin
          load = out_free;
          next_data = window[held[INDEX_BITS-1:0]];
          if (ended && held == count - 1'b1) begin
            next_end = 1'b1;
            next_bytes = last_bytes;
          end
        end
        PASS: begin
          load = pass_take && out_free;
          to_skid = pass_take && !out_free;
          if (in_end) begin
            next_end = 1'b1;
            next_bytes = bytes_taken;
          end
        end
        default: ;
      endcase
  end

  always_ff @(posedge clk or negedge rst_sync_n)
    if (!rst_sync_n) begin
      out_valid <= 1'b0;
      out_data <= '0;
      out_start <= 1'b0;
      out_end <= 1'b0;
      out_bytes <= '0;
    end else if (load) begin
      out_valid <= 1'b1;
      out_data <= next_data;
      out_start <= next_start;
      out_end <= next_end;
      out_bytes <= next_bytes;
    end else if (out_ready) out_valid <= 1'b0;

  always_ff @(posedge clk or negedge rst_sync_n)
    if (!rst_sync_n) begin
      skid_valid <= 1'b0;
      skid_data <= '0;
      skid_end <= 1'b0;
      skid_bytes <= '0;
    end else if (to_skid) begin
      skid_valid <= 1'b1;
      skid_data <= in_data;
      skid_end <= next_end;
      skid_bytes <= next_bytes;
    end else if (out_free) skid_valid <= 1'b0;
endmodule
