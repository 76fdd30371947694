`timescale 1ns/1ps

module rssi_mapper_extra_tb;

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

  rssi_mapper_extra_host host (.*);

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

  // an edge, not a level, because the simulator may start finished at 1 before the host clears it
  initial begin
    @(posedge finished);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d checks failed", errors);
    end
    $finish;
  end

endmodule
