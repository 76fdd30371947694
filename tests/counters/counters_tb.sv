`timescale 1ns/1ps

module counters_tb;

  localparam real CORE_PERIOD_NS = 8.51;
  localparam real CSR_PERIOD_NS = 50.0;
  localparam int COUNTERS = 13;
  localparam int FRAMES_COUNTER = 12;

  logic        clk_csr;
  logic        rst_csr_n;
  logic        csr_req;
  logic        csr_ack;
  logic        csr_write;
  logic [11:0] csr_addr;
  logic [31:0] csr_wdata;
  logic [31:0] csr_rdata;
  logic        clk_core;
  logic        rst_core_n;
  logic        frame_decided;
  logic [3:0]  slot_skip;
  logic [3:0]  read_skip;
  logic [3:0]  stat_overrun;
  logic [3:0]  lane_active;
  logic        coef_write;
  logic [8:0]  coef_write_addr;
  logic [31:0] coef_write_data;
  int          errors;

  rssi_csr dut (
    .clk_csr          (clk_csr),
    .rst_csr_n        (rst_csr_n),
    .csr_req          (csr_req),
    .csr_ack          (csr_ack),
    .csr_write        (csr_write),
    .csr_addr         (csr_addr),
    .csr_wdata        (csr_wdata),
    .csr_rdata        (csr_rdata),
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .scan_en          (1'b0),
    .sweep_busy       (1'b0),
    .history_refilled (1'b0),
    .timebase_valid   (1'b0),
    .frame_decided    (frame_decided),
    .slot_skip        (slot_skip),
    .read_skip        (read_skip),
    .stat_overrun     (stat_overrun),
    .lane_active      (lane_active),
    .coef_write       (coef_write),
    .coef_write_addr  (coef_write_addr),
    .coef_write_data  (coef_write_data)
  );

  // clocks
  initial begin
    clk_core = 1'b0;
    forever #(CORE_PERIOD_NS / 2.0) clk_core = ~clk_core;
  end

  initial begin
    clk_csr = 1'b0;
    forever #(CSR_PERIOD_NS / 2.0) clk_csr = ~clk_csr;
  end

  task automatic fail(input string message);
    errors++;
    $display("check failed: %s", message);
  endtask

  // counter k: SLOT_SKIP[k] for k < 4, READ_SKIP[k - 4], OVERRUN[k - 8], FRAMES for k = 12
  function automatic logic [11:0] address(input int k);
    return k == FRAMES_COUNTER ? 12'h040 : 12'h010 + 12'(4 * k);
  endfunction

  function automatic string name(input int k);
    if (k < 4) return $sformatf("SLOT_SKIP[%0d]", k);
    if (k < 8) return $sformatf("READ_SKIP[%0d]", k - 4);
    if (k < 12) return $sformatf("OVERRUN[%0d]", k - 8);
    return "FRAMES";
  endfunction

  // register port
  task automatic access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata);
    int waited;
    @(posedge clk_csr);
    #(CSR_PERIOD_NS * 0.2);
    csr_req = 1'b1;
    csr_write = write;
    csr_addr = addr;
    csr_wdata = wdata;
    waited = 0;
    while (!csr_ack && waited < 100) begin
      @(posedge clk_csr);
      #(CSR_PERIOD_NS * 0.2);
      waited++;
    end
    if (!csr_ack) fail($sformatf("no csr_ack for address %h", addr));
    rdata = csr_rdata;
    csr_req = 1'b0;
    waited = 0;
    while (csr_ack && waited < 100) begin
      @(posedge clk_csr);
      #(CSR_PERIOD_NS * 0.2);
      waited++;
    end
  endtask

  task automatic expect_count(input int k, input logic [31:0] expected, input string when);
    logic [31:0] value;
    access(1'b0, address(k), 32'd0, value);
    if (value !== expected) fail($sformatf("%s read %h %s, expected %h", name(k), value, when, expected));
  endtask

  // events on the counter's input, one a cycle
  task automatic events(input int k, input int count);
    repeat (count) begin
      @(posedge clk_core);
      #(CORE_PERIOD_NS * 0.2);
      if (k < 4) slot_skip[k] = 1'b1;
      else if (k < 8) read_skip[k - 4] = 1'b1;
      else if (k < 12) stat_overrun[k - 8] = 1'b1;
      else frame_decided = 1'b1;
    end
    @(posedge clk_core);
    #(CORE_PERIOD_NS * 0.2);
    slot_skip = '0;
    read_skip = '0;
    stat_overrun = '0;
    frame_decided = 1'b0;
    repeat (4) @(posedge clk_core);
  endtask

  // no port presets a counter, so the bench forces the count of each instance and releases it,
  // after which the count holds until the counter's own next update
  task automatic preset(input int k, input logic [31:0] value);
    @(negedge clk_core);
    case (k)
      0: force dut.g_counter[0].u_slot_skip.count = value;
      1: force dut.g_counter[1].u_slot_skip.count = value;
      2: force dut.g_counter[2].u_slot_skip.count = value;
      3: force dut.g_counter[3].u_slot_skip.count = value;
      4: force dut.g_counter[0].u_read_skip.count = value;
      5: force dut.g_counter[1].u_read_skip.count = value;
      6: force dut.g_counter[2].u_read_skip.count = value;
      7: force dut.g_counter[3].u_read_skip.count = value;
      8: force dut.g_counter[0].u_overrun.count = value;
      9: force dut.g_counter[1].u_overrun.count = value;
      10: force dut.g_counter[2].u_overrun.count = value;
      11: force dut.g_counter[3].u_overrun.count = value;
      default: force dut.u_frames.count = value;
    endcase
    @(negedge clk_core);
    case (k)
      0: release dut.g_counter[0].u_slot_skip.count;
      1: release dut.g_counter[1].u_slot_skip.count;
      2: release dut.g_counter[2].u_slot_skip.count;
      3: release dut.g_counter[3].u_slot_skip.count;
      4: release dut.g_counter[0].u_read_skip.count;
      5: release dut.g_counter[1].u_read_skip.count;
      6: release dut.g_counter[2].u_read_skip.count;
      7: release dut.g_counter[3].u_read_skip.count;
      8: release dut.g_counter[0].u_overrun.count;
      9: release dut.g_counter[1].u_overrun.count;
      10: release dut.g_counter[2].u_overrun.count;
      11: release dut.g_counter[3].u_overrun.count;
      default: release dut.u_frames.count;
    endcase
  endtask

  initial begin
    logic [31:0] unused;

    errors = 0;
    rst_csr_n = 1'b0;
    rst_core_n = 1'b0;
    csr_req = 1'b0;
    csr_write = 1'b0;
    csr_addr = '0;
    csr_wdata = '0;
    frame_decided = 1'b0;
    slot_skip = '0;
    read_skip = '0;
    stat_overrun = '0;
    repeat (3) @(posedge clk_csr);
    rst_csr_n = 1'b1;
    rst_core_n = 1'b1;
    repeat (3) @(posedge clk_csr);

    for (int k = 0; k < COUNTERS; k++) begin
      preset(k, 32'hFFFFFFFD);
      expect_count(k, 32'hFFFFFFFD, "after the preset");
      events(k, 1);
      expect_count(k, 32'hFFFFFFFE, "after one event");

      // two events on consecutive cycles reach the top value and pass it
      events(k, 2);
      if (k == FRAMES_COUNTER) begin
        expect_count(k, 32'h00000000, "after two more events");
        events(k, 1);
        expect_count(k, 32'h00000001, "after the wrap and one more event");
      end else begin
        expect_count(k, 32'hFFFFFFFF, "after two more events");
        events(k, 3);
        expect_count(k, 32'hFFFFFFFF, "after three events at the top value");
        access(1'b1, address(k), 32'd0, unused);
        expect_count(k, 32'h00000000, "after a clearing write");
        events(k, 1);
        expect_count(k, 32'h00000001, "after the clear and one event");
        access(1'b1, address(k), 32'd0, unused);
      end
    end

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d checks failed", errors);
    $finish;
  end

  initial begin
    #(2ms);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
