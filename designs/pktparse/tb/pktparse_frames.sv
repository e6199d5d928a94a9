// Frame builders for the pktparse testbench.
package pktparse_frames;
  typedef byte unsigned octets_t[$];

  typedef struct packed {
    logic [127:0] data;
    logic         start;
    logic         last;
    logic [4:0]   bytes;
  } stream_word_t;
  typedef stream_word_t stream_words_t[$];

  // FIELD HELPERS
  function automatic void put16(ref octets_t frame, input logic [15:0] value);
    frame.push_back(value[15:8]);
    frame.push_back(value[7:0]);
  endfunction

  function automatic void put32(ref octets_t frame, input logic [31:0] value);
    for (int b = 3; b >= 0; b--) frame.push_back(value[8*b+:8]);
  endfunction

  function automatic void put_random(ref octets_t frame, input int count);
    for (int n = 0; n < count; n++) frame.push_back(8'($urandom));
  endfunction

  function automatic void append(ref octets_t frame, input octets_t tail);
    foreach (tail[n]) frame.push_back(tail[n]);
  endfunction

  // Ones' complement sum over a byte range, taken as big-endian 16-bit words
  function automatic logic [15:0] ones_sum(input octets_t frame, input int first, input int count);
    logic [31:0] sum = 0;
    for (int n = 0; n < count; n += 2) begin
      logic [7:0] high = first + n < frame.size() ? frame[first+n] : 8'h00;
      logic [7:0] low  = n + 1 < count && first + n + 1 < frame.size() ? frame[first+n+1] : 8'h00;
      sum += {high, low};
      sum = {16'h0, sum[15:0]} + {16'h0, sum[31:16]};
    end
    return sum[15:0];
  endfunction

  // ETHERNET
  function automatic void ethernet(ref octets_t frame, input logic [47:0] destination,
                                   input logic [47:0] source);
    for (int b = 5; b >= 0; b--) frame.push_back(destination[8*b+:8]);
    for (int b = 5; b >= 0; b--) frame.push_back(source[8*b+:8]);
  endfunction

  function automatic void vlan(ref octets_t frame, input logic [15:0] tpid, input logic [15:0] tci);
    put16(frame, tpid);
    put16(frame, tci);
  endfunction

  // IPV4
  // The header goes in with its checksum. Options are no-operation bytes
  // closed by an end-of-list byte.
  function automatic int ipv4(ref octets_t frame, input int ihl, input int total_length,
                              input logic [7:0] ttl, input logic [7:0] protocol,
                              input logic [31:0] source, input logic [31:0] destination,
                              input logic [15:0] flags_offset = 16'h4000,
                              input logic [3:0] version = 4'd4, input logic [7:0] tos = 8'h00);
    int start = frame.size();
    frame.push_back({version, 4'(ihl)});
    frame.push_back(tos);
    put16(frame, 16'(total_length));
    put16(frame, 16'($urandom));
    put16(frame, flags_offset);
    frame.push_back(ttl);
    frame.push_back(protocol);
    put16(frame, 16'h0000);
    put32(frame, source);
    put32(frame, destination);
    for (int n = 20; n < 4 * ihl; n++) frame.push_back(n == 4 * ihl - 1 ? 8'h00 : 8'h01);
    set_ipv4_checksum(frame, start, ihl);
    return start;
  endfunction

  function automatic void set_ipv4_checksum(ref octets_t frame, input int start, input int ihl);
    logic [15:0] sum;
    frame[start+10] = 8'h00;
    frame[start+11] = 8'h00;
    sum = ~ones_sum(frame, start, 4 * (ihl < 5 ? 5 : ihl));
    frame[start+10] = sum[15:8];
    frame[start+11] = sum[7:0];
  endfunction

  // IPV6
  function automatic int ipv6(ref octets_t frame, input int payload_length, input logic [7:0] next_header,
                              input logic [7:0] hop_limit, input logic [127:0] source,
                              input logic [127:0] destination, input logic [3:0] version = 4'd6);
    int start = frame.size();
    logic [19:0] flow = 20'($urandom);
    frame.push_back({version, 4'($urandom)});
    frame.push_back({4'($urandom), flow[19:16]});
    put16(frame, flow[15:0]);
    put16(frame, 16'(payload_length));
    frame.push_back(next_header);
    frame.push_back(hop_limit);
    for (int b = 15; b >= 0; b--) frame.push_back(source[8*b+:8]);
    for (int b = 15; b >= 0; b--) frame.push_back(destination[8*b+:8]);
    return start;
  endfunction

  // An extension header of 8 * (units + 1) bytes. The fragment header has
  // no length field and is always 8 bytes, so its second byte is reserved.
  function automatic void ipv6_extension(ref octets_t frame, input logic [7:0] kind,
                                         input logic [7:0] next_header, input int units,
                                         input logic [15:0] fragment = 16'h0000);
    frame.push_back(next_header);
    if (kind == 8'd44) begin
      frame.push_back(8'h00);
      put16(frame, fragment);
      put32(frame, $urandom);
    end else begin
      frame.push_back(8'(units));
      for (int n = 2; n < 8 * (units + 1); n++) frame.push_back(n == 2 ? 8'h01 : 8'h00);
    end
  endfunction

  // TRANSPORT
  function automatic void tcp(ref octets_t frame, input logic [15:0] source, input logic [15:0] destination,
                              input int data_offset = 5, input logic [7:0] flags = 8'h18);
    put16(frame, source);
    put16(frame, destination);
    put32(frame, $urandom);
    put32(frame, $urandom);
    frame.push_back({4'(data_offset), 4'h0});
    frame.push_back(flags);
    put16(frame, 16'($urandom));
    put16(frame, 16'($urandom));
    put16(frame, 16'h0000);
    for (int n = 20; n < 4 * data_offset; n++) frame.push_back(8'h01);
  endfunction

  function automatic void udp(ref octets_t frame, input logic [15:0] source, input logic [15:0] destination,
                              input int length);
    put16(frame, source);
    put16(frame, destination);
    put16(frame, 16'(length));
    put16(frame, 16'($urandom));
  endfunction

  function automatic void icmp(ref octets_t frame, input logic [7:0] kind, input logic [7:0] code);
    frame.push_back(kind);
    frame.push_back(code);
    put16(frame, 16'($urandom));
    put32(frame, $urandom);
  endfunction

  // RANDOM FRAMES
  // Addresses and ports come mostly from small pools so that flows repeat
  // and the classifier's rules find packets to match. Each knob is a
  // percentage of frames.
  class frame_mix;
    int error_percent    = 20;
    int long_percent     = 15;
    int truncate_percent = 10;
    int deep_percent     = 10;
    int padding_percent  = 10;
    int alias_percent    = 10;
    int stray_percent    = 2;

    logic [31:0]  ipv4_pool[4];
    logic [127:0] ipv6_pool[4];
    logic [15:0]  port_pool[4];

    function new();
      foreach (ipv4_pool[n]) ipv4_pool[n] = $urandom;
      foreach (ipv6_pool[n]) ipv6_pool[n] = {$urandom, $urandom, $urandom, $urandom};
      foreach (port_pool[n]) port_pool[n] = 16'($urandom);
    endfunction

    function bit chance(input int percent);
      return $urandom_range(0, 99) < percent;
    endfunction

    function logic [31:0] ipv4_address();
      return chance(75) ? ipv4_pool[$urandom_range(0, 3)] : $urandom;
    endfunction

    function logic [127:0] ipv6_address();
      logic [127:0] address = ipv6_pool[$urandom_range(0, 3)];
      if (chance(25)) address = {$urandom, $urandom, $urandom, $urandom};
      else if (chance(30)) address[95:0] = {$urandom, $urandom, $urandom};
      return address;
    endfunction

    function logic [15:0] port();
      return chance(70) ? port_pool[$urandom_range(0, 3)] : 16'($urandom);
    endfunction

    function logic [7:0] ttl();
      return chance(error_percent / 4) ? 8'($urandom_range(0, 1)) : 8'($urandom_range(2, 255));
    endfunction

    // Layer 4 header and payload. kind is the protocol number as the IP
    // header names it.
    function void transport(ref octets_t frame, input logic [7:0] kind);
      int start = frame.size();
      case (kind)
        8'd6:  tcp(frame, port(), port(), chance(error_percent / 4) ? $urandom_range(0, 4) : $urandom_range(5, 8),
                   8'($urandom));
        8'd17: udp(frame, port(), port(), 8);
        8'd1, 8'd58: icmp(frame, 8'($urandom_range(0, 3) == 0 ? $urandom : $urandom_range(0, 11)),
                          8'($urandom_range(0, 3)));
        default: put_random(frame, 8);
      endcase
      if (kind == 8'd6 && frame.size() - start < 20) put_random(frame, 20 - (frame.size() - start));
      put_random(frame, chance(long_percent) ? $urandom_range(60, 320) : $urandom_range(0, 40));
      if (kind == 8'd17) begin
        int length = chance(error_percent / 4) ? $urandom_range(0, 7) : frame.size() - start;
        frame[start+4] = 8'(length >> 8);
        frame[start+5] = 8'(length);
      end
    endfunction

    function logic [7:0] ipv4_protocol();
      case ($urandom_range(0, 19))
        0, 1, 2, 3, 4, 5, 6: return 8'd6;
        7, 8, 9, 10, 11:     return 8'd17;
        12, 13, 14:          return 8'd1;
        15:                  return 8'd58;
        default:             return 8'($urandom);
      endcase
    endfunction

    function logic [7:0] ipv6_protocol();
      case ($urandom_range(0, 19))
        0, 1, 2, 3, 4, 5, 6: return 8'd6;
        7, 8, 9, 10, 11:     return 8'd17;
        12, 13, 14:          return 8'd58;
        15:                  return 8'd1;
        16:                  return 8'd59;
        default:             return 8'($urandom);
      endcase
    endfunction

    function void ipv4_packet(ref octets_t frame);
      int          ihl = chance(70) ? 5 : chance(deep_percent) ? 15 : $urandom_range(6, 15);
      logic [7:0]  protocol = ipv4_protocol();
      logic [15:0] fragment = 16'h4000;
      int          l3, total, fault;
      case ($urandom_range(0, 19))
        0:       fragment = 16'h2000;
        1:       fragment = 16'(13'($urandom_range(1, 8191)));
        2:       fragment = 16'h2000 | 16'(13'($urandom_range(1, 8191)));
        default: ;
      endcase
      l3 = ipv4(frame, ihl, 0, ttl(), protocol, ipv4_address(), ipv4_address(), fragment, 4'd4, 8'($urandom));
      transport(frame, protocol);
      total = frame.size() - l3;

      // Faults are placed after the lengths are known.
      fault = chance(error_percent) ? $urandom_range(1, 5) : 0;
      case (fault)
        1: total += $urandom_range(1, 60);
        2: total = $urandom_range(0, 4 * ihl - 1);
        default: ;
      endcase
      frame[l3+2] = 8'(total >> 8);
      frame[l3+3] = 8'(total);
      set_ipv4_checksum(frame, l3, ihl);
      case (fault)
        3: begin
          int position = l3 + 10 + $urandom_range(0, 1);
          frame[position] = frame[position] ^ 8'(1 << $urandom_range(0, 7));
        end
        4: begin
          int version = $urandom_range(0, 14);
          frame[l3] = {4'(version >= 4 ? version + 1 : version), frame[l3][3:0]};
        end
        5: begin
          frame[l3] = {4'd4, 4'($urandom_range(0, 4))};
          set_ipv4_checksum(frame, l3, 5);
        end
        default: ;
      endcase
    endfunction

    function void ipv6_packet(ref octets_t frame);
      int         count, l3, payload;
      logic [7:0] chain[4];
      logic [7:0] kinds[4] = '{8'd0, 8'd43, 8'd44, 8'd60};
      count = chance(50) ? 0 : chance(60) ? 1 : chance(80) ? 2 : 3;
      for (int n = 0; n < count; n++) chain[n] = kinds[$urandom_range(0, 3)];
      chain[count] = ipv6_protocol();
      l3 = ipv6(frame, 0, chain[0], ttl(), ipv6_address(), ipv6_address(),
                chance(error_percent / 4) ? 4'($urandom_range(0, 15)) : 4'd6);
      for (int n = 0; n < count; n++) begin
        logic [15:0] fragment = chance(70) ? 16'(1'($urandom)) : 16'($urandom);
        int          units = chance(deep_percent) ? $urandom_range(4, 15) : $urandom_range(0, 2);
        ipv6_extension(frame, chain[n], chain[n+1], units, fragment);
      end
      transport(frame, chain[count]);
      payload = frame.size() - l3 - 40;
      if (chance(error_percent / 4)) payload += $urandom_range(1, 60);
      frame[l3+4] = 8'(payload >> 8);
      frame[l3+5] = 8'(payload);
    endfunction

    function octets_t frame();
      octets_t     f;
      int          tags;
      logic [15:0] tpid[2] = '{16'h8100, 16'h88A8};
      ethernet(f, {$urandom, 16'($urandom)}, {$urandom, 16'($urandom)});
      tags = chance(50) ? 0 : chance(55) ? 1 : chance(90) ? 2 : 3;
      for (int t = 0; t < tags; t++) vlan(f, tpid[$urandom_range(0, 1)], 16'($urandom));
      case ($urandom_range(0, 19))
        0:       begin put16(f, 16'h0806); put_random(f, $urandom_range(28, 60)); end
        1:       begin put16(f, 16'($urandom_range(0, 16'h05FF))); put_random(f, $urandom_range(0, 60)); end
        2:       begin put16(f, 16'($urandom)); put_random(f, $urandom_range(0, 60)); end
        3, 4, 5, 6, 7, 8, 9, 10, 11: begin put16(f, 16'h0800); ipv4_packet(f); end
        default: begin put16(f, 16'h86DD); ipv6_packet(f); end
      endcase
      if (chance(padding_percent)) put_random(f, $urandom_range(1, 20));
      if (chance(truncate_percent)) begin
        int keep = chance(50) ? $urandom_range(1, 80) : $urandom_range(1, f.size());
        while (f.size() > keep) void'(f.pop_back());
      end
      return f;
    endfunction

    // DIRECTED FRAMES
    function octets_t base_frame(input int tags);
      octets_t f;
      ethernet(f, 48'h02_00_00_00_00_01, 48'h02_00_00_00_00_02);
      for (int t = 0; t < tags; t++) vlan(f, t == 0 ? 16'h88A8 : 16'h8100, 16'(16'h0100 + t));
      return f;
    endfunction

    // IPv4 of the given header length and protocol with an 8-byte payload.
    // The lengths and checksum are right unless changed afterwards.
    function octets_t ipv4_frame(input int tags, input int ihl, input logic [7:0] protocol,
                                 input logic [15:0] fragment = 16'h4000, input logic [7:0] ttl = 8'd64);
      octets_t f = base_frame(tags);
      int      l3;
      put16(f, 16'h0800);
      l3 = ipv4(f, ihl, 0, ttl, protocol, 32'hC0A8_0001, 32'h0A00_0002, fragment);
      case (protocol)
        8'd6:    tcp(f, 16'd1234, 16'd80);
        8'd17:   udp(f, 16'd53, 16'd5353, 16);
        8'd1:    icmp(f, 8'd8, 8'd0);
        default: put_random(f, 8);
      endcase
      put_random(f, 8);
      f[l3+2] = 8'((f.size() - l3) >> 8);
      f[l3+3] = 8'(f.size() - l3);
      set_ipv4_checksum(f, l3, ihl);
      return f;
    endfunction

    // IPv6 with a chain of extension headers of the given units each
    function octets_t ipv6_frame(input int tags, input logic [7:0] chain[$], input int units,
                                 input logic [15:0] fragment = 16'h0000, input logic [7:0] hops = 8'd64);
      octets_t f = base_frame(tags);
      int      l3;
      put16(f, 16'h86DD);
      l3 = ipv6(f, 0, chain[0], hops, {32'h2001_0DB8, 96'h1}, {32'h2001_0DB8, 96'h2});
      for (int n = 0; n + 1 < chain.size(); n++) ipv6_extension(f, chain[n], chain[n+1], units, fragment);
      case (chain[chain.size()-1])
        8'd6:    tcp(f, 16'd443, 16'd50000);
        8'd17:   udp(f, 16'd4789, 16'd4789, 16);
        8'd58:   icmp(f, 8'd128, 8'd0);
        default: put_random(f, 8);
      endcase
      put_random(f, 8);
      f[l3+4] = 8'((f.size() - l3 - 40) >> 8);
      f[l3+5] = 8'(f.size() - l3 - 40);
      return f;
    endfunction

    function octets_t exact_length(input octets_t frame, input int length);
      while (frame.size() > length) void'(frame.pop_back());
      while (frame.size() < length) frame.push_back(8'($urandom));
      return frame;
    endfunction

    // STREAM WORDS
    // Bytes past the count in the last word are random, and so is in_bytes
    // on every other word. A full last word sometimes carries a count of 0
    // or above 16, which means 16.
    function stream_words_t words(input octets_t frame);
      stream_words_t words;
      int          count = (frame.size() + 15) / 16;
      for (int w = 0; w < count; w++) begin
        stream_word_t x;
        int    left = frame.size() - 16 * w;
        for (int b = 0; b < 16; b++) x.data[127-8*b-:8] = 16 * w + b < frame.size() ? frame[16*w+b] : 8'($urandom);
        x.start = w == 0 || $urandom_range(0, 99) < stray_percent;
        x.last  = w == count - 1;
        x.bytes = 5'($urandom);
        if (x.last) begin
          x.bytes = 5'(left);
          if (left == 16 && $urandom_range(0, 99) < alias_percent)
            x.bytes = $urandom_range(0, 1) ? 5'd0 : 5'($urandom_range(17, 31));
        end
        words.push_back(x);
      end
      return words;
    endfunction
  endclass
endpackage
