// Ternary classifier over the flow key, one rule a cycle, with the rules in registers.
module pktparse_classifier #(
  parameter int RULES = 16
) (
  input  logic        clk,
  input  logic        rst_n,

  // rule registers
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] wdata,
  input  logic [7:0]  read_address,
  output logic [31:0] rdata,

  // classification
  input  logic        start,
  input  logic [1:0]  l3_kind,
  input  logic [7:0]  protocol,
  input  logic [31:0] source_address,
  input  logic [31:0] destination_address,
  input  logic [31:0] ports,
  output logic [4:0]  class_index,
  output logic        done
);
  localparam int RULE_BITS = $clog2(RULES);

  // RULES
  logic [31:0] source_value [RULES];
  logic [31:0] destination_value [RULES];
  logic [31:0] port_value [RULES];
  logic [9:0] control_value [RULES];
  logic [5:0] source_prefix [RULES];
  logic [5:0] destination_prefix [RULES];
  logic [31:0] port_mask [RULES];
  logic [9:0] control_mask [RULES];
  logic [RULES-1:0] enable;

  logic in_rules, read_rules;
  logic [RULE_BITS-1:0] rule, read_rule;

  assign in_rules = address[7] && {1'b0, address[6:3]} < 5'(RULES);
  assign rule = RULE_BITS'(address[6:3]);
  assign read_rules = read_address[7] && {1'b0, read_address[6:3]} < 5'(RULES);
  assign read_rule = RULE_BITS'(read_address[6:3]);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      for (int r = 0; r < RULES; r++) begin
        source_value[r] <= '0;
        destination_value[r] <= '0;
        port_value[r] <= '0;
        control_value[r] <= '0;
        source_prefix[r] <= '0;
        destination_prefix[r] <= '0;
        port_mask[r] <= '0;
        control_mask[r] <= '0;
      end
      enable <= '0;
    end else if (write && in_rules)
      case (address[2:0])
        3'd0: source_value[rule] <= wdata;
        3'd1: destination_value[rule] <= wdata;
        3'd2: port_value[rule] <= wdata;
        3'd3: begin
          control_value[rule] <= wdata[9:0];
          enable[rule] <= wdata[31];
        end
        3'd4: source_prefix[rule] <= wdata[5:0];
        3'd5: destination_prefix[rule] <= wdata[5:0];
        3'd6: port_mask[rule] <= wdata;
        default: control_mask[rule] <= wdata[9:0];
      endcase

  // RULE MULTIPLEXER
  // Register reads and the match share one multiplexer. The register port
  // takes no access while a packet is classified, so the two never meet.
  logic busy;
  logic [RULE_BITS-1:0] step;
  logic [RULE_BITS-1:0] selected;

  assign selected = busy ? step : read_rule;

  logic [31:0] rule_source, rule_destination, rule_ports, rule_port_mask;
  logic [9:0] rule_control, rule_control_mask;
  logic [5:0] rule_source_prefix, rule_destination_prefix;
  logic rule_enable;

  assign rule_source = source_value[selected];
  assign rule_destination = destination_value[selected];
  assign rule_ports = port_value[selected];
  assign rule_control = control_value[selected];
  assign rule_source_prefix = source_prefix[selected];
  assign rule_destination_prefix = destination_prefix[selected];
  assign rule_port_mask = port_mask[selected];
  assign rule_control_mask = control_mask[selected];
  assign rule_enable = enable[selected];

  always_comb begin
    rdata = '0;
    if (read_rules)
      case (read_address[2:0])
        3'd0: rdata = rule_source;
        3'd1: rdata = rule_destination;
        3'd2: rdata = rule_ports;
        3'd3: rdata = {rule_enable, 21'b0, rule_control};
        3'd4: rdata = {26'b0, rule_source_prefix};
        3'd5: rdata = {26'b0, rule_destination_prefix};
        3'd6: rdata = rule_port_mask;
        default: rdata = {22'b0, rule_control_mask};
      endcase
  end

  // MATCH
  function automatic logic [31:0] prefix_mask(input logic [5:0] length);
    return length >= 6'd32 ? 32'hffff_ffff : ~(32'hffff_ffff >> length);
  endfunction

  // The selected rule is registered, its four field comparisons a cycle
  // later, and the priority encoder takes them a cycle after that.
  logic [31:0] source_q, destination_q, ports_q, port_mask_q;
  logic [9:0] control_q, control_mask_q;
  logic [5:0] source_prefix_q, destination_prefix_q;
  logic enable_q, fetched;
  logic [RULE_BITS-1:0] fetched_rule;
  logic [3:0] field_match;
  logic rule_enabled;
  logic compared;
  logic [RULE_BITS-1:0] compared_rule;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      {source_q, destination_q, ports_q, port_mask_q} <= '0;
      {control_q, control_mask_q, source_prefix_q, destination_prefix_q} <= '0;
      enable_q <= 1'b0;
      fetched <= 1'b0;
      fetched_rule <= '0;
      field_match <= '0;
      rule_enabled <= 1'b0;
      compared <= 1'b0;
      compared_rule <= '0;
    end else begin
      source_q <= rule_source;
      destination_q <= rule_destination;
      ports_q <= rule_ports;
      port_mask_q <= rule_port_mask;
      control_q <= rule_control;
      control_mask_q <= rule_control_mask;
      source_prefix_q <= rule_source_prefix;
      destination_prefix_q <= rule_destination_prefix;
      enable_q <= rule_enable;
      fetched <= busy;
      fetched_rule <= step;

      field_match[0] <= ((source_address ^ source_q) & prefix_mask(source_prefix_q)) == 32'b0;
      field_match[1] <= ((destination_address ^ destination_q) & prefix_mask(destination_prefix_q)) == 32'b0;
      field_match[2] <= ((ports ^ ports_q) & port_mask_q) == 32'b0;
      field_match[3] <= (({l3_kind, protocol} ^ control_q) & control_mask_q) == 10'b0;
      rule_enabled <= enable_q;
      compared <= fetched;
      compared_rule <= fetched_rule;
    end

  // PRIORITY
  // Rules are visited from index 0, so the first hit is the lowest index. No
  // hit leaves the class after the last rule.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      busy <= 1'b0;
      step <= '0;
      class_index <= '0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (compared && rule_enabled && &field_match && class_index == 5'(RULES)) class_index <= 5'(compared_rule);
      if (compared && !fetched) done <= 1'b1;
      if (busy) begin
        step <= step + 1'b1;
        if (step == RULE_BITS'(RULES - 1)) busy <= 1'b0;
      end
      if (start) begin
        busy <= 1'b1;
        step <= '0;
        class_index <= 5'(RULES);
      end
    end
endmodule
