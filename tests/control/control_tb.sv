`timescale 1ns / 1ps

module control_tb;

  localparam int W = 4;

  // clocks and resets
  logic clk_core = 1'b0;
  logic clk_csr  = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_csr_n  = 1'b0;
  logic rst_core_sync_n;
  logic rst_csr_sync_n;
  logic sweep_busy = 1'b1;
  int   sweep_cycles = 40;

  always #4.255 clk_core = ~clk_core;
  always #25.0  clk_csr  = ~clk_csr;

  rssi_reset_sync u_reset_core (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (1'b0),
    .rst_out_n (rst_core_sync_n)
  );

  rssi_reset_sync u_reset_csr (
    .clk       (clk_csr),
    .rst_in_n  (rst_csr_n),
    .test_mode (1'b0),
    .rst_out_n (rst_csr_sync_n)
  );

  // a reset low from time 0 has no falling edge, so every flip-flop keeps its start value until a
  // clk_core edge finds the synchronized reset low. Until then the models stay in reset and the
  // monitors judge nothing.
  logic core_reset_seen = 1'b0;
  logic model_rst_n;

  always @(posedge clk_core) begin
    if (!rst_core_sync_n) begin
      core_reset_seen <= 1'b1;
    end
  end

  assign model_rst_n = rst_core_sync_n & core_reset_seen;

  // the banks' clear sweep: busy in reset and for a while after it
  int sweep_count;
  always_ff @(posedge clk_core or negedge model_rst_n) begin
    if (!model_rst_n) begin
      sweep_busy  <= 1'b1;
      sweep_count <= 0;
    end else if (sweep_count < sweep_cycles) begin
      sweep_count <= sweep_count + 1;
    end else begin
      sweep_busy <= 1'b0;
    end
  end

  // register port
  logic        csr_req = 1'b0;
  logic        csr_ack;
  logic        csr_write = 1'b0;
  logic [11:0] csr_addr = 12'd0;
  logic [31:0] csr_wdata = 32'd0;
  logic [31:0] csr_rdata;

  // context link
  logic        ctx_valid = 1'b0;
  logic        ctx_ready;
  logic [63:0] ctx_data = 64'd0;

  // units
  logic [3:0]        lane_active;
  logic              coef_write;
  logic [8:0]        coef_write_addr;
  logic [31:0]       coef_write_data;
  logic [3:0]        stat_ready;
  logic [3:0]        stat_overrun;
  logic [3:0][1:0]   stat_sync;
  logic              step;
  logic              step_last;
  logic [1:0]        step_sync;
  logic [3:0]        coef_step;
  logic [3:0][31:0]  coef_data;
  logic              ctx_read;
  logic [5:0]        ctx_read_index;
  logic [63:0]       ctx_read_data;
  logic [63:0]       cell_known;
  logic              ctx_written;
  logic [5:0]        ctx_written_index;
  logic              store_busy;
  logic              write_claim;
  logic [63:0]       cell_hold;
  logic [63:0]       clear_busy;
  logic              tag_ready;
  logic [3:0][W-1:0] tag_valid;
  logic [3:0][W-1:0][3:0] tag_cell;
  logic              done_valid;
  logic              done_ready;
  logic [5:0]        done_index;
  logic              done_discard;
  logic [11:0]       done_frames;
  logic [7:0]        done_windows;
  logic [10:0]       done_rsrp;
  logic [3:0]        slot_skip;
  logic [3:0]        read_skip;
  logic              frame_decided;
  logic              history_refilled;
  logic              timebase_valid;

  rssi_csr u_csr (
    .clk_csr          (clk_csr),
    .rst_csr_n        (rst_csr_sync_n),
    .csr_req          (csr_req),
    .csr_ack          (csr_ack),
    .csr_write        (csr_write),
    .csr_addr         (csr_addr),
    .csr_wdata        (csr_wdata),
    .csr_rdata        (csr_rdata),
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_sync_n),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .sweep_busy       (sweep_busy),
    .history_refilled (history_refilled),
    .timebase_valid   (timebase_valid),
    .frame_decided    (frame_decided),
    .slot_skip        (slot_skip),
    .read_skip        (read_skip),
    .stat_overrun     (stat_overrun),
    .lane_active      (lane_active),
    .coef_write       (coef_write),
    .coef_write_addr  (coef_write_addr),
    .coef_write_data  (coef_write_data)
  );

  rssi_coef u_coef (
    .clk             (clk_core),
    .rst_n           (rst_core_sync_n),
    .lane_active     (lane_active),
    .sweep_busy      (sweep_busy),
    .stat_ready      (stat_ready),
    .stat_sync       (stat_sync),
    .coef_write      (coef_write),
    .coef_write_addr (coef_write_addr),
    .coef_write_data (coef_write_data),
    .step            (step),
    .step_last       (step_last),
    .step_sync       (step_sync),
    .coef_step       (coef_step),
    .coef_data       (coef_data),
    .scan_en         (1'b0)
  );

  rssi_ctx u_ctx (
    .clk           (clk_core),
    .rst_n         (rst_core_sync_n),
    .sweep_busy    (sweep_busy),
    .ctx_valid     (ctx_valid),
    .ctx_ready     (ctx_ready),
    .ctx_data      (ctx_data),
    .store_busy    (store_busy),
    .write_claim   (write_claim),
    .cell_hold     (cell_hold),
    .clear_busy    (clear_busy),
    .read          (ctx_read),
    .read_index    (ctx_read_index),
    .read_data     (ctx_read_data),
    .cell_known    (cell_known),
    .written       (ctx_written),
    .written_index (ctx_written_index),
    .scan_en       (1'b0)
  );

  rssi_gate #(
    .OPEN_WINDOWS (W)
  ) u_gate (
    .clk               (clk_core),
    .rst_n             (rst_core_sync_n),
    .scan_en           (1'b0),
    .step              (step),
    .step_last         (step_last),
    .step_sync         (step_sync),
    .lane_active       (lane_active),
    .stat_overrun      (stat_overrun),
    .ctx_read          (ctx_read),
    .ctx_read_index    (ctx_read_index),
    .ctx_read_data     (ctx_read_data),
    .cell_known        (cell_known),
    .ctx_written       (ctx_written),
    .ctx_written_index (ctx_written_index),
    .write_claim       (write_claim),
    .store_busy        (store_busy),
    .cell_hold         (cell_hold),
    .clear_busy        (clear_busy),
    .tag_ready         (tag_ready),
    .tag_valid         (tag_valid),
    .tag_cell          (tag_cell),
    .done_valid        (done_valid),
    .done_ready        (done_ready),
    .done_index        (done_index),
    .done_discard      (done_discard),
    .done_frames       (done_frames),
    .done_windows      (done_windows),
    .done_rsrp         (done_rsrp),
    .slot_skip         (slot_skip),
    .read_skip         (read_skip),
    .frame_decided     (frame_decided),
    .history_refilled  (history_refilled),
    .timebase_valid    (timebase_valid)
  );

  // lane and readout models
  logic [3:0] stall = 4'd0;
  logic       plenty = 1'b0;
  logic [3:0] drop = 4'd0;
  logic [1:0] sync_flags = 2'b00;
  int         sync_step = 0;
  logic [63:0] long_clear = 64'd0;
  logic       hold_dones = 1'b0;
  int         steps_taken [4];
  int         coef_errors [4];

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    control_lane_model #(
      .LANE (lane)
    ) u_lane (
      .clk          (clk_core),
      .rst_n        (model_rst_n),
      .cfg_enable   (lane_active[lane]),
      .coef_step    (coef_step[lane]),
      .coef_data    (coef_data[lane]),
      .stall        (stall[lane]),
      .plenty       (plenty),
      .sync_flags   (sync_flags),
      .sync_step    (sync_step),
      .drop         (drop[lane]),
      .stat_ready   (stat_ready[lane]),
      .stat_overrun (stat_overrun[lane]),
      .stat_sync    (stat_sync[lane]),
      .steps_taken  (steps_taken[lane]),
      .coef_errors  (coef_errors[lane])
    );
  end

  control_readout_model u_readout (
    .clk        (clk_core),
    .rst_n      (model_rst_n),
    .done_valid (done_valid),
    .done_ready (done_ready),
    .done_index (done_index),
    .long_clear (long_clear),
    .hold       (hold_dones),
    .clear_busy (clear_busy)
  );

  // checks
  int errors = 0;

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      errors++;
      $error("%s", message);
    end
  endtask

  // register port transfers
  task automatic csr_start(input logic write, input logic [11:0] addr, input logic [31:0] data);
    @(posedge clk_csr);
    csr_write <= write;
    csr_addr  <= addr;
    csr_wdata <= data;
    csr_req   <= 1'b1;
  endtask

  task automatic csr_wait_ack(output logic [31:0] data);
    int guard = 0;
    do begin
      @(posedge clk_csr);
      guard++;
    end while (!csr_ack && guard < 2000);
    if (!csr_ack) begin
      errors++;
      $error("csr_ack never rose for address %h", csr_addr);
    end
    data = csr_rdata;
  endtask

  task automatic csr_finish();
    int guard = 0;
    csr_req <= 1'b0;
    csr_write <= $urandom;
    csr_addr  <= $urandom;
    csr_wdata <= $urandom;
    do begin
      @(posedge clk_csr);
      guard++;
    end while (csr_ack && guard < 2000);
  endtask

  task automatic csr_write_word(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    csr_start(1'b1, addr, data);
    csr_wait_ack(unused);
    csr_finish();
  endtask

  task automatic csr_read_word(input logic [11:0] addr, output logic [31:0] data);
    csr_start(1'b0, addr, 32'd0);
    csr_wait_ack(data);
    csr_finish();
  endtask

  task automatic expect_word(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] value;
    csr_read_word(addr, value);
    check(value === expected, $sformatf("%s: register %h reads %h, expected %h", what, addr, value, expected));
  endtask

  // resets
  task automatic core_reset_pulse();
    @(posedge clk_core);
    rst_core_n <= 1'b0;
    repeat (5) @(posedge clk_core);
    rst_core_n <= 1'b1;
  endtask

  task automatic csr_reset_pulse();
    @(posedge clk_csr);
    rst_csr_n <= 1'b0;
    repeat (3) @(posedge clk_csr);
    rst_csr_n <= 1'b1;
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  // no register request is acknowledged while the core is in reset or sweeping
  logic core_ack_last = 1'b0;
  logic tag_ready_last = 1'b0;

  always @(posedge clk_core) begin
    core_ack_last  <= u_csr.core_ack;
    tag_ready_last <= tag_ready;
    if (core_reset_seen && rst_core_sync_n && sweep_busy && u_csr.core_ack && !core_ack_last) begin
      errors++;
      $error("request acknowledged during the clear sweep");
    end
    if (core_reset_seen && !rst_core_sync_n && ctx_ready) begin
      errors++;
      $error("ctx_ready high in reset");
    end
    if (core_reset_seen && rst_core_sync_n && sweep_busy && ctx_ready) begin
      errors++;
      $error("ctx_ready high during the clear sweep");
    end
  end

  // steps: at least ten cycles apart and only with every enabled lane ready
  int last_step_time = -100;
  int cycle = 0;
  int closest_steps = 1000;
  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    if (core_reset_seen && step) begin
      if (cycle - last_step_time < 10) begin
        errors++;
        $error("steps %0d cycles apart", cycle - last_step_time);
      end
      if (cycle - last_step_time < closest_steps) begin
        closest_steps = cycle - last_step_time;
      end
      last_step_time <= cycle;
    end
  end

  // frame decisions: tags at each rise of tag_ready, and dones as the readout takes them
  int frame_number = 0;
  logic [3:0][W-1:0]      tags_valid [128];
  logic [3:0][W-1:0][3:0] tags_cell [128];
  int done_count = 0;
  logic [5:0]  done_seen_index [64];
  logic        done_seen_discard [64];
  logic [11:0] done_seen_frames [64];
  logic [7:0]  done_seen_windows [64];
  logic [10:0] done_seen_rsrp [64];
  int          done_seen_frame [64];

  always @(posedge clk_core) begin
    if (core_reset_seen && frame_decided) begin
      frame_number <= frame_number + 1;
    end
    if (tag_ready && !tag_ready_last && sync_flags == 2'b10 && frame_number > 0 && frame_number <= 52) begin
      if (u_gate.frame_base[0] != 22'((128 * (frame_number - 1) - 511 + 460800) % 460800)) begin
        errors++;
        $error("frame %0d centred on %0d", frame_number - 1, u_gate.frame_base[0]);
      end
    end
    if (tag_ready && !tag_ready_last && frame_number > 0 && frame_number <= 128) begin
      tags_valid[frame_number - 1] <= tag_valid;
      tags_cell[frame_number - 1]  <= tag_cell;
    end
    if (core_reset_seen && done_valid && done_ready && done_count < 64) begin
      done_seen_index[done_count]   <= done_index;
      done_seen_discard[done_count] <= done_discard;
      done_seen_frames[done_count]  <= done_frames;
      done_seen_windows[done_count] <= done_windows;
      done_seen_rsrp[done_count]    <= done_rsrp;
      done_seen_frame[done_count]   <= frame_number;
      done_count <= done_count + 1;
    end
  end

  function automatic logic [63:0] context_word(input int index, input int offset, input int numerology,
                                               input int mask, input int period, input int count,
                                               input int enable, input int rsrp);
    return {11'(rsrp), 1'(enable), 5'(count), 6'(period), 14'(mask), 1'(numerology), 20'(offset), 6'(index)};
  endfunction

  task automatic ctx_send(input logic [63:0] word);
    int guard = 0;
    @(posedge clk_core);
    ctx_valid <= 1'b1;
    ctx_data  <= word;
    do begin
      @(posedge clk_core);
      guard++;
    end while (!ctx_ready && guard < 100000);
    check(ctx_ready, "context beat never taken");
    ctx_valid <= 1'b0;
  endtask

  task automatic test_handshake();
    logic [31:0] value;
    int ack_cycle;

    // a request in the first cycle after both resets end waits for the sweep
    csr_start(1'b1, 12'h000, 32'h0000_00F0);
    csr_wait_ack(value);
    check(!sweep_busy, "first request acknowledged during the sweep");
    csr_finish();
    expect_word(12'h000, 32'h0000_00F0, "first write");

    // registers, unlisted addresses, byte address bits
    csr_write_word(12'h008, 32'h0000_0123);
    expect_word(12'h008, 32'h0000_0123, "COEF_ADDR");
    expect_word(12'h00B, 32'h0000_0123, "COEF_ADDR by byte address");
    csr_write_word(12'h100, 32'hFFFF_FFFF);
    expect_word(12'h100, 32'h0, "unlisted");
    expect_word(12'h00C, 32'h0, "COEF_DATA reads zero");
    expect_word(12'h004, 32'h0, "STATUS after the sweep");

    // coefficients: word t * 64 + q
    csr_write_word(12'h008, 32'h0);
    for (int address = 0; address < 512; address++) begin
      csr_write_word(12'h00C, {16'hC0EF, 7'd0, 9'(address)});
    end
    expect_word(12'h008, 32'h0, "COEF_ADDR wraps after 512 words");

    // COEF_DATA is ignored while run is 1
    csr_write_word(12'h000, 32'h0000_0001);
    csr_write_word(12'h008, 32'h0000_0007);
    csr_write_word(12'h00C, 32'hDEAD_BEEF);
    expect_word(12'h008, 32'h0000_0007, "COEF_DATA ignored while running");
    csr_write_word(12'h000, 32'h0000_0000);
    expect_word(12'h000, 32'h0, "CTRL cleared");
  endtask

  task automatic test_csr_reset();
    logic [31:0] value;

    // register-port reset alone: idle
    csr_write_word(12'h000, 32'h0000_0050);
    csr_reset_pulse();
    expect_word(12'h000, 32'h0000_0050, "csr reset while idle");

    // register-port reset alone: request waiting on the sweep is dropped
    sweep_cycles = 400;
    core_reset_pulse();
    csr_start(1'b1, 12'h000, 32'h0000_00A0);
    repeat (3) @(posedge clk_csr);
    check(!csr_ack, "acknowledged during the sweep");
    csr_reset_pulse();
    csr_req <= 1'b0;
    wait (!sweep_busy);
    sweep_cycles = 40;
    wait_core(20);
    check(!csr_ack, "dropped request acknowledged");
    expect_word(12'h000, 32'h0, "csr reset drops a request in flight");

    // register-port reset alone: acknowledge high
    csr_start(1'b1, 12'h000, 32'h0000_0030);
    csr_wait_ack(value);
    csr_reset_pulse();
    check(!csr_ack, "csr_ack stays high through the register-port reset");
    csr_req <= 1'b0;
    expect_word(12'h000, 32'h0000_0030, "csr reset after acknowledge");

    // register-port reset alone: request lowered, acknowledge still high
    csr_start(1'b1, 12'h000, 32'h0000_0060);
    csr_wait_ack(value);
    csr_req <= 1'b0;
    csr_reset_pulse();
    expect_word(12'h000, 32'h0000_0060, "csr reset while the acknowledge falls");

    // a request in the first cycle after the register-port reset ends
    @(posedge clk_csr);
    rst_csr_n <= 1'b0;
    repeat (2) @(posedge clk_csr);
    rst_csr_n <= 1'b1;
    csr_start(1'b1, 12'h000, 32'h0000_0090);
    csr_wait_ack(value);
    csr_finish();
    expect_word(12'h000, 32'h0000_0090, "request right after the register-port reset");
  endtask

  task automatic test_core_reset();
    logic [31:0] value;

    // core reset alone: idle, the registers return to zero
    csr_write_word(12'h000, 32'h0000_0070);
    csr_write_word(12'h008, 32'h0000_0011);
    core_reset_pulse();
    expect_word(12'h000, 32'h0, "CTRL after core reset");
    expect_word(12'h008, 32'h0, "COEF_ADDR after core reset");

    // core reset alone: request waiting on the sweep is executed once after it
    sweep_cycles = 400;
    core_reset_pulse();
    csr_start(1'b1, 12'h00C, 32'hC0EF_0000);
    repeat (3) @(posedge clk_csr);
    core_reset_pulse();
    csr_wait_ack(value);
    check(!sweep_busy, "acknowledged before the sweep ended");
    csr_finish();
    sweep_cycles = 40;
    expect_word(12'h008, 32'h1, "request in flight over a core reset runs once");

    // core reset alone: acknowledge high, request still high, so it runs again after the sweep
    csr_write_word(12'h008, 32'h0000_0005);
    csr_start(1'b1, 12'h00C, 32'hC0EF_0000);
    csr_wait_ack(value);
    core_reset_pulse();
    wait (!csr_ack);
    csr_wait_ack(value);
    check(!sweep_busy, "second acknowledge before the sweep ended");
    csr_finish();
    expect_word(12'h008, 32'h1, "request held over a core reset runs once after it");

    // core reset alone: request lowered, acknowledge falling
    csr_start(1'b1, 12'h000, 32'h0000_0020);
    csr_wait_ack(value);
    csr_req <= 1'b0;
    core_reset_pulse();
    wait (!csr_ack);
    expect_word(12'h000, 32'h0, "core reset while the acknowledge falls");

    // a request in the first cycle after the core reset ends
    @(posedge clk_core);
    rst_core_n <= 1'b0;
    repeat (3) @(posedge clk_core);
    rst_core_n <= 1'b1;
    csr_start(1'b1, 12'h000, 32'h0000_0010);
    csr_wait_ack(value);
    check(!sweep_busy, "request after core reset acknowledged during the sweep");
    csr_finish();
    expect_word(12'h000, 32'h0000_0010, "request right after the core reset");
    csr_write_word(12'h000, 32'h0);

    // restore the coefficient words these cases wrote
    csr_write_word(12'h008, 32'h0);
    csr_write_word(12'h00C, 32'hC0EF_0000);
    csr_write_word(12'h008, 32'h5);
    csr_write_word(12'h00C, 32'hC0EF_0005);
  endtask

  task automatic test_steps();
    int steps_before;
    logic [31:0] value;
    int lane_steps [4];

    // lanes 0, 1 and 3 run; lane 2 is off and stalled, which must not hold the steps
    stall = 4'b0100;
    csr_write_word(12'h000, 32'h0000_00B1);
    wait_core(3000);
    check(steps_taken[0] > 200, $sformatf("only %0d steps in 3000 cycles", steps_taken[0]));
    check(steps_taken[2] == 0, "a disabled lane took steps");
    check(lane_active == 4'b1011, "cfg_enable is not run and the lane enables");
    csr_read_word(12'h004, value);
    check(value[1] && !value[3] && !value[0], $sformatf("STATUS %h running with no sample zero", value));

    // a stalled enabled lane stops every step, and the others drop samples
    @(posedge clk_core);
    stall = 4'b0001;
    wait_core(40);
    steps_before = steps_taken[1];
    wait_core(500);
    check(steps_taken[1] == steps_before, "steps went on while an enabled lane had no samples");
    stall = 4'b0000;
    wait_core(500);
    check(steps_taken[1] > steps_before + 20, "steps did not resume");
    expect_word(12'h034, 32'd0, "OVERRUN[1] counts the model's drop pulses only");

    // with samples to spare the steps come exactly ten cycles apart
    closest_steps = 1000;
    plenty = 1'b1;
    wait_core(500);
    plenty = 1'b0;
    check(closest_steps == 10, $sformatf("closest steps %0d cycles apart with samples to spare", closest_steps));
    for (int lane = 0; lane < 4; lane++) begin
      check(coef_errors[lane] == 0, $sformatf("lane %0d coefficient errors", lane));
    end
    csr_write_word(12'h000, 32'h0);
  endtask

  task automatic test_windows();
    int offset;
    logic [31:0] value;

    // a clean core on every lane; sample zero is the second sample of step 63, the last of frame 0,
    // so frame m is centred on 128 m - 511
    core_reset_pulse();
    wait (!sweep_busy);
    wait_core(5);
    frame_number = 0;
    sync_flags = 2'b10;
    sync_step = 63;
    long_clear = 64'd0;
    long_clear[48] = 1'b1;
    offset = 459913;

    // carrier 0: index 0 two windows, index 1 rewritten between them
    ctx_send(context_word(0, offset, 0, 'h0A, 0, 2, 1, 100));
    ctx_send(context_word(1, offset, 0, 'h0A, 0, 2, 1, 101));
    // carrier 1: five aligned cells for four slots
    for (int index = 0; index < 5; index++) begin
      ctx_send(context_word(16 + index, offset, 0, 'h0A, 0, 1, 1, 116 + index));
    end
    // carrier 2: symbols 1 and 2 are adjacent
    ctx_send(context_word(32, offset, 0, 'h06, 0, 1, 1, -5));
    // carrier 3: the clear of index 48 outlasts the gap to its next window
    ctx_send(context_word(48, offset, 0, 'h0A, 0, 1, 1, 148));
    // a disabled index and one whose count is zero
    ctx_send(context_word(2, offset, 0, 'h0A, 0, 2, 0, 0));
    ctx_send(context_word(3, offset, 0, 'h0A, 0, 0, 1, 0));

    csr_write_word(12'h000, 32'h0000_00F1);
    wait (frame_number == 30);
    ctx_send(context_word(1, offset, 0, 'h0A, 0, 2, 0, 101));
    wait (frame_number == 52);
    wait (tag_ready);
    wait_core(2000);

    // tags: frame 9 none, frames 10 to 22 and 36 to 48 open
    check(tags_valid[9] == '0, "tags before the first window");
    check(tags_valid[10][0] == 4'b0011 && tags_cell[10][0][0] == 4'd0 && tags_cell[10][0][1] == 4'd1, "carrier 0 tags of frame 10");
    check(tags_valid[10][1] == 4'b1111, "carrier 1 tags of frame 10");
    for (int j = 0; j < 4; j++) begin
      check(tags_cell[10][1][j] == 4'(j), "carrier 1 slot order");
    end
    check(tags_valid[10][2] == 4'b0001 && tags_valid[10][3] == 4'b0001, "carriers 2 and 3 tags of frame 10");
    check(tags_valid[22][0] == 4'b0011, "carrier 0 tags of frame 22");
    check(tags_valid[23][0] == 4'b0000, "carrier 0 tags of frame 23");
    check(tags_valid[23][2] == 4'b0001, "adjacent window of carrier 2 in frame 23");
    check(tags_valid[35][2] == 4'b0001 && tags_valid[36][2] == 4'b0000, "carrier 2 tags of frames 35 and 36");
    check(tags_valid[36][0] == 4'b0001 && tags_cell[36][0][0] == 4'd0, "carrier 0 tags of frame 36");
    check(tags_valid[36][1] == 4'b1111, "carrier 1 tags of frame 36");
    check(tags_valid[36][3] == 4'b0000, "carrier 3 window skipped in frame 36");
    check(tags_valid[48][0] == 4'b0001 && tags_valid[49][0] == 4'b0000, "carrier 0 tags of frames 48 and 49");

    // dones in order: index, discard, frames, windows, rsrp
    for (int i = 0; i < done_count; i++) begin
      $display("done %0d: cell %0d discard %0d frames %0d windows %0d rsrp %0d after decision %0d", i,
               done_seen_index[i], done_seen_discard[i], done_seen_frames[i], done_seen_windows[i],
               done_seen_rsrp[i], done_seen_frame[i]);
    end
    check(done_count == 12, $sformatf("%0d dones, expected 12", done_count));
    for (int i = 0; i < 4; i++) begin
      check(done_seen_index[i] == 6'(16 + i) && !done_seen_discard[i] && done_seen_frames[i] == 12'd13 &&
            done_seen_windows[i] == 8'd1 && done_seen_rsrp[i] == 11'(116 + i) && done_seen_frame[i] == 24,
            $sformatf("done %0d: index %0d frames %0d windows %0d rsrp %0d after frame %0d", i, done_seen_index[i],
                      done_seen_frames[i], done_seen_windows[i], done_seen_rsrp[i], done_seen_frame[i]));
    end
    check(done_seen_index[4] == 6'd48 && done_seen_frames[4] == 12'd13 && done_seen_windows[4] == 8'd1, "done of index 48");
    check(done_seen_index[5] == 6'd1 && done_seen_discard[5] && done_seen_frame[5] == 31, "discard of index 1");
    check(done_seen_index[6] == 6'd32 && done_seen_frames[6] == 12'd26 && done_seen_windows[6] == 8'd2 &&
          done_seen_rsrp[6] == 11'h7FB && done_seen_frame[6] == 37, "done of the adjacent windows");
    check(done_seen_index[7] == 6'd0 && done_seen_frames[7] == 12'd26 && done_seen_windows[7] == 8'd2 &&
          done_seen_rsrp[7] == 11'd100 && done_seen_frame[7] == 50, "done of index 0");
    for (int i = 8; i < 12; i++) begin
      check(done_seen_index[i] == 6'(8 + i) && done_seen_frames[i] == 12'd13 && done_seen_frame[i] == 50,
            $sformatf("second done of index %0d", 8 + i));
    end

    // counters
    expect_word(12'h014, 32'd2, "SLOT_SKIP[1]");
    expect_word(12'h010, 32'd0, "SLOT_SKIP[0]");
    expect_word(12'h02C, 32'd1, "READ_SKIP[3]");
    expect_word(12'h020, 32'd0, "READ_SKIP[0]");
    expect_word(12'h004, 32'h0000_000E, "STATUS running, refilled, timebase valid");
    csr_read_word(12'h040, value);
    check(value <= 32'(frame_number) && value + 1 >= 32'(frame_number), $sformatf("FRAMES %0d against %0d decisions", value, frame_number));

    // a dropped sample blocks windows again and is counted
    @(posedge clk_core);
    drop <= 4'b0010;
    @(posedge clk_core);
    drop <= 4'b0000;
    wait_core(200);
    expect_word(12'h034, 32'd1, "OVERRUN[1]");
    expect_word(12'h004, 32'h0000_000A, "STATUS after a drop");
    csr_write_word(12'h014, 32'd0);
    expect_word(12'h014, 32'd0, "SLOT_SKIP[1] after a write");
    for (int lane = 0; lane < 4; lane++) begin
      check(coef_errors[lane] == 0, $sformatf("lane %0d coefficient errors", lane));
    end

    // no enabled lane makes the timebase invalid until the next sample zero
    csr_write_word(12'h000, 32'h0000_0001);
    expect_word(12'h004, 32'h0000_0000, "STATUS with no lane enabled");
    csr_write_word(12'h000, 32'h0000_00F1);
    wait_core(2000);
    expect_word(12'h004, 32'h0000_0002, "STATUS enabled again before a sample zero");
    csr_write_word(12'h000, 32'h0);
  endtask

  // dones held back by the readout leave in completion order: by frame, then by index
  task automatic test_order();
    int offset;
    int base;
    int expected_index [5] = '{33, 40, 41, 2, 5};
    bit expected_discard [5] = '{0, 0, 0, 1, 0};

    core_reset_pulse();
    wait (!sweep_busy);
    wait_core(5);
    frame_number = 0;
    base = done_count;
    sync_flags = 2'b10;
    sync_step = 63;
    long_clear = 64'd0;
    hold_dones = 1'b1;
    offset = 459913;

    // symbol 1 windows end with frame 22, the symbol 3 window with frame 48
    ctx_send(context_word(40, offset, 0, 'h02, 0, 1, 1, 140));
    ctx_send(context_word(41, offset, 0, 'h02, 0, 1, 1, 141));
    ctx_send(context_word(33, offset, 0, 'h02, 0, 1, 1, 133));
    ctx_send(context_word(5, offset, 0, 'h08, 0, 1, 1, 105));
    ctx_send(context_word(2, offset, 0, 'h02, 0, 2, 1, 102));

    csr_write_word(12'h000, 32'h0000_00F1);
    wait (frame_number == 30);
    ctx_send(context_word(2, offset, 0, 'h02, 0, 2, 0, 102));
    wait (frame_number == 52);
    hold_dones = 1'b0;
    wait_core(2000);

    for (int i = base; i < done_count; i++) begin
      $display("done %0d: cell %0d discard %0d after decision %0d", i - base, done_seen_index[i], done_seen_discard[i],
               done_seen_frame[i]);
    end
    check(done_count == base + 5, $sformatf("%0d dones, expected 5", done_count - base));
    for (int i = 0; i < 5; i++) begin
      check(done_seen_index[base + i] == 6'(expected_index[i]) && done_seen_discard[base + i] == expected_discard[i] &&
            done_seen_frame[base + i] >= 52, $sformatf("done %0d: cell %0d discard %0d, expected cell %0d discard %0d", i,
                                                       done_seen_index[base + i], done_seen_discard[base + i],
                                                       expected_index[i], expected_discard[i]));
    end
    csr_write_word(12'h000, 32'h0);
  endtask

  string test_name;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "all";
    end
    #100;
    rst_core_n = 1'b1;
    rst_csr_n  = 1'b1;
    test_handshake();
    if (test_name == "all" || test_name == "reset") begin
      test_csr_reset();
      test_core_reset();
    end
    if (test_name == "all" || test_name == "steps") begin
      test_steps();
    end
    if (test_name == "all" || test_name == "windows") begin
      test_windows();
    end
    if (test_name == "all" || test_name == "order") begin
      test_order();
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #20ms;
    $error("watchdog");
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
