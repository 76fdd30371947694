`timescale 1ns / 10ps

module lane_tb;

  localparam int STEPS = 64 * 14;
  localparam int FRAMES = 14;
  localparam int MAX_SAMPLES = 2 * STEPS;
  localparam int TRANSFORM_LIMIT = 600;

  logic        clk_core = 1'b0;
  logic        rst_n = 1'b0;
  logic [31:0] in_iq = 32'd0;
  logic        in_valid = 1'b0;
  logic        in_sync = 1'b0;
  logic        coef_step = 1'b0;
  logic [31:0] coef_data = 32'd0;
  logic        cfg_enable = 1'b0;
  logic [2:0]  cfg_pace = 3'd4;
  logic        upd_valid;
  logic [5:0]  upd_pair;
  logic [43:0] upd_power;
  logic        stat_ready;
  logic        stat_overrun;
  logic [1:0]  stat_sync;
  logic [3:0]  scan_out;

  rssi_lane dut (
    .clk_core     (clk_core),
    .rst_n        (rst_n),
    .in_iq        (in_iq),
    .in_valid     (in_valid),
    .in_sync      (in_sync),
    .coef_step    (coef_step),
    .coef_data    (coef_data),
    .cfg_enable   (cfg_enable),
    .cfg_pace     (cfg_pace),
    .upd_valid    (upd_valid),
    .upd_pair     (upd_pair),
    .upd_power    (upd_power),
    .stat_ready   (stat_ready),
    .stat_overrun (stat_overrun),
    .stat_sync    (stat_sync),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (4'd0),
    .scan_out     (scan_out)
  );

  always #4.255 clk_core = ~clk_core;

  logic [31:0] coef [512];
  logic [31:0] samples [MAX_SAMPLES];
  logic [0:0]  steps [STEPS];
  logic [1:0]  frame_kind [FRAMES];
  logic [43:0] expected [64 * FRAMES];
  logic [31:0] sync_word [1];
  string       vectors;
  int          interval_mode;
  int          prelude_steps;
  logic        prelude = 1'b0;
  int          errors = 0;
  int          checked_pairs = 0;
  int          checked_frames = 0;
  int          cycle = 0;
  int          fed = 0;
  int          step_index = 0;
  int          worst_transform = 0;
  int          overruns = 0;
  logic        feeding = 1'b1;

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  // inputs change 1 ns after the edge, so gated registers never see them at the edge
  task automatic next_cycle;
    @(posedge clk_core);
    #1;
  endtask

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // samples allowed before the next disabled step, so the buffer is empty when the lane is disabled
  function automatic int feed_limit(input int from_step);
    int limit;
    limit = 0;
    for (int s = 0; s < STEPS; s++) begin
      if (s >= from_step && steps[s] == 1'b0) begin
        break;
      end
      if (steps[s] == 1'b1) begin
        limit += 2;
      end
    end
    return limit;
  endfunction

  // front end: mission rate of 128 samples in 652 cycles, or one sample every 5 cycles
  initial begin : front_end
    int gap;
    @(posedge rst_n);
    repeat (4) next_cycle();
    forever begin
      gap = interval_mode == 5 ? 5 : ((652 * (fed + 1)) / 128 - (652 * fed) / 128);
      repeat (gap - 1) next_cycle();
      if (prelude && cfg_enable) begin
        in_iq = $urandom();
        in_valid = 1'b1;
        in_sync = 1'b0;
      end else if (feeding && cfg_enable && fed < feed_limit(step_index)) begin
        in_iq = samples[fed];
        in_valid = 1'b1;
        in_sync = (fed >= sync_word[0] && fed < sync_word[0] + 3);
        fed++;
      end
      next_cycle();
      in_valid = 1'b0;
      in_iq = 32'hxxxx_xxxx;
    end
  end

  // lockstep steps, taps 0 to 7 on the eight cycles after coef_step
  initial begin : stepper
    int since;
    @(posedge rst_n);
    #1;
    since = 100;

    // traffic before a reset that falls on the last prelude step, with samples still arriving
    if (prelude_steps > 0) begin
      prelude = 1'b1;
      cfg_enable = 1'b1;
      for (int s = 0; s < prelude_steps; s++) begin
        next_cycle();
        since++;
        while (!(stat_ready && since >= 10)) begin
          next_cycle();
          since++;
        end
        if (s == prelude_steps - 1) begin
          rst_n = 1'b0;
          next_cycle();
        end
        coef_step = 1'b1;
        next_cycle();
        coef_step = 1'b0;
        for (int t = 0; t < 8; t++) begin
          coef_data = coef[t * 64 + s % 64];
          if (s == prelude_steps - 1 && t == 3) begin
            rst_n = 1'b1;
            prelude = 1'b0;
          end
          next_cycle();
        end
        coef_data = 32'hxxxx_xxxx;
        since = 9;
      end
    end

    for (int s = 0; s < STEPS; s++) begin
      step_index = s;
      if (steps[s] == 1'b1) begin
        cfg_enable = 1'b1;
        next_cycle();
        since++;
        while (!(stat_ready && since >= 10)) begin
          next_cycle();
          since++;
        end
      end else begin
        cfg_enable = 1'b0;
        repeat (11) next_cycle();
      end
      coef_step = 1'b1;
      next_cycle();
      coef_step = 1'b0;
      for (int t = 0; t < 8; t++) begin
        coef_data = coef[t * 64 + s % 64];
        next_cycle();
      end
      coef_data = 32'hxxxx_xxxx;
      since = 9;
    end
    step_index = STEPS;
  end

  // stat_sync two cycles after each coef_step
  logic [1:0] last_sync = 2'b00;

  always @(posedge clk_core) begin
    if (coef_step && !prelude && rst_n && steps[step_index] == 1'b1) begin
      fork
        begin : sync_check
          int popped;
          logic [1:0] want;
          popped = 0;
          for (int s = 0; s < step_index; s++) begin
            popped += steps[s];
          end
          want[0] = (2 * popped == sync_word[0]);
          want[1] = (2 * popped + 1 == sync_word[0]);
          #1;
          if (stat_sync !== last_sync) begin
            fail($sformatf("stat_sync changed one cycle after coef_step at step %0d", popped));
          end
          next_cycle();
          last_sync = want;
          if (stat_sync !== want) begin
            fail($sformatf("stat_sync %b, expected %b at step %0d", stat_sync, want, popped));
          end
        end
      join_none
    end
  end

  // pair updates against the model; frames that owe pairs queue in order, so a late frame is still checked
  int out_queue [$];
  int out_pair = 0;
  int last_valid_cycle = -100;
  int frame_end [FRAMES];

  task automatic close_frames;
    foreach (out_queue[i]) begin
      fail($sformatf("frame %0d gave %0d pairs, expected 64", out_queue[i], i == 0 ? out_pair : 0));
    end
  endtask

  // control outputs are known whenever reset is off
  always @(posedge clk_core) begin
    if (rst_n) begin
      assert (!$isunknown({upd_valid, stat_ready, stat_overrun, stat_sync}))
      else fail($sformatf("control output unknown: upd_valid %b stat_ready %b stat_overrun %b stat_sync %b", upd_valid,
                          stat_ready, stat_overrun, stat_sync));
    end
  end

  always @(posedge clk_core) begin
    int frame;
    if (prelude || !rst_n) begin
      last_valid_cycle = -100;
    end else if (coef_step && step_index % 64 == 63 && frame_kind[step_index / 64] != 2'd0) begin
      out_queue.push_back(step_index / 64);
      frame_end[step_index / 64] = cycle;
    end
    if (rst_n && !prelude && upd_valid) begin
      if (cycle - last_valid_cycle < cfg_pace + 1) begin
        fail($sformatf("pairs %0d cycles apart", cycle - last_valid_cycle));
      end
      last_valid_cycle = cycle;
      if (out_queue.size() == 0) begin
        fail("pair update with no frame to send");
      end else begin
        frame = out_queue[0];
        if (upd_pair != 6'(out_pair)) begin
          fail($sformatf("frame %0d pair %0d, expected pair %0d", frame, upd_pair, out_pair));
        end
        if (frame_kind[frame] == 2'd1) begin
          if (upd_power !== expected[64 * frame + out_pair]) begin
            fail($sformatf("frame %0d pair %0d power %011h, expected %011h", frame, out_pair, upd_power,
                           expected[64 * frame + out_pair]));
          end
          checked_pairs++;
        end
        if (out_pair == 63) begin
          $display("frame %0d transform %0d cycles", frame, cycle - frame_end[frame]);
          if (cycle - frame_end[frame] > worst_transform) begin
            worst_transform = cycle - frame_end[frame];
          end
          if (cfg_pace == 3'd4 && cycle - frame_end[frame] > TRANSFORM_LIMIT) begin
            fail($sformatf("frame %0d transform took %0d cycles", frame, cycle - frame_end[frame]));
          end
          if (frame_kind[frame] == 2'd1) begin
            checked_frames++;
          end
          void'(out_queue.pop_front());
          out_pair = 0;
        end else begin
          out_pair++;
        end
      end
    end
    if (rst_n && !prelude && stat_overrun) begin
      overruns++;
    end
  end

  initial begin : main
    if (!$value$plusargs("vectors=%s", vectors)) begin
      vectors = "vectors";
    end
    if (!$value$plusargs("interval=%d", interval_mode)) begin
      interval_mode = 0;
    end
    if (!$value$plusargs("prelude=%d", prelude_steps)) begin
      prelude_steps = 0;
    end
    if (!$value$plusargs("pace=%d", cfg_pace)) begin
      cfg_pace = 3'd4;
    end
    $readmemh({vectors, "/coef.hex"}, coef);
    $readmemh({vectors, "/samples.hex"}, samples);
    $readmemh({vectors, "/steps.hex"}, steps);
    $readmemh({vectors, "/frames.hex"}, frame_kind);
    $readmemh({vectors, "/expected.hex"}, expected);
    $readmemh({vectors, "/sync.hex"}, sync_word);
    // a two-state simulator fills a missing file with zeros
    if (coef.sum() with (int'(item != 32'd0)) == 0 || expected.sum() with (int'(item != 44'd0)) == 0
        || steps[0] !== 1'b1 || $isunknown(samples[feed_limit(STEPS) - 1])) begin
      $fatal(1, "FAIL lane: vectors missing in %s", vectors);
    end

    repeat (5) next_cycle();
    rst_n = 1'b1;

    wait (step_index == STEPS);
    repeat (700) next_cycle();
    close_frames();

    // overrun: ten samples with no step, the last two are dropped
    if (overruns != 0) begin
      fail($sformatf("%0d overruns in normal traffic", overruns));
    end
    feeding = 1'b0;
    cfg_enable = 1'b1;
    repeat (20) next_cycle();
    for (int n = 0; n < 10; n++) begin
      in_iq = 32'h0001_0002;
      in_valid = 1'b1;
      next_cycle();
      in_valid = 1'b0;
      repeat (4) next_cycle();
    end
    repeat (3) next_cycle();
    if (overruns != 2) begin
      fail($sformatf("%0d overrun pulses for 10 samples into an empty buffer, expected 2", overruns));
    end
    if (!stat_ready) begin
      fail("stat_ready low with a full buffer");
    end
    cfg_enable = 1'b0;
    repeat (3) next_cycle();
    if (stat_ready) begin
      fail("stat_ready high after the lane was disabled");
    end

    if (checked_frames < 5) begin
      fail($sformatf("only %0d frames checked", checked_frames));
    end
    $display("FIGURE lane_transform_cycles %0d", worst_transform);
    $display("FIGURE lane_checked_pairs %0d", checked_pairs);
    if (errors == 0) begin
      $display("PASS lane: %0d frames, %0d pairs checked, worst transform %0d cycles", checked_frames, checked_pairs,
               worst_transform);
      $finish;
    end else begin
      $fatal(1, "FAIL lane: %0d errors", errors);
    end
  end

  initial begin : watchdog
    #(8.51 * 64 * 14 * 800);
    $fatal(1, "FAIL lane: timeout");
  end

endmodule
