`timescale 1ns/1ps

module rssi_resets_tb;

  `include "mapper_ports.svh"

  localparam int SWEEP_CYCLES = 512;
  localparam int SWEEP_LIMIT = 520;
  localparam int ACK_FALL_EDGES = 4;
  localparam int MAX_EPOCHS = 4;

  string   scenario;
  int      epochs;
  int      epoch;
  int      epoch_records [MAX_EPOCHS];
  int      epoch_contexts [MAX_EPOCHS];
  int      epoch_frames [MAX_EPOCHS];
  int      epoch_first_beat [MAX_EPOCHS + 1];
  int      epoch_first_context [MAX_EPOCHS + 1];
  int      trigger_beat [MAX_EPOCHS];
  int      ack_edges;
  logic    pulse_csr;
  int      final_slot_skip [4];
  int      final_read_skip [4];

  // core reset: its edges, the end of the clear sweep, and the time before which csr_ack must not rise
  realtime core_asserted_at;
  realtime core_released_at;
  longint  sweep_end_cycle;
  realtime ack_quiet_until;
  int      core_reset_edges;
  logic    core_port_reported;
  realtime csr_asserted_at;
  logic    csr_port_reported;

  initial begin
    core_asserted_at = 0.0;
    core_released_at = 0.0;
    sweep_end_cycle = 0;
    ack_quiet_until = 0.0;
    core_reset_edges = 0;
    core_port_reported = 1'b0;
    csr_asserted_at = 0.0;
    csr_port_reported = 1'b0;
  end

  // no transfer and reset values at the core's ports while it is in reset
  always @(posedge clk_core) begin
    if (!rst_core_n && $realtime - core_asserted_at > 0.5 && !core_port_reported
        && (ctx_ready !== 1'b0 || res_valid !== 1'b0 || res_last !== 1'b0 || res_data !== 64'd0)) begin
      fail($sformatf("in core reset: ctx_ready %b res_valid %b res_last %b res_data %h",
                     ctx_ready, res_valid, res_last, res_data));
      core_port_reported = 1'b1;
    end
    if (ctx_valid && ctx_ready && (!rst_core_n || cycle < sweep_end_cycle))
      fail("context write taken during core reset or its clear sweep");
  end

  // csr_ack falls within four clk_csr cycles of a core reset and rises for no request until the sweep ends
  logic csr_ack_last;

  always @(posedge clk_csr) begin
    csr_ack_last <= csr_ack;
    if (!rst_core_n) begin
      core_reset_edges++;
      if (csr_ack === 1'b1 && core_reset_edges > ACK_FALL_EDGES)
        fail($sformatf("csr_ack still high %0d clk_csr cycles into core reset", core_reset_edges));
    end
    if (csr_ack === 1'b1 && csr_ack_last !== 1'b1 && $realtime < ack_quiet_until)
      fail("csr_ack rose during core reset or its clear sweep");
  end

  // csr_ack and csr_rdata are 0 while rst_csr_n is low
  always @(clk_csr) begin
    if (!rst_csr_n && $realtime - csr_asserted_at > 0.5 && !csr_port_reported
        && (csr_ack !== 1'b0 || csr_rdata !== 32'd0)) begin
      fail($sformatf("in register-port reset: csr_ack %b csr_rdata %h", csr_ack, csr_rdata));
      csr_port_reported = 1'b1;
    end
  end

  // resets, asserted off the clock edges as asynchronous resets come
  task automatic assert_core();
    @(posedge clk_core);
    #(core_period_ns * 0.55);
    rst_core_n = 1'b0;
    core_asserted_at = $realtime;
    core_reset_edges = 0;
    core_port_reported = 1'b0;
    ack_quiet_until = 1.0e15;

    // a record in progress ends here; the next beats are the next epoch's
    expected_next = epoch_first_beat[epoch + 1];
    expected_end = epoch_first_beat[epoch + 2];
  endtask

  // released a little after an edge; the first cycle after it is the one that the next edge closes, and
  // lane 0 takes a sample at that edge
  task automatic release_core(input int hold_cycles);
    repeat (hold_cycles - 1) @(posedge clk_core);
    #(core_period_ns * 0.2);
    if (!streaming) fail("no sample stream at the core reset's release");
    stream_base_index = stream_index;
    stream_base_cycle = cycle;
    @(posedge clk_core);
    #(core_period_ns * 0.4);
    rst_core_n = 1'b1;
    core_released_at = $realtime;
    sweep_end_cycle = cycle + SWEEP_CYCLES;
    ack_quiet_until = $realtime + SWEEP_CYCLES * core_period_ns;
  endtask

  task automatic assert_csr();
    @(negedge clk_csr);
    rst_csr_n = 1'b0;
    csr_asserted_at = $realtime;
    csr_port_reported = 1'b0;
  endtask

  task automatic release_csr(input int hold_cycles);
    repeat (hold_cycles) @(posedge clk_csr);
    #(csr_period_ns * 0.2);
    rst_csr_n = 1'b1;
  endtask

  // clk_csr edges from now until csr_ack is high, seen a fifth of a period after each edge
  task automatic count_ack_edges(output int edges);
    edges = 0;
    do begin
      @(posedge clk_csr);
      #(csr_period_ns * 0.2);
      edges++;
    end while (csr_ack !== 1'b1 && edges < CSR_WAIT);
  endtask

  task automatic check_ack_edges(input int edges, input string what);
    $display("resets %s: csr_ack after %0d clk_csr cycles", what, edges);
    if (edges > ack_edges) fail($sformatf("%s: csr_ack after %0d clk_csr cycles, limit %0d", what, edges, ack_edges));
  endtask

  // the acknowledge of a request that waited through a core reset comes once the sweep has ended
  task automatic check_ack_after_sweep(input string what);
    real after;
    after = (csr_ack_rise - core_released_at) / core_period_ns;
    $display("resets %s: csr_ack %0.1f core cycles after the core reset's release", what, after);
    if (after < SWEEP_CYCLES || after > SWEEP_LIMIT + 8 * csr_period_ns / core_period_ns)
      fail($sformatf("%s: csr_ack %0.1f core cycles after the release, expected %0d to %0d and 8 clk_csr cycles",
                     what, after, SWEEP_CYCLES, SWEEP_LIMIT));
  endtask

  task automatic check_reset_registers(input logic [31:0] coef_address, input string when);
    csr_expect(CTRL, 32'd0, when);
    csr_expect(STATUS, 32'd0, when);
    csr_expect(COEF_ADDR, coef_address, when);
    csr_expect(FRAMES, 32'd0, when);
    for (int carrier = 0; carrier < 4; carrier++) begin
      csr_expect(SLOT_SKIP + 12'(4 * carrier), 32'd0, when);
      csr_expect(READ_SKIP + 12'(4 * carrier), 32'd0, when);
      csr_expect(OVERRUN + 12'(4 * carrier), 32'd0, when);
    end
  endtask

  task automatic wait_beats(input int beats);
    longint limit;
    limit = cycle + 80 * FRAME_CYCLES;
    while (expected_next < beats && cycle < limit) core_tick();
    if (expected_next < beats) fail($sformatf("%0d result beats before the reset, expected %0d", expected_next, beats));
  endtask

  // an epoch: its contexts, the first of them possibly already sent, then the run and its samples
  task automatic begin_epoch(input int number, input int first_context);
    epoch = number;
    expected_end = epoch_first_beat[number + 1];
    for (int index = epoch_first_context[number] + first_context; index < epoch_first_context[number + 1]; index++)
      ctx_write(contexts[index]);
    stop_stream();
    csr_write_word(CTRL, 32'hF1);
    csr_expect(CTRL, 32'hF1, "after the run starts");
    start_epoch(number, longint'(epoch_frames[number]) * FRAME_SAMPLES);
  endtask

  // a core reset in mid-traffic: kind 0 with a register read raised in the reset, kind 1 with one
  // acknowledged and held, kind 2 with the port idle and a write in the first cycle after the release;
  // a context write and lane samples come in the first cycle after it
  task automatic core_reset_in_traffic(input int kind);
    logic [31:0] rdata;
    longint taken_cycle;
    longint release_cycle;
    int waited;
    string what;
    what = $sformatf("core reset %0d", kind);

    if (kind == 1) begin
      csr_tick();
      csr_raise(1'b0, CTRL, 32'd0);
      csr_wait_ack(rdata);
      if (rdata !== 32'hF1) fail($sformatf("%s: CTRL reads %h before the reset", what, rdata));
    end
    wait_beats(epoch_first_beat[epoch] + trigger_beat[epoch]);

    $display("resets %s: asserted in frame %0d of the epoch, at result beat %0d", what, stream_index / FRAME_SAMPLES,
             expected_next - epoch_first_beat[epoch]);
    fork
      if (pulse_csr) begin
        #(core_period_ns * 3);
        assert_csr();
        release_csr(4);
      end
      begin
        assert_core();
        release_core(40);
        release_cycle = cycle;
        if (kind == 2) csr_raise(1'b1, COEF_ADDR, 32'h0AA);
        ctx_send(contexts[epoch_first_context[epoch + 1]], taken_cycle);
      end
      if (kind == 0) begin
        wait (rst_core_n === 1'b0);
        csr_tick();
        csr_raise(1'b0, SLOT_SKIP + 12'h8, 32'd0);
        csr_wait_ack(rdata);
        csr_lower();
      end
      if (kind == 1) begin
        waited = 0;
        wait (rst_core_n === 1'b0);
        while (csr_ack_seen && waited < CSR_WAIT) begin
          csr_tick();
          waited++;
        end
        csr_wait_ack(rdata);
        csr_lower();
      end
    join
    $display("resets %s: first context write taken %0d cycles after the release", what, taken_cycle - release_cycle);
    if (taken_cycle - release_cycle > SWEEP_LIMIT)
      fail($sformatf("%s: context write taken %0d cycles after the release, limit %0d", what,
                     taken_cycle - release_cycle, SWEEP_LIMIT));

    if (kind == 2) begin
      csr_wait_ack(rdata);
      check_ack_after_sweep(what);
      csr_lower();
      check_reset_registers(32'h0AA, $sformatf("after %s", what));
    end else begin
      check_ack_after_sweep(what);
      if (rdata !== 32'd0) fail($sformatf("%s: the waiting read returns %h, expected the reset value 0", what, rdata));
      check_reset_registers(32'd0, $sformatf("after %s", what));
    end
  endtask

  // the register port reset alone while the coefficients load, twice with a write waiting through it,
  // seen at one and at two edges before, and once with the next write in the first cycle after it
  task automatic load_with_csr_resets();
    logic [31:0] rdata;
    int edges;
    csr_write_word(COEF_ADDR, 32'd0);
    for (int word = 0; word < COEF_WORDS; word++) begin
      if (word == 100 || word == 200) begin
        csr_tick();
        csr_raise(1'b1, COEF_DATA, coef_words[word]);
        repeat (word / 100) @(posedge clk_csr);
        assert_csr();
        release_csr(3);
        count_ack_edges(edges);
        check_ack_edges(edges, $sformatf("register-port reset %0d edges into a write", word / 100));
        csr_wait_ack(rdata);
        csr_lower();
        csr_expect(COEF_ADDR, word + 1, $sformatf("register-port reset %0d edges into a write", word / 100));

        // a write taken twice is reported above; the load goes on from the right word
        csr_write_word(COEF_ADDR, word + 1);
      end else if (word == 300) begin
        csr_tick();
        assert_csr();
        release_csr(3);
        csr_raise(1'b1, COEF_DATA, coef_words[word]);
        count_ack_edges(edges);
        check_ack_edges(edges, "register-port reset, write in the first cycle after it");
        csr_wait_ack(rdata);
        csr_lower();
        csr_expect(COEF_ADDR, word + 1, "register-port reset, write in the first cycle after it");
        csr_write_word(COEF_ADDR, word + 1);
      end else begin
        csr_write_word(COEF_DATA, coef_words[word]);
      end
    end

    // 512 writes, each taken once, bring the address back to 0
    csr_expect(COEF_ADDR, 32'd0, "after the coefficients");
  endtask

  // the register port reset alone in mid-traffic: kind 0 with a read acknowledged and held, kind 1 idle
  // with a read in the first cycle after it
  task automatic csr_reset_in_traffic(input int kind, input int beat);
    logic [31:0] rdata;
    longint frames_before;
    int edges;
    string what;
    what = $sformatf("register-port reset %0d in traffic", kind);

    wait_beats(beat);
    $display("resets %s: asserted in frame %0d of the epoch, at result beat %0d", what, stream_index / FRAME_SAMPLES,
             expected_next);
    csr_tick();
    if (kind == 0) begin
      frames_before = stream_index / FRAME_SAMPLES;
      csr_raise(1'b0, FRAMES, 32'd0);
      csr_wait_ack(rdata);
      assert_csr();
      release_csr(3);
      count_ack_edges(edges);
      check_ack_edges(edges, what);
      csr_wait_ack(rdata);
      if (rdata < frames_before - 1 || rdata > stream_index / FRAME_SAMPLES)
        fail($sformatf("%s: FRAMES reads %0d, expected %0d to %0d", what, rdata, frames_before - 1,
                       stream_index / FRAME_SAMPLES));
      csr_lower();
    end else begin
      assert_csr();
      release_csr(3);
      csr_raise(1'b0, CTRL, 32'd0);
      count_ack_edges(edges);
      check_ack_edges(edges, what);
      csr_wait_ack(rdata);
      if (rdata !== 32'hF1) fail($sformatf("%s: CTRL reads %h, expected f1", what, rdata));
      csr_lower();
    end
    csr_expect(COEF_ADDR, 32'd0, $sformatf("after %s", what));
  endtask

  task automatic finish_epoch();
    longint limit;
    limit = cycle + longint'(epoch_frames[epoch] + 20) * FRAME_CYCLES;
    while ((streaming || expected_next < expected_end) && cycle < limit) core_tick();
    repeat (2000) core_tick();
    if (expected_next != expected_end)
      fail($sformatf("%0d result beats of the last epoch, expected %0d", expected_next - epoch_first_beat[epoch],
                     expected_end - epoch_first_beat[epoch]));
    csr_expect(FRAMES, epoch_frames[epoch], "at the end");
    csr_expect(CTRL, 32'hF1, "at the end");
    for (int carrier = 0; carrier < 4; carrier++) begin
      csr_expect(SLOT_SKIP + 12'(4 * carrier), final_slot_skip[carrier], "at the end");
      csr_expect(READ_SKIP + 12'(4 * carrier), final_read_skip[carrier], "at the end");
      csr_expect(OVERRUN + 12'(4 * carrier), 32'd0, "at the end");
    end
  endtask

  initial begin
    read_inputs();
    if (!$value$plusargs("scenario=%s", scenario)) fail("no +scenario=");
    if (!$value$plusargs("epochs=%d", epochs) || epochs < 1 || epochs > MAX_EPOCHS) fail("no +epochs=");
    if (!$value$plusargs("ack_edges=%d", ack_edges)) ack_edges = 9;
    pulse_csr = scenario == "both";
    epoch_first_beat[0] = 0;
    epoch_first_context[0] = 0;
    for (int number = 0; number < MAX_EPOCHS; number++) begin
      epoch_records[number] = 0;
      epoch_contexts[number] = 0;
      epoch_frames[number] = 0;
      trigger_beat[number] = 0;
      if (number < epochs) begin
        void'($value$plusargs($sformatf("records%0d=%%d", number), epoch_records[number]));
        void'($value$plusargs($sformatf("contexts%0d=%%d", number), epoch_contexts[number]));
        void'($value$plusargs($sformatf("frames%0d=%%d", number), epoch_frames[number]));
        void'($value$plusargs($sformatf("trigger%0d=%%d", number), trigger_beat[number]));
      end
      epoch_first_beat[number + 1] = epoch_first_beat[number] + epoch_records[number] * RECORD_BEATS;
      epoch_first_context[number + 1] = epoch_first_context[number] + epoch_contexts[number];
    end
    for (int carrier = 0; carrier < 4; carrier++) begin
      final_slot_skip[carrier] = 0;
      final_read_skip[carrier] = 0;
      void'($value$plusargs($sformatf("slot_skip%0d=%%d", carrier), final_slot_skip[carrier]));
      void'($value$plusargs($sformatf("read_skip%0d=%%d", carrier), final_read_skip[carrier]));
    end
    expected_end = epoch_first_beat[1];
    $display("resets scenario %s: %0d epochs, %0d records expected in all", scenario, epochs,
             epoch_first_beat[epochs] / RECORD_BEATS);

    release_resets();
    if (scenario == "csr") begin
      load_with_csr_resets();
      begin_epoch(0, 0);
      csr_reset_in_traffic(0, 5 * RECORD_BEATS + 30);
      csr_reset_in_traffic(1, 20 * RECORD_BEATS + 10);
      finish_epoch();
    end else begin
      load_coefficients(0);
      csr_expect(COEF_ADDR, 32'd0, "after the coefficients");
      begin_epoch(0, 0);

      // registers away from their reset values before the first reset
      csr_write_word(COEF_ADDR, 32'h155);
      wait_beats(1);
      csr_expect(COEF_ADDR, 32'h155, "before the resets");
      csr_expect(STATUS, 32'hE, "before the resets");
      csr_expect(SLOT_SKIP + 12'h8, 32'd1, "before the resets");

      for (int number = 0; number + 1 < epochs; number++) begin
        core_reset_in_traffic(number % 3);
        begin_epoch(number + 1, 1);
      end
      finish_epoch();
    end
    finished = 1'b1;
  end

  initial begin
    @(posedge finished);
    if (errors == 0) $display("RESETS PASS");
    else $display("RESETS FAIL: %0d checks failed", errors);
    $finish;
  end

endmodule
