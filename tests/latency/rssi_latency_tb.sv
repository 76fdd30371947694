`timescale 1ns/1ps

`define LATENCY_LANE(L) \
  assign upd_valid[L] = dut.u_lane``L.upd_valid; \
  assign upd_pair[L] = dut.u_lane``L.upd_pair; \
  assign upd_power[L] = dut.u_lane``L.upd_power;

// the memory macro of bank B; the top's netlist holds it as one instance with an escaped name
`ifdef LATENCY_NETLIST
`define LATENCY_MEMORY(B) dut.\u_bank``B``.u_mem.u_mem
`else
`define LATENCY_MEMORY(B) dut.u_bank``B.u_mem.u_mem
`endif

// the space before each pin ends the escaped name
`define LATENCY_BANK(B) \
  assign mem_enable[B] = `LATENCY_MEMORY(B) .A_MEN; \
  assign mem_write[B] = `LATENCY_MEMORY(B) .A_WEN; \
  assign mem_address[B] = `LATENCY_MEMORY(B) .A_ADDR; \
  assign mem_data[B] = `LATENCY_MEMORY(B) .A_DIN;

module rssi_latency_tb;

  localparam int HORIZON = 64;

  logic             clk_core;
  logic             rst_core_n;
  logic             clk_csr;
  logic             rst_csr_n;
  logic [3:0][31:0] lane_iq;
  logic [3:0]       lane_valid;
  logic             lane_sync;
  logic             ctx_valid;
  logic             ctx_ready;
  logic [63:0]      ctx_data;
  logic             res_valid;
  logic             res_ready;
  logic [63:0]      res_data;
  logic             res_last;
  logic             csr_req;
  logic             csr_ack;
  logic             csr_write;
  logic [11:0]      csr_addr;
  logic [31:0]      csr_wdata;
  logic [31:0]      csr_rdata;
  logic [20:0]      scan_out;
  logic             finished;
  int               errors;

  rssi_mapper_host host (.*);

  rssi_mapper dut (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .lane0_iq    (lane_iq[0]),
    .lane1_iq    (lane_iq[1]),
    .lane2_iq    (lane_iq[2]),
    .lane3_iq    (lane_iq[3]),
    .lane0_valid (lane_valid[0]),
    .lane1_valid (lane_valid[1]),
    .lane2_valid (lane_valid[2]),
    .lane3_valid (lane_valid[3]),
    .lane_sync   (lane_sync),
    .ctx_valid   (ctx_valid),
    .ctx_ready   (ctx_ready),
    .ctx_data    (ctx_data),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_data    (res_data),
    .res_last    (res_last),
    .clk_csr     (clk_csr),
    .rst_csr_n   (rst_csr_n),
    .csr_req     (csr_req),
    .csr_ack     (csr_ack),
    .csr_write   (csr_write),
    .csr_addr    (csr_addr),
    .csr_wdata   (csr_wdata),
    .csr_rdata   (csr_rdata),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (21'd0),
    .scan_out    (scan_out)
  );

  // probes
  logic [3:0]       upd_valid;
  logic [3:0][5:0]  upd_pair;
  logic [3:0][43:0] upd_power;
  logic [7:0]       mem_enable;
  logic [7:0]       mem_write;
  logic [7:0][8:0]  mem_address;
  logic [7:0][63:0] mem_data;

  `LATENCY_LANE(0)
  `LATENCY_LANE(1)
  `LATENCY_LANE(2)
  `LATENCY_LANE(3)
  `LATENCY_BANK(0)
  `LATENCY_BANK(1)
  `LATENCY_BANK(2)
  `LATENCY_BANK(3)
  `LATENCY_BANK(4)
  `LATENCY_BANK(5)
  `LATENCY_BANK(6)
  `LATENCY_BANK(7)

  string mode;
  int    bound;
  longint edge_count;

  // the last update of each lane and pair: the edge that loaded it, its power, writes so far
  longint      update_edge [4][64];
  logic [43:0] update_power [4][64];
  int          update_writes [4][64];
  logic [63:0] shadow [8][512];
  int          seen [4][8];
  int          fastest [4][8];
  int          slowest [4][8];
  int          histogram [32];
  int          matched;
  int          failures;

  initial begin
    if (!$value$plusargs("latency=%s", mode)) mode = "single";
    if (!$value$plusargs("bound=%d", bound)) bound = 7;
    edge_count = 0;
    matched = 0;
    failures = 0;
    for (int lane = 0; lane < 4; lane++) begin
      for (int pair = 0; pair < 64; pair++) update_edge[lane][pair] = -1000;
      for (int bank = 0; bank < 8; bank++) begin
        seen[lane][bank] = 0;
        fastest[lane][bank] = 1000;
        slowest[lane][bank] = 0;
      end
    end
    for (int bank = 0; bank < 8; bank++)
      for (int address = 0; address < 512; address++) shadow[bank][address] = '0;
    for (int latency = 0; latency < 32; latency++) histogram[latency] = 0;
  end

  task automatic miss(input string message);
    failures++;
    if (failures <= 20) $display("latency check failed at edge %0d: %s", edge_count, message);
  endtask

  always @(posedge clk_core) begin
    edge_count = edge_count + 1;

    // a valid seen at this edge was loaded by the previous one
    for (int lane = 0; lane < 4; lane++) begin
      if (rst_core_n && upd_valid[lane]) begin
        update_edge[lane][upd_pair[lane]] = edge_count - 1;
        update_power[lane][upd_pair[lane]] = upd_power[lane];
        update_writes[lane][upd_pair[lane]] = 0;
      end
    end

    // a write whose increment equals an update's power is that update's read-modify-write
    for (int bank = 0; bank < 8; bank++) begin
      if (mem_enable[bank] && mem_write[bank]) begin
        logic [8:0]  address;
        logic [63:0] delta;
        int lane;
        int pair;
        address = mem_address[bank];
        lane = int'(address[8:7]);
        pair = 8 * int'(address[2:0]) + ((bank - 2 * lane) & 7);
        delta[31:0] = mem_data[bank][31:0] - shadow[bank][address][31:0];
        delta[63:32] = mem_data[bank][63:32] - shadow[bank][address][63:32];
        if (edge_count - update_edge[lane][pair] < HORIZON
            && delta == {10'd0, update_power[lane][pair][43:22], 10'd0, update_power[lane][pair][21:0]}
            && mem_data[bank] != '0) begin
          int latency;
          int order;
          int expected;
          latency = int'(edge_count - update_edge[lane][pair]);
          order = update_writes[lane][pair];
          update_writes[lane][pair]++;
          matched++;
          seen[lane][bank]++;
          if (latency < fastest[lane][bank]) fastest[lane][bank] = latency;
          if (latency > slowest[lane][bank]) slowest[lane][bank] = latency;
          histogram[latency < 31 ? latency : 31]++;
          if (mode == "single") begin
            if (latency > bound)
              miss($sformatf("lane %0d pair %0d to bank %0d written at latency %0d, bound %0d",
                             lane, pair, bank, latency, bound));
          end else begin
            expected = 6 + 4 * (order / 2) + (order % 2);
            if (latency != expected)
              miss($sformatf("lane %0d pair %0d to bank %0d: write %0d at latency %0d, expected %0d",
                             lane, pair, bank, order, latency, expected));
          end
        end
        shadow[bank][address] = mem_data[bank];
      end
    end
  end

  initial begin
    int combinations;
    wait (finished);
    combinations = 0;
    for (int lane = 0; lane < 4; lane++)
      for (int bank = 0; bank < 8; bank++)
        if (seen[lane][bank] > 0) combinations++;
    $display("latency mode %s: %0d updates written, %0d of 32 lane and bank pairs", mode, matched, combinations);
    for (int latency = 0; latency < 32; latency++)
      if (histogram[latency] > 0) $display("latency %0d: %0d writes", latency, histogram[latency]);
    for (int lane = 0; lane < 4; lane++)
      for (int bank = 0; bank < 8; bank++)
        if (seen[lane][bank] > 0)
          $display("lane %0d bank %0d: %0d writes, latency %0d to %0d", lane, bank, seen[lane][bank],
                   fastest[lane][bank], slowest[lane][bank]);
    if (combinations != 32) miss($sformatf("only %0d of 32 lane and bank pairs written", combinations));
    if (matched == 0) miss("no update was written");
    $display("bench checks of the run: %0d failed", errors);
    if (failures == 0) begin
      $display("LATENCY PASS");
    end else begin
      $display("LATENCY FAIL: %0d checks failed", failures);
    end
    $finish;
  end

endmodule
