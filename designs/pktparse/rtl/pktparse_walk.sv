// Protocol walk over the header window, with the header checks and the field extractor.
module pktparse_walk #(
  parameter int WINDOW_BYTES   = 128,
  parameter int ALIGN_BYTES    = 24,
  parameter int CHECKSUM_WORDS = 2,
  parameter int LENGTH_BITS    = 8
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      start,
  input  logic [WINDOW_BYTES*8-1:0] window,
  input  logic                      ended,          // the packet ended within the window
  input  logic [LENGTH_BITS-1:0]    packet_length,
  output logic                      done,

  // parse result
  output logic [15:0]  errors,
  output logic [1:0]   vlan_tags,
  output logic [1:0]   l3_kind,
  output logic [2:0]   l4_kind,
  output logic         fragment,
  output logic [1:0]   ext_headers,
  output logic [7:0]   l3_offset,
  output logic [7:0]   l4_offset,
  output logic [7:0]   protocol,
  output logic [7:0]   ttl,
  output logic [7:0]   tcp_flags,
  output logic [15:0]  ethertype,
  output logic [47:0]  destination_mac,
  output logic [47:0]  source_mac,
  output logic [15:0]  outer_tci,
  output logic [15:0]  inner_tci,
  output logic [127:0] source_address,
  output logic [127:0] destination_address,
  output logic [15:0]  source_port,
  output logic [15:0]  destination_port,
  output logic [7:0]   icmp_type,
  output logic [7:0]   icmp_code,
  output logic [15:0]  ip_length,
  output logic [7:0]   traffic_class,
  output logic [19:0]  flow_label,
  output logic [12:0]  fragment_offset
);
  localparam int ALIGN_BITS = ALIGN_BYTES * 8;
  localparam int OFFSET_BITS = $clog2(WINDOW_BYTES / 2);
  localparam int SUM_COUNT_BITS = $clog2(CHECKSUM_WORDS + 1);

  // ERROR FLAGS
  localparam int TRUNCATED = 0;
  localparam int TOO_DEEP = 1;
  localparam int VLAN_DEPTH = 2;
  localparam int EXT_DEPTH = 3;
  localparam int IP_VERSION = 4;
  localparam int IP_HEADER = 5;
  localparam int IP_CHECKSUM = 6;
  localparam int IP_LENGTH = 7;
  localparam int TTL = 8;
  localparam int L4_HEADER = 9;

  // KINDS
  localparam logic [1:0] L3_IPV4 = 2'd1;
  localparam logic [1:0] L3_IPV6 = 2'd2;
  localparam logic [2:0] L4_TCP = 3'd1;
  localparam logic [2:0] L4_UDP = 3'd2;
  localparam logic [2:0] L4_ICMP = 3'd3;
  localparam logic [2:0] L4_OTHER = 3'd4;

  // STATES
  localparam logic [3:0] IDLE = 4'd0;
  localparam logic [3:0] FETCH = 4'd1;
  localparam logic [3:0] ETHERNET = 4'd2;
  localparam logic [3:0] IPV4 = 4'd3;
  localparam logic [3:0] SUM = 4'd4;
  localparam logic [3:0] DESTINATION = 4'd5;
  localparam logic [3:0] CHECK = 4'd6;
  localparam logic [3:0] IPV6 = 4'd7;
  localparam logic [3:0] NEXT = 4'd8;
  localparam logic [3:0] EXTENSION = 4'd9;
  localparam logic [3:0] TRANSPORT = 4'd10;
  localparam logic [3:0] FINISH = 4'd11;
  localparam logic [3:0] SETTLE = 4'd12;
  localparam logic [3:0] DECODE = 4'd13;

  logic [3:0] state;
  logic [3:0] after_fetch;
  logic [11:0] offset;       // byte offset of the header being read
  logic [OFFSET_BITS-1:0] align_offset;
  logic [ALIGN_BITS-1:0] header;

  pktparse_aligner #(
    .WINDOW_BYTES(WINDOW_BYTES),
    .ALIGN_BYTES (ALIGN_BYTES),
    .OFFSET_BITS (OFFSET_BITS)
  ) u_aligner (
    .clk,
    .rst_n,
    .window,
    .offset(align_offset),
    .header
  );

  function automatic logic [7:0] field8(input logic [ALIGN_BITS-1:0] h, input int index);
    return h[ALIGN_BITS-1-8*index -: 8];
  endfunction

  function automatic logic [15:0] field16(input logic [ALIGN_BITS-1:0] h, input int index);
    return h[ALIGN_BITS-1-8*index -: 16];
  endfunction

  function automatic logic is_tag(input logic [15:0] value);
    return value == 16'h8100 || value == 16'h88a8;
  endfunction

  function automatic logic is_extension(input logic [7:0] value);
    return value == 8'd0 || value == 8'd43 || value == 8'd44 || value == 8'd60;
  endfunction

  // PRESENCE
  // A header whose bytes end past the available bytes is not taken. It is
  // truncated in a packet that ended within the window, and too deep otherwise.
  logic [11:0] available;
  logic [15:0] missing_flag;

  assign available = ended ? 12'(packet_length) : 12'(WINDOW_BYTES);
  assign missing_flag = ended ? 16'(1) << TRUNCATED : 16'(1) << TOO_DEEP;

  // CHECKSUM
  // The aligner steps through the header, and each cycle adds the first words
  // of the aligned header that still belong to it.
  logic sum_clear, sum_add, sum_good;
  logic [5:0] sum_units;     // words of the header not yet added
  logic [SUM_COUNT_BITS-1:0] sum_count;
  logic [3:0] ihl;
  logic [1:0] settle;

  function automatic logic [SUM_COUNT_BITS-1:0] words_due(input logic [5:0] units);
    return units > 6'(CHECKSUM_WORDS) ? SUM_COUNT_BITS'(CHECKSUM_WORDS) : SUM_COUNT_BITS'(units);
  endfunction

  pktparse_checksum #(
    .WORDS(CHECKSUM_WORDS)
  ) u_checksum (
    .clk,
    .rst_n,
    .clear(sum_clear),
    .add  (sum_add),
    .words(header[ALIGN_BITS-1 -: 16*CHECKSUM_WORDS]),
    .count(sum_count),
    .good (sum_good)
  );

  assign sum_clear = start;
  assign sum_add = state == SUM;

  // DECODE
  // Ethernet and both tags lie in the first aligned word.
  logic [15:0] type0, type1, type2;
  logic [11:0] l3_start;

  assign type0 = field16(header, 12);
  assign type1 = field16(header, 16);
  assign type2 = field16(header, 20);

  // Fields that several headers share
  logic [7:0] first_byte, ttl_byte, transport_offset;
  logic [15:0] ipv4_flags_offset;

  assign first_byte = field8(header, 0);
  assign ttl_byte = field8(header, 8);
  assign transport_offset = field8(header, 12);
  assign ipv4_flags_offset = field16(header, 6);

  // IPv4
  logic [11:0] ipv4_header_bytes;
  logic [15:0] ipv4_total;
  logic [12:0] ipv4_fragment;
  logic ipv4_more;
  logic [7:0] ipv4_protocol;

  assign ipv4_header_bytes = {6'b0, first_byte[3:0], 2'b00};
  assign ipv4_total = field16(header, 2);
  assign ipv4_fragment = ipv4_flags_offset[12:0];
  assign ipv4_more = ipv4_flags_offset[13];
  assign ipv4_protocol = field8(header, 9);

  // IPv6 extension headers
  logic [7:0] next_header;
  logic [11:0] extension_bytes;
  logic [12:0] extension_fragment;
  logic [15:0] extension_word;
  logic [7:0] extension_flags;

  assign extension_word = field16(header, 2);
  assign extension_flags = field8(header, 3);

  assign extension_bytes = protocol == 8'd44 ? 12'd8 : {1'b0, field8(header, 1), 3'b000} + 12'd8;
  assign extension_fragment = extension_word[15:3];

  // Transport
  logic [11:0] transport_bytes;
  logic [2:0] transport_kind;

  always_comb begin
    transport_kind = L4_OTHER;
    if (protocol == 8'd6) transport_kind = L4_TCP;
    else if (protocol == 8'd17) transport_kind = L4_UDP;
    else if ((l3_kind == L3_IPV4 && protocol == 8'd1) || (l3_kind == L3_IPV6 && protocol == 8'd58))
      transport_kind = L4_ICMP;
  end

  always_comb
    case (transport_kind)
      L4_TCP: transport_bytes = 12'd20;
      L4_UDP: transport_bytes = 12'd8;
      default: transport_bytes = 12'd4;
    endcase

  // CHECKS
  // Every check that the walk may need is registered from the aligned header
  // in the cycle after it arrives, and the walk acts on them a cycle later.
  logic [11:0] l3_start_q;
  logic ethernet_short, tag0, tag1, tag2, go_ipv4, go_ipv6;
  logic ipv4_short, ipv4_version_bad, ipv4_ihl_bad, ipv4_header_short, ipv4_total_bad, ipv4_length_bad, ipv4_fragmented;
  logic ipv6_short, ipv6_version_bad, ipv6_length_bad;
  logic hop_low;
  logic extension_short, extension_offset, extension_more;
  logic transport_short, tcp_bad, udp_bad;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      l3_start_q <= '0;
      {ethernet_short, tag0, tag1, tag2, go_ipv4, go_ipv6} <= '0;
      {ipv4_short, ipv4_version_bad, ipv4_ihl_bad, ipv4_header_short, ipv4_total_bad, ipv4_length_bad} <= '0;
      ipv4_fragmented <= 1'b0;
      {ipv6_short, ipv6_version_bad, ipv6_length_bad, hop_low} <= '0;
      {extension_short, extension_offset, extension_more} <= '0;
      {transport_short, tcp_bad, udp_bad} <= '0;
    end else begin
      // Ethernet and tags
      l3_start_q <= l3_start;
      ethernet_short <= available < 12'd14;
      tag0 <= is_tag(type0);
      tag1 <= is_tag(type1);
      tag2 <= is_tag(type2);
      go_ipv4 <= available >= l3_start && !is_tag(type0) && type0 == 16'h0800 ||
                 available >= 12'd18 && is_tag(type0) && !is_tag(type1) && type1 == 16'h0800 ||
                 available >= 12'd22 && is_tag(type0) && is_tag(type1) && type2 == 16'h0800;
      go_ipv6 <= available >= l3_start && !is_tag(type0) && type0 == 16'h86dd ||
                 available >= 12'd18 && is_tag(type0) && !is_tag(type1) && type1 == 16'h86dd ||
                 available >= 12'd22 && is_tag(type0) && is_tag(type1) && type2 == 16'h86dd;

      // IPv4
      ipv4_short <= available < offset + 12'd20;
      ipv4_version_bad <= first_byte[7:4] != 4'd4;
      ipv4_ihl_bad <= first_byte[3:0] < 4'd5;
      ipv4_header_short <= available < offset + ipv4_header_bytes;
      ipv4_total_bad <= ipv4_total < 16'(ipv4_header_bytes);
      ipv4_length_bad <= ended && 17'(offset) + 17'(ipv4_total) > 17'(packet_length);
      ipv4_fragmented <= ipv4_more || ipv4_fragment != 13'd0;

      // IPv6
      ipv6_short <= available < offset + 12'd40;
      ipv6_version_bad <= first_byte[7:4] != 4'd6;
      ipv6_length_bad <= ended && 18'(offset) + 18'd40 + 18'(field16(header, 4)) > 18'(packet_length);
      hop_low <= field8(header, 7) < 8'd2;

      // IPv6 extension headers
      extension_short <= available < offset + 12'd2 || available < offset + extension_bytes;
      extension_offset <= extension_fragment != 13'd0;
      extension_more <= extension_flags[0];

      // Transport
      transport_short <= available < offset + transport_bytes;
      tcp_bad <= transport_offset[7:4] < 4'd5;
      udp_bad <= field16(header, 4) < 16'd8;
    end

  // WALK
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state <= IDLE;
      after_fetch <= IDLE;
      offset <= '0;
      align_offset <= '0;
      sum_units <= '0;
      sum_count <= '0;
      settle <= '0;
      ihl <= '0;
      next_header <= '0;
      done <= 1'b0;
      errors <= '0;
      vlan_tags <= '0;
      l3_kind <= '0;
      l4_kind <= '0;
      fragment <= 1'b0;
      ext_headers <= '0;
      l3_offset <= '0;
      l4_offset <= '0;
      protocol <= '0;
      ttl <= '0;
      tcp_flags <= '0;
      ethertype <= '0;
      destination_mac <= '0;
      source_mac <= '0;
      outer_tci <= '0;
      inner_tci <= '0;
      source_address <= '0;
      destination_address <= '0;
      source_port <= '0;
      destination_port <= '0;
      icmp_type <= '0;
      icmp_code <= '0;
      ip_length <= '0;
      traffic_class <= '0;
      flow_label <= '0;
      fragment_offset <= '0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE:
          if (start) begin
            errors <= '0;
            vlan_tags <= '0;
            l3_kind <= '0;
            l4_kind <= '0;
            fragment <= 1'b0;
            ext_headers <= '0;
            l3_offset <= '0;
            l4_offset <= '0;
            protocol <= '0;
            ttl <= '0;
            tcp_flags <= '0;
            ethertype <= '0;
            destination_mac <= '0;
            source_mac <= '0;
            outer_tci <= '0;
            inner_tci <= '0;
            source_address <= '0;
            destination_address <= '0;
            source_port <= '0;
            destination_port <= '0;
            icmp_type <= '0;
            icmp_code <= '0;
            ip_length <= '0;
            traffic_class <= '0;
            flow_label <= '0;
            fragment_offset <= '0;
            offset <= '0;
            align_offset <= '0;
            after_fetch <= ETHERNET;
            state <= FETCH;
          end

        // The aligned word of the new offset is registered in this cycle.
        FETCH: state <= DECODE;
        DECODE: state <= after_fetch;

        ETHERNET: begin
          state <= FINISH;
          if (ethernet_short) errors <= missing_flag;
          else begin
            destination_mac <= header[ALIGN_BITS-1 -: 48];
            source_mac <= header[ALIGN_BITS-49 -: 48];
            ethertype <= type0;
            if (tag0) begin
              if (available < 12'd18) errors <= missing_flag;
              else begin
                vlan_tags <= 2'd1;
                outer_tci <= field16(header, 14);
                ethertype <= type1;
                if (tag1) begin
                  if (available < 12'd22) errors <= missing_flag;
                  else begin
                    vlan_tags <= 2'd2;
                    inner_tci <= field16(header, 18);
                    ethertype <= type2;
                    if (tag2) errors <= 16'(1) << VLAN_DEPTH;
                  end
                end
              end
            end
          end
          // The IP header is fetched only when the tags above were all
          // present and ended on an IP type.
          align_offset <= OFFSET_BITS'(l3_start_q >> 1);
          offset <= l3_start_q;
          if (go_ipv4) begin
            after_fetch <= IPV4;
            state <= FETCH;
          end
          if (go_ipv6) begin
            after_fetch <= IPV6;
            state <= FETCH;
          end
        end

        IPV4: begin
          state <= FINISH;
          if (ipv4_short) errors <= errors | missing_flag;
          else if (ipv4_version_bad) errors <= errors | 16'(1) << IP_VERSION;
          else if (ipv4_ihl_bad) errors <= errors | 16'(1) << IP_HEADER;
          else if (ipv4_header_short) errors <= errors | missing_flag;
          else if (ipv4_total_bad) errors <= errors | 16'(1) << IP_HEADER;
          else begin
            l3_kind <= L3_IPV4;
            l3_offset <= offset[7:0];
            traffic_class <= field8(header, 1);
            ip_length <= ipv4_total;
            fragment_offset <= ipv4_fragment;
            ttl <= ttl_byte;
            protocol <= ipv4_protocol;
            source_address <= {header[ALIGN_BITS-97 -: 32], 96'b0};
            destination_address <= {header[ALIGN_BITS-129 -: 32], 96'b0};
            if (ttl_byte < 8'd2) errors[TTL] <= 1'b1;
            if (ipv4_length_bad) errors[IP_LENGTH] <= 1'b1;
            if (ipv4_fragmented) fragment <= 1'b1;
            ihl <= first_byte[3:0];
            sum_units <= {1'b0, first_byte[3:0], 1'b0};
            sum_count <= words_due({1'b0, first_byte[3:0], 1'b0});
            align_offset <= align_offset + OFFSET_BITS'(CHECKSUM_WORDS);
            state <= SUM;
          end
        end

        // The aligned header lags the offset by a cycle, so the first SUM
        // cycle sees the start of the IPv4 header.
        SUM: begin
          align_offset <= align_offset + OFFSET_BITS'(CHECKSUM_WORDS);
          sum_units <= sum_units - 6'(sum_count);
          sum_count <= words_due(sum_units - 6'(sum_count));
          if (sum_units <= 6'(CHECKSUM_WORDS)) begin
            settle <= 2'd1;
            state <= SETTLE;
          end
        end

        // The checksum's verdict stands two cycles after its last words.
        SETTLE: begin
          settle <= settle - 1'b1;
          if (settle == 2'd0) state <= CHECK;
        end

        CHECK: begin
          if (!sum_good) errors[IP_CHECKSUM] <= 1'b1;
          state <= FINISH;
          if (fragment_offset == 13'd0) begin
            if (protocol == 8'd6 || protocol == 8'd17 || protocol == 8'd1) begin
              offset <= offset + {6'b0, ihl, 2'b00};
              align_offset <= OFFSET_BITS'((offset + {6'b0, ihl, 2'b00}) >> 1);
              after_fetch <= TRANSPORT;
              state <= FETCH;
            end else begin
              l4_kind <= L4_OTHER;
              l4_offset <= offset[7:0] + {2'b0, ihl, 2'b00};
            end
          end
        end

        IPV6: begin
          state <= FINISH;
          if (ipv6_short) errors <= errors | missing_flag;
          else if (ipv6_version_bad) errors <= errors | 16'(1) << IP_VERSION;
          else begin
            l3_kind <= L3_IPV6;
            l3_offset <= offset[7:0];
            traffic_class <= header[ALIGN_BITS-5 -: 8];
            flow_label <= header[ALIGN_BITS-13 -: 20];
            ip_length <= field16(header, 4);
            protocol <= field8(header, 6);
            ttl <= field8(header, 7);
            source_address <= header[ALIGN_BITS-65 -: 128];
            if (hop_low) errors[TTL] <= 1'b1;
            if (ipv6_length_bad) errors[IP_LENGTH] <= 1'b1;
            align_offset <= OFFSET_BITS'((offset + 12'd24) >> 1);
            after_fetch <= DESTINATION;
            state <= FETCH;
          end
        end

        // The destination address lies past the first aligned word.
        DESTINATION: begin
          destination_address <= header[ALIGN_BITS-1 -: 128];
          offset <= offset + 12'd40;
          state <= NEXT;
        end

        // protocol holds the next header read last.
        NEXT: begin
          state <= FINISH;
          if (is_extension(protocol)) begin
            if (ext_headers == 2'd2) errors[EXT_DEPTH] <= 1'b1;
            else begin
              align_offset <= OFFSET_BITS'(offset >> 1);
              after_fetch <= EXTENSION;
              state <= FETCH;
            end
          end else if (protocol == 8'd6 || protocol == 8'd17 || protocol == 8'd58) begin
            align_offset <= OFFSET_BITS'(offset >> 1);
            after_fetch <= TRANSPORT;
            state <= FETCH;
          end else begin
            l4_kind <= L4_OTHER;
            l4_offset <= offset[7:0];
          end
        end

        EXTENSION: begin
          state <= FINISH;
          if (extension_short) errors <= errors | missing_flag;
          else begin
            ext_headers <= ext_headers + 1'b1;
            protocol <= field8(header, 0);
            offset <= offset + extension_bytes;
            state <= NEXT;
            if (protocol == 8'd44) begin
              fragment_offset <= extension_fragment;
              if (extension_offset || extension_more) fragment <= 1'b1;
              if (extension_offset) state <= FINISH;
            end
          end
        end

        TRANSPORT: begin
          state <= FINISH;
          if (transport_short) errors <= errors | missing_flag;
          else begin
            l4_kind <= transport_kind;
            l4_offset <= offset[7:0];
            case (transport_kind)
              L4_TCP: begin
                source_port <= field16(header, 0);
                destination_port <= field16(header, 2);
                tcp_flags <= field8(header, 13);
                if (tcp_bad) errors[L4_HEADER] <= 1'b1;
              end
              L4_UDP: begin
                source_port <= field16(header, 0);
                destination_port <= field16(header, 2);
                if (udp_bad) errors[L4_HEADER] <= 1'b1;
              end
              default: begin
                icmp_type <= field8(header, 0);
                icmp_code <= field8(header, 1);
              end
            endcase
          end
        end

        FINISH: begin
          done <= 1'b1;
          state <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end

  always_comb begin
    l3_start = 12'd14;
    if (is_tag(type0)) l3_start = is_tag(type1) ? 12'd22 : 12'd18;
  end
endmodule
