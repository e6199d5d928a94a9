// Configuration and status registers on the core clock, with those of the express class.
module pktbuf_regs #(
  parameter int PORTS     = 4,
  parameter int BANKS     = 8,
  parameter int PAGE_BITS  = 5,
  parameter int COUNT_BITS = 32
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        cfg_valid,
  input  logic                        cfg_write,
  input  logic [7:0]                  cfg_addr,
  input  logic [31:0]                 cfg_wdata,
  output logic [31:0]                 cfg_rdata,

  output logic [PORTS-1:0]            ingress_enable,
  output logic [PORTS-1:0]            egress_enable,
  output logic [PORTS-1:0][1:0][7:0]  quantum,
  output logic [PORTS-1:0]            express_enable,

  input  logic                        link_up,
  input  logic [PAGE_BITS:0]          free_pages,
  input  logic [PORTS-1:0][8:0]       queued,
  input  logic [PORTS-1:0][8:0]       express_queued,
  input  logic [PORTS-1:0][5:0][COUNT_BITS-1:0] ingress_counters,
  input  logic [PORTS-1:0][1:0][COUNT_BITS-1:0] egress_counters,
  output logic [PORTS-1:0][5:0]       ingress_counter_clear,
  output logic [PORTS-1:0][1:0]       egress_counter_clear,
  input  logic [COUNT_BITS-1:0]       express_counter,
  output logic                        express_counter_clear
);
  localparam logic [7:0] QUANTUM_RESET = 8'd64;

  logic write, read;

  assign write = cfg_valid && cfg_write;
  assign read  = cfg_valid && !cfg_write;

  // WRITES
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      ingress_enable <= '1;
      egress_enable  <= '1;
      quantum        <= {PORTS * 2{QUANTUM_RESET}};
      express_enable <= '0;
    end else if (write) begin
      if (cfg_addr == 8'h01) begin
        ingress_enable <= cfg_wdata[PORTS-1:0];
        egress_enable  <= cfg_wdata[8+PORTS-1:8];
      end
      if (cfg_addr == 8'h04) express_enable <= cfg_wdata[PORTS-1:0];
      for (int e = 0; e < PORTS; e++)
        for (int c = 0; c < 2; c++)
          if (cfg_addr == 8'('h10 + e * 4 + c)) quantum[e][c] <= cfg_wdata[7:0];
    end

  // Counter clears are registered, because the counters' carry chains leave
  // no time for the decode of a late configuration address.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      ingress_counter_clear <= '0;
      egress_counter_clear  <= '0;
      express_counter_clear <= '0;
    end else begin
      for (int i = 0; i < PORTS; i++) begin
        for (int k = 0; k < 6; k++)
          ingress_counter_clear[i][k] <= write && cfg_addr == 8'('h40 + i * 8 + k);
        for (int k = 0; k < 2; k++)
          egress_counter_clear[i][k] <= write && cfg_addr == 8'('h60 + i * 2 + k);
      end
      express_counter_clear <= write && cfg_addr == 8'h70;
    end

  // READS
  // Addresses hold a port index in their middle bits. Reads decode the
  // group from the upper bits and pick the port and counter by index.
  logic [31:0] value;
  logic [1:0]  port;
  logic [2:0]  item;

  always_comb begin
    port  = cfg_addr[4:3];
    item  = cfg_addr[2:0];
    value = '0;
    unique casez (cfg_addr)
      8'h00: value = {8'h50, 8'h42, 8'(PORTS), 8'(BANKS)};
      8'h01: value = 32'(egress_enable) << 8 | 32'(ingress_enable);
      8'h02: value = {15'd0, link_up, 16'(free_pages)};
      8'h04: value = 32'(express_enable);
      8'b0001_??0?:
        if (32'(cfg_addr[3:2]) < PORTS) value = 32'(quantum[cfg_addr[3:2]][cfg_addr[0]]);
      8'b0010_0???:
        if (32'(cfg_addr[2:0]) < PORTS) value = 32'(queued[cfg_addr[2:0]]);
      8'b0010_1???:
        if (32'(cfg_addr[2:0]) < PORTS) value = 32'(express_queued[cfg_addr[2:0]]);
      8'b010?_????:
        if (32'(port) < PORTS && item < 3'd6) value = 32'(ingress_counters[port][item]);
      8'b0110_0???:
        if (32'(cfg_addr[2:1]) < PORTS) value = 32'(egress_counters[cfg_addr[2:1]][cfg_addr[0]]);
      8'h70: value = 32'(express_counter);
      default: value = '0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) cfg_rdata <= '0;
    else if (read) cfg_rdata <= value;
endmodule
