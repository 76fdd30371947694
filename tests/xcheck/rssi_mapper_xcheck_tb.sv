`timescale 1ns/1ps

`define XCHECK_LANE(L) \
  assign lane_controls[L] = {dut.u_lane``L.upd_valid, dut.u_lane``L.stat_ready, \
                             dut.u_lane``L.stat_overrun, dut.u_lane``L.stat_sync};

module rssi_mapper_xcheck_tb;

  localparam int CORE_CYCLES = 3000;

  logic        clk_core;
  logic        rst_core_n;
  logic        clk_csr;
  logic        rst_csr_n;
  logic        ctx_ready;
  logic        res_valid;
  logic [63:0] res_data;
  logic        res_last;
  logic        csr_ack;
  logic [31:0] csr_rdata;
  logic [20:0] scan_out;

  // resets and clocks only; every data input and control input stays at 0
  rssi_mapper dut (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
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
    .ctx_ready   (ctx_ready),
    .ctx_data    (64'd0),
    .res_valid   (res_valid),
    .res_ready   (1'b0),
    .res_data    (res_data),
    .res_last    (res_last),
    .clk_csr     (clk_csr),
    .rst_csr_n   (rst_csr_n),
    .csr_req     (1'b0),
    .csr_ack     (csr_ack),
    .csr_write   (1'b0),
    .csr_addr    (12'd0),
    .csr_wdata   (32'd0),
    .csr_rdata   (csr_rdata),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (21'd0),
    .scan_out    (scan_out)
  );

  // the lanes' control outputs, seen at their ports
  logic [3:0][4:0] lane_controls;
  `XCHECK_LANE(0)
  `XCHECK_LANE(1)
  `XCHECK_LANE(2)
  `XCHECK_LANE(3)

  initial begin
    clk_core = 1'b0;
    forever #4.255 clk_core = ~clk_core;
  end

  initial begin
    clk_csr = 1'b0;
    #3.1;
    forever #25 clk_csr = ~clk_csr;
  end

  bit core_watched;
  bit csr_watched;
  int core_samples;
  int csr_samples;
  int unknown [string];

  task automatic note(string name, logic [1:0] value, int width = 1);
    if ($isunknown(width == 1 ? value[0] : value)) begin
      if (!unknown.exists(name)) begin
        unknown[name] = 0;
        $error("xcheck %s is %s at %0t", name, width == 1 ? $sformatf("%b", value[0]) : $sformatf("%b", value), $time);
      end
      unknown[name]++;
    end
  endtask

  always @(negedge clk_core) begin
    if (core_watched) begin
      core_samples++;
      note("ctx_ready", {1'b0, ctx_ready});
      note("res_valid", {1'b0, res_valid});
      note("res_last", {1'b0, res_last});
      for (int lane = 0; lane < 4; lane++) begin
        note($sformatf("u_lane%0d.upd_valid", lane), {1'b0, lane_controls[lane][4]});
        note($sformatf("u_lane%0d.stat_ready", lane), {1'b0, lane_controls[lane][3]});
        note($sformatf("u_lane%0d.stat_overrun", lane), {1'b0, lane_controls[lane][2]});
        note($sformatf("u_lane%0d.stat_sync", lane), lane_controls[lane][1:0], 2);
      end
    end
  end

  always @(negedge clk_csr) begin
    if (csr_watched) begin
      csr_samples++;
      note("csr_ack", {1'b0, csr_ack});
    end
  end

  // each domain is watched from three edges after its reset's release, when its synchronizer has passed it
  task automatic release_core();
    @(negedge clk_core);
    rst_core_n = 1'b1;
    repeat (3) @(posedge clk_core);
    core_watched = 1'b1;
  endtask

  task automatic release_csr();
    @(negedge clk_csr);
    rst_csr_n = 1'b1;
    repeat (3) @(posedge clk_csr);
    csr_watched = 1'b1;
  endtask

  initial begin
    core_watched = 1'b0;
    csr_watched = 1'b0;
    core_samples = 0;
    csr_samples = 0;
    rst_core_n = 1'b0;
    rst_csr_n = 1'b0;
    #200;

    // core released first, then the register port
    release_core();
    repeat (20) @(posedge clk_core);
    release_csr();
    repeat (CORE_CYCLES) @(posedge clk_core);

    // both reset again, the register port released first, the core in the middle of a port cycle
    #1.7;
    rst_core_n = 1'b0;
    #2.3;
    rst_csr_n = 1'b0;
    #300;
    release_csr();
    repeat (7) @(posedge clk_csr);
    #13.3;
    rst_core_n = 1'b1;
    repeat (CORE_CYCLES) @(posedge clk_core);

    $display("xcheck %0d core cycles and %0d register port cycles watched", core_samples, csr_samples);
    foreach (unknown[name]) $display("xcheck %s unknown in %0d cycles", name, unknown[name]);
    if (unknown.num() == 0 && core_samples > 0 && csr_samples > 0) $display("XCHECK PASS");
    else $display("XCHECK FAIL");
    $finish;
  end

  initial begin
    #200us;
    $fatal(1, "xcheck: watchdog");
  end

endmodule
