`timescale 1ns/1ps

module rssi_mapper_scan_tb;

  logic        clock;
  logic [20:0] scan_in;
  logic [20:0] scan_out;

  // shift mode: both clocks at the tester's 40 ns, both resets held inactive, data inputs at 0
  rssi_mapper dut (
    .clk_core    (clock),
    .rst_core_n  (1'b1),
    .lane0_iq    (32'd0),
    .lane1_iq    (32'd0),
    .lane2_iq    (32'd0),
    .lane3_iq    (32'd0),
    .lane0_valid (1'b0),
    .lane1_valid (1'b0),
    .lane2_valid (1'b0),
    .lane3_valid (1'b0),
    .lane_sync   (1'b0),
    .ctx_valid   (1'b0),
    .ctx_ready   (),
    .ctx_data    (64'd0),
    .res_valid   (),
    .res_ready   (1'b0),
    .res_data    (),
    .res_last    (),
    .clk_csr     (clock),
    .rst_csr_n   (1'b1),
    .csr_req     (1'b0),
    .csr_ack     (),
    .csr_write   (1'b0),
    .csr_addr    (12'd0),
    .csr_wdata   (32'd0),
    .csr_rdata   (),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  scan_shifter #(.CHAINS(21)) shifter (
    .clk      (clock),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  initial begin
    clock = 1'b0;
    forever #20 clock = ~clock;
  end

  initial begin
    #50ms;
    $fatal(1, "scan: watchdog");
  end

endmodule
