// Reference model of the pktparse parse result, hash, classifier and registers.
package pktparse_model;
  import pktparse_frames::*;

  localparam int WINDOW_BYTES = 128;
  localparam int RULES        = 16;
  localparam int CLASSES      = RULES + 1;
  localparam int KEY_WORDS    = 10;

  // ERROR FLAGS
  localparam int TRUNCATED   = 0;
  localparam int TOO_DEEP    = 1;
  localparam int VLAN_DEPTH  = 2;
  localparam int EXT_DEPTH   = 3;
  localparam int IP_VERSION  = 4;
  localparam int IP_HEADER   = 5;
  localparam int IP_CHECKSUM = 6;
  localparam int IP_LENGTH   = 7;
  localparam int TTL         = 8;
  localparam int L4_HEADER   = 9;
  localparam int FLAGS       = 10;

  // LAYER KINDS
  localparam logic [1:0] L3_NONE = 2'd0, L3_IPV4 = 2'd1, L3_IPV6 = 2'd2;
  localparam logic [2:0] L4_NONE = 3'd0, L4_TCP = 3'd1, L4_UDP = 3'd2, L4_ICMP = 3'd3, L4_OTHER = 3'd4;

  // KEY AND RULES
  // Register images as they read back, with the unlisted bits zero.
  class parser_settings;
    logic [31:0] key[KEY_WORDS];
    logic [31:0] rule[RULES][8];

    function new();
      foreach (key[w]) key[w] = '0;
      foreach (rule[r, f]) rule[r][f] = '0;
    endfunction

    function parser_settings copy();
      parser_settings other = new;
      other.key  = key;
      other.rule = rule;
      return other;
    endfunction
  endclass

  // Bits that the rule registers hold, by register within the rule
  function automatic logic [31:0] rule_bits(input int field);
    case (field)
      3:       return 32'h8000_03FF;
      4, 5:    return 32'h0000_003F;
      7:       return 32'h0000_03FF;
      default: return 32'hFFFF_FFFF;
    endcase
  endfunction

  // Address mask of a prefix length, which compares all 32 bits above 32
  function automatic logic [31:0] prefix_mask(input logic [31:0] length);
    if (length >= 32) return 32'hFFFF_FFFF;
    return ~(32'hFFFF_FFFF >> length);
  endfunction

  // PARSE RESULT
  class parse_result;
    logic [31:0]  hash;
    logic [15:0]  errors;
    logic [7:0]   klass;
    logic [1:0]   vlan_tags;
    logic [1:0]   l3_kind;
    logic [2:0]   l4_kind;
    logic         fragment;
    logic         long_packet;
    logic [1:0]   extensions;
    logic [7:0]   l3_offset, l4_offset, protocol, ttl, tcp_flags;
    logic [15:0]  ethertype;
    logic [47:0]  destination_mac, source_mac;
    logic [15:0]  outer_tci, inner_tci;
    logic [127:0] source_ip, destination_ip;
    logic [15:0]  source_port, destination_port;
    logic [7:0]   icmp_type, icmp_code;
    logic [15:0]  ip_length, packet_length;
    logic [7:0]   traffic_class;
    logic [19:0]  flow_label;
    logic [12:0]  fragment_offset;

    function new();
      hash = '0; errors = '0; klass = '0; vlan_tags = '0; l3_kind = '0; l4_kind = '0;
      fragment = 1'b0; long_packet = 1'b0; extensions = '0;
      l3_offset = '0; l4_offset = '0; protocol = '0; ttl = '0; tcp_flags = '0; ethertype = '0;
      destination_mac = '0; source_mac = '0; outer_tci = '0; inner_tci = '0;
      source_ip = '0; destination_ip = '0; source_port = '0; destination_port = '0;
      icmp_type = '0; icmp_code = '0; ip_length = '0; packet_length = '0;
      traffic_class = '0; flow_label = '0; fragment_offset = '0;
    endfunction

    function logic [127:0] word(input int n);
      logic [127:0] w = '0;
      case (n)
        0: begin
          w[127:96] = hash;
          w[95:80]  = errors;
          w[79:72]  = klass;
          w[71:70]  = vlan_tags;
          w[69:68]  = l3_kind;
          w[67:65]  = l4_kind;
          w[64]     = fragment;
          w[63]     = long_packet;
          w[62:61]  = extensions;
          w[55:48]  = l3_offset;
          w[47:40]  = l4_offset;
          w[39:32]  = protocol;
          w[31:24]  = ttl;
          w[23:16]  = tcp_flags;
          w[15:0]   = ethertype;
        end
        1: w = {destination_mac, source_mac, outer_tci, inner_tci};
        2: w = source_ip;
        3: w = destination_ip;
        4: begin
          w[127:112] = source_port;
          w[111:96]  = destination_port;
          w[95:88]   = icmp_type;
          w[87:80]   = icmp_code;
          w[79:64]   = ip_length;
          w[63:48]   = packet_length;
          w[47:40]   = traffic_class;
          w[39:20]   = flow_label;
          w[12:0]    = fragment_offset;
        end
        default: ;
      endcase
      return w;
    endfunction

    function string summary();
      return $sformatf("tags %0d l3 %0d l4 %0d ext %0d frag %0d long %0d errors %h class %0d ethertype %h protocol %0d",
                       vlan_tags, l3_kind, l4_kind, extensions, fragment, long_packet, errors, klass,
                       ethertype, protocol);
    endfunction
  endclass

  // PROTOCOL WALK
  // A header that needs a byte past the packet's end or the window is not
  // taken, and the walk stops with truncated or too_deep, so no field is
  // ever read from such a byte.
  class walker;
    octets_t     window;
    int          available;
    bit          long_packet;
    parse_result result;

    function logic [7:0] at(input int offset);
      return offset < available && offset < window.size() ? window[offset] : 8'h00;
    endfunction

    function logic [15:0] at16(input int offset);
      return {at(offset), at(offset + 1)};
    endfunction

    function logic [31:0] at32(input int offset);
      return {at16(offset), at16(offset + 2)};
    endfunction

    function bit need(input int stop);
      if (stop <= available) return 1'b1;
      result.errors[long_packet ? TOO_DEEP : TRUNCATED] = 1'b1;
      return 1'b0;
    endfunction

    function void walk();
      logic [15:0] kind;
      int          offset, tags;
      if (!need(14)) return;
      for (int b = 0; b < 6; b++) begin
        result.destination_mac[47-8*b-:8] = at(b);
        result.source_mac[47-8*b-:8]      = at(6 + b);
      end
      kind = at16(12);
      result.ethertype = kind;

      // VLAN tags
      offset = 14;
      tags   = 0;
      while (kind == 16'h8100 || kind == 16'h88A8) begin
        if (tags == 2) begin
          result.errors[VLAN_DEPTH] = 1'b1;
          return;
        end
        if (!need(offset + 4)) return;
        if (tags == 0) result.outer_tci = at16(offset);
        else result.inner_tci = at16(offset);
        kind = at16(offset + 2);
        result.ethertype = kind;
        tags++;
        result.vlan_tags = 2'(tags);
        offset += 4;
      end

      if (kind == 16'h0800) ipv4(offset);
      else if (kind == 16'h86DD) ipv6(offset);
    endfunction

    function void ipv4(input int l3);
      int          ihl, total;
      logic [15:0] fragment_field;
      if (!need(l3 + 20)) return;
      if (at(l3) >> 4 != 4) begin
        result.errors[IP_VERSION] = 1'b1;
        return;
      end
      ihl = int'(at(l3) & 8'h0F);
      if (ihl < 5) begin
        result.errors[IP_HEADER] = 1'b1;
        return;
      end
      if (!need(l3 + 4 * ihl)) return;
      total = int'(at16(l3 + 2));
      if (total < 4 * ihl) begin
        result.errors[IP_HEADER] = 1'b1;
        return;
      end

      // header taken
      result.l3_kind         = L3_IPV4;
      result.l3_offset       = 8'(l3);
      result.traffic_class   = at(l3 + 1);
      result.ip_length       = 16'(total);
      result.ttl             = at(l3 + 8);
      result.protocol        = at(l3 + 9);
      result.source_ip       = {at32(l3 + 12), 96'h0};
      result.destination_ip  = {at32(l3 + 16), 96'h0};
      fragment_field         = at16(l3 + 6);
      result.fragment_offset = fragment_field[12:0];
      if (ones_sum(window, l3, 4 * ihl) != 16'hFFFF) result.errors[IP_CHECKSUM] = 1'b1;
      if (!long_packet && l3 + total > available) result.errors[IP_LENGTH] = 1'b1;
      if (result.ttl <= 1) result.errors[TTL] = 1'b1;
      if (fragment_field[13] || fragment_field[12:0] != 0) result.fragment = 1'b1;
      if (fragment_field[12:0] != 0) return;

      case (result.protocol)
        8'd6:    transport(l3 + 4 * ihl, L4_TCP);
        8'd17:   transport(l3 + 4 * ihl, L4_UDP);
        8'd1:    transport(l3 + 4 * ihl, L4_ICMP);
        default: begin
          result.l4_kind   = L4_OTHER;
          result.l4_offset = 8'(l3 + 4 * ihl);
        end
      endcase
    endfunction

    function void ipv6(input int l3);
      logic [7:0]  next, header;
      logic [15:0] fragment_field;
      int          offset, size, count;
      if (!need(l3 + 40)) return;
      if (at(l3) >> 4 != 6) begin
        result.errors[IP_VERSION] = 1'b1;
        return;
      end

      // header taken
      result.l3_kind        = L3_IPV6;
      result.l3_offset      = 8'(l3);
      result.traffic_class  = {at(l3)[3:0], at(l3 + 1)[7:4]};
      result.flow_label     = {at(l3 + 1)[3:0], at16(l3 + 2)};
      result.ip_length      = at16(l3 + 4);
      next                  = at(l3 + 6);
      result.protocol       = next;
      result.ttl            = at(l3 + 7);
      for (int b = 0; b < 16; b++) begin
        result.source_ip[127-8*b-:8]      = at(l3 + 8 + b);
        result.destination_ip[127-8*b-:8] = at(l3 + 24 + b);
      end
      if (!long_packet && l3 + 40 + int'(result.ip_length) > available) result.errors[IP_LENGTH] = 1'b1;
      if (result.ttl <= 1) result.errors[TTL] = 1'b1;

      // extension headers
      offset = l3 + 40;
      count  = 0;
      while (next == 8'd0 || next == 8'd43 || next == 8'd44 || next == 8'd60) begin
        if (count == 2) begin
          result.errors[EXT_DEPTH] = 1'b1;
          return;
        end
        if (!need(offset + 2)) return;
        size = next == 8'd44 ? 8 : 8 * (int'(at(offset + 1)) + 1);
        if (!need(offset + size)) return;
        header = next;
        next   = at(offset);
        result.protocol = next;
        count++;
        result.extensions = 2'(count);
        if (header == 8'd44) begin
          fragment_field = at16(offset + 2);
          result.fragment_offset = fragment_field[15:3];
          if (fragment_field[15:3] != 0 || fragment_field[0]) result.fragment = 1'b1;
          if (fragment_field[15:3] != 0) return;
        end
        offset += size;
      end

      case (next)
        8'd6:    transport(offset, L4_TCP);
        8'd17:   transport(offset, L4_UDP);
        8'd58:   transport(offset, L4_ICMP);
        default: begin
          result.l4_kind   = L4_OTHER;
          result.l4_offset = 8'(offset);
        end
      endcase
    endfunction

    function void transport(input int l4, input logic [2:0] kind);
      int size = kind == L4_TCP ? 20 : kind == L4_UDP ? 8 : 4;
      if (!need(l4 + size)) return;
      result.l4_kind   = kind;
      result.l4_offset = 8'(l4);
      case (kind)
        L4_TCP: begin
          result.source_port      = at16(l4);
          result.destination_port = at16(l4 + 2);
          result.tcp_flags        = at(l4 + 13);
          if (at(l4 + 12) >> 4 < 5) result.errors[L4_HEADER] = 1'b1;
        end
        L4_UDP: begin
          result.source_port      = at16(l4);
          result.destination_port = at16(l4 + 2);
          if (at16(l4 + 4) < 8) result.errors[L4_HEADER] = 1'b1;
        end
        default: begin
          result.icmp_type = at(l4);
          result.icmp_code = at(l4 + 1);
        end
      endcase
    endfunction
  endclass

  // FLOW HASH
  function automatic logic [31:0] toeplitz(input logic [31:0] key[KEY_WORDS], input octets_t data);
    logic [319:0] bits;
    logic [31:0]  hash = '0;
    foreach (key[w]) bits[319-32*w-:32] = key[w];
    foreach (data[n])
      for (int b = 0; b < 8; b++)
        if (data[n][7-b] && 8 * n + b + 31 < 320) hash ^= bits[319-(8*n+b)-:32];
    return hash;
  endfunction

  function automatic octets_t hash_input(input parse_result r);
    octets_t data;
    if (r.l3_kind == L3_IPV4) begin
      put32(data, r.source_ip[127:96]);
      put32(data, r.destination_ip[127:96]);
    end else if (r.l3_kind == L3_IPV6) begin
      for (int b = 15; b >= 0; b--) data.push_back(r.source_ip[8*b+:8]);
      for (int b = 15; b >= 0; b--) data.push_back(r.destination_ip[8*b+:8]);
    end else return data;
    if (r.l4_kind == L4_TCP || r.l4_kind == L4_UDP) begin
      put16(data, r.source_port);
      put16(data, r.destination_port);
    end
    return data;
  endfunction

  // CLASSIFIER
  // The key in the layout of the rule registers: source address, destination
  // address, ports, and layer 3 kind with protocol
  typedef logic [31:0] key_t[4];

  function automatic key_t classifier_key(input parse_result r);
    key_t key;
    key[0] = r.source_ip[127:96];
    key[1] = r.destination_ip[127:96];
    key[2] = {r.l4_kind == L4_ICMP ? {r.icmp_type, r.icmp_code} : r.source_port, r.destination_port};
    key[3] = {22'h0, r.l3_kind, r.protocol};
    return key;
  endfunction

  function automatic logic [7:0] classify(input parse_result r, input parser_settings settings);
    key_t key = classifier_key(r);
    for (int rule = 0; rule < RULES; rule++) begin
      logic [31:0] mask[4];
      bit          hit = settings.rule[rule][3][31];
      mask[0] = prefix_mask(settings.rule[rule][4]);
      mask[1] = prefix_mask(settings.rule[rule][5]);
      mask[2] = settings.rule[rule][6];
      mask[3] = settings.rule[rule][7];
      for (int f = 0; f < 4; f++)
        if (((key[f] ^ settings.rule[rule][f]) & mask[f]) != 0) hit = 1'b0;
      if (hit) return 8'(rule);
    end
    return 8'(RULES);
  endfunction

  // WHOLE PACKET
  // window holds the packet's first bytes, length its byte count, and
  // long_packet says that its end was not within the window.
  function automatic parse_result parse(input octets_t window, input int length, input bit long_packet,
                                        input parser_settings settings);
    walker w = new;
    w.window      = window;
    w.available   = long_packet ? WINDOW_BYTES : length;
    w.long_packet = long_packet;
    w.result      = new;
    w.result.long_packet   = long_packet;
    w.result.packet_length = long_packet ? 16'h0 : 16'(length);
    w.walk();
    w.result.hash  = toeplitz(settings.key, hash_input(w.result));
    w.result.klass = classify(w.result, settings);
    return w.result;
  endfunction
endpackage
