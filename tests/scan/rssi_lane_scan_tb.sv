`timescale 1ns/1ps

module rssi_lane_scan_tb;

  logic       clk_core;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  // shift mode: the tester's 40 ns clock, the reset held inactive, data inputs at 0
  rssi_lane dut (
    .clk_core     (clk_core),
    .rst_n        (1'b1),
    .in_iq        (32'd0),
    .in_valid     (1'b0),
    .in_sync      (1'b0),
    .coef_step    (1'b0),
    .coef_data    (32'd0),
    .cfg_enable   (1'b0),
    .cfg_pace     (3'd0),
    .upd_valid    (),
    .upd_pair     (),
    .upd_power    (),
    .stat_ready   (),
    .stat_overrun (),
    .stat_sync    (),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  scan_shifter #(.CHAINS(4)) shifter (
    .clk      (clk_core),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  initial begin
    clk_core = 1'b0;
    forever #20 clk_core = ~clk_core;
  end

  initial begin
    #20ms;
    $fatal(1, "scan: watchdog");
  end

endmodule
