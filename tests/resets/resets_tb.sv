`timescale 1ns/1ps

module rssi_resets_tb;

  `include "mapper_ports.svh"

  localparam int SWEEP_CYCLES = 512;
  localparam int SWEEP_LIMIT = 520;
  localparam int ACK_FALL_EDGES = 4;
  localparam int MAX_EPOCHS = 4;

  string   scenario;
  int      handshake_state;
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

  // four-phase handshake at every clk_csr edge: csr_ack rises only for a request that the port has seen
  // high at the edge before, and once high it falls only after csr_req is low, unless a reset has come
  // since it rose
  logic csr_req_sampled;
  logic csr_req_before;

  initial csr_req_sampled = 1'b0;

  always @(posedge clk_csr) begin
    csr_req_before = csr_req_sampled;
    csr_req_sampled = csr_req;
    #0.1;
    if (rst_csr_n && csr_ack === 1'b1 && csr_ack_last !== 1'b1 && csr_req_before !== 1'b1)
      fail("csr_ack rose with csr_req low at the clk_csr edge before");
    if (rst_csr_n && rst_core_n && csr_ack === 1'b0 && csr_ack_last === 1'b1 && csr_req_sampled === 1'b1
        && csr_asserted_at < csr_ack_rise && core_asserted_at < csr_ack_rise)
      fail("csr_ack fell while csr_req was high");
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
  // every lane takes a sample at that edge
  task automatic release_core(input int hold_cycles);
    repeat (hold_cycles - 1) @(posedge clk_core);
    #(core_period_ns * 0.2);
    if (!streaming) fail("no sample stream at the core reset's release");
    stream_across_release();
    @(posedge clk_core);
    #(core_period_ns * 0.4);
    rst_core_n = 1'b1;
    core_released_at = $realtime;
    sweep_end_cycle = cycle + SWEEP_CYCLES;
    ack_quiet_until = $realtime + SWEEP_CYCLES * core_period_ns;
  endtask

  task automatic assert_csr_now();
    rst_csr_n = 1'b0;
    csr_asserted_at = $realtime;
    csr_port_reported = 1'b0;
  endtask

  task automatic assert_csr();
    @(negedge clk_csr);
    assert_csr_now();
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

  // a request that the port first samples at a later edge than the third after the release has that many
  // more cycles
  task automatic check_ack_edges(input int edges, input string what, input int later = 0);
    $display("resets %s: csr_ack after %0d clk_csr cycles", what, edges);
    if (edges > ack_edges + later)
      fail($sformatf("%s: csr_ack after %0d clk_csr cycles, limit %0d", what, edges, ack_edges + later));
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

    // the host may change the other inputs once csr_ack is high; the request that the core executes after
    // the sweep is still the captured read
    if (kind == 1) begin
      csr_tick();
      csr_raise(1'b0, CTRL, 32'd0);
      csr_wait_ack(rdata);
      if (rdata !== 32'hF1) fail($sformatf("%s: CTRL reads %h before the reset", what, rdata));
      csr_raise(1'b1, COEF_ADDR, 32'h0AA);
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

  // handshake states at a register-port reset; csr_edge numbers the clk_csr edges, and the times of the
  // last clk_csr and clk_core edges and of the last csr_ack fall place the reset within a state
  localparam int STATES = 8;

  function automatic string state_name(input int state);
    case (state)
      0: return "idle";
      1: return "raised";
      2: return "captured";
      3: return "executed";
      4: return "acknowledged";
      5: return "lowered";
      6: return "renewed";
      7: return "held-lowered";
      default: return "none";
    endcase
  endfunction

  longint  csr_edge;
  realtime csr_edge_at;
  longint  ack_rise_edge;
  realtime ack_fall_at;
  realtime core_edge_at;

  initial begin
    csr_edge = 0;
    csr_edge_at = 0.0;
    ack_rise_edge = -1;
    ack_fall_at = 0.0;
    core_edge_at = 0.0;
  end

  always @(posedge clk_csr) begin
    csr_edge = csr_edge + 1;
    csr_edge_at = $realtime;
  end

  always @(posedge csr_ack) ack_rise_edge = csr_edge;
  always @(negedge csr_ack) ack_fall_at = $realtime;
  always @(posedge clk_core) core_edge_at = $realtime;

  // the request of a case: a coefficient write, whose every execution increments COEF_ADDR, or a read of
  // COEF_ADDR
  task automatic raise_request(input logic write, input logic [31:0] wdata);
    if (write) csr_raise(1'b1, COEF_DATA, wdata);
    else csr_raise(1'b0, COEF_ADDR, 32'd0);
  endtask

  // the first clk_core edge after a time
  function automatic realtime core_edge_after(input realtime at);
    realtime next;
    next = core_edge_at + core_period_ns;
    while (next <= at) next = next + core_period_ns;
    return next;
  endfunction

  // clk_csr cycles until the next clk_csr edge comes at least 2 ns before a clk_core edge
  task automatic tick_to_capture_phase();
    int ticks;
    ticks = 0;
    do begin
      csr_tick();
      ticks++;
    end while (core_edge_after(csr_edge_at + csr_period_ns) - (csr_edge_at + csr_period_ns) < 2.0 && ticks < 64);
    if (ticks == 64) fail("no clk_csr edge 2 ns before a clk_core edge");
  endtask

  // reset asserted 1 ns after the clk_csr edge that has captured the request and before the next clk_core
  // edge, so that the core cannot have begun to execute it
  task automatic assert_after_capture(input string what);
    realtime captured_at;
    realtime core_next;
    realtime delay;
    @(posedge clk_csr);
    captured_at = $realtime;
    core_next = core_edge_after(captured_at);
    delay = (core_next - captured_at) / 2.0;
    if (delay > 1.0) delay = 1.0;
    #(delay);
    assert_csr_now();
    $display("resets %s: reset asserted %0.3f ns after the clk_csr edge that captured the request, %0.3f ns before the next clk_core edge",
             what, delay, core_next - captured_at - delay);
  endtask

  // the case's request with the clk_csr and clk_core phases of an identical request before it: the probe
  // gives the edges from capture to csr_ack, the case's request is captured 8 k edges after the probe's
  // (8 clk_csr cycles are 47.004 clk_core cycles, so the phases differ by 0.03 ns for each k) and the reset
  // is asserted after the last clk_core edge before the edge at which csr_ack would rise; the core acts
  // only at clk_core edges, so the request has taken effect and csr_ack is still low
  task automatic assert_before_ack(input logic write, input logic [31:0] wdata, input string what);
    logic [31:0] rdata;
    longint probe_capture;
    longint capture;
    int probe_edges;
    realtime ack_at;
    realtime core_last;

    csr_tick();
    probe_capture = csr_edge + 1;
    raise_request(write, wdata);
    csr_wait_ack(rdata);
    probe_edges = ack_rise_edge - probe_capture;
    csr_lower();

    capture = probe_capture + 8 * ((csr_edge + 2 - probe_capture + 7) / 8);
    while (csr_edge < capture - 1) csr_tick();
    raise_request(write, wdata);
    while (csr_edge < capture + probe_edges - 1) csr_tick();
    ack_at = csr_edge_at + csr_period_ns;
    core_last = core_edge_after($realtime);
    while (core_last + core_period_ns < ack_at) core_last = core_last + core_period_ns;
    if (core_last >= ack_at) fail($sformatf("%s: no clk_core edge between the capture and csr_ack", what));
    #(core_last + (ack_at - core_last) / 2.0 - $realtime);
    if (csr_ack !== 1'b0) fail($sformatf("%s: csr_ack already high, the state is not reached", what));
    assert_csr_now();
    $display("resets %s: probe acknowledged %0d clk_csr edges after its capture; reset asserted %0d edges after the capture, %0.3f ns after the last clk_core edge before the edge at which csr_ack would rise",
             what, probe_edges, csr_edge - capture, (ack_at - core_last) / 2.0);
  endtask

  // times of the lane 0 samples while recorded, to bound what OVERRUN[0] can count
  logic    recording_samples;
  realtime lane0_sample_at [$];

  initial recording_samples = 1'b0;

  always @(posedge clk_core) if (recording_samples && lane_valid[0] === 1'b1) lane0_sample_at.push_back($realtime);

  // a write that clears OVERRUN[0], captured and held through a reset of 20 clk_csr cycles while lane 0
  // overruns (lanes 0 and 1 enabled, samples on lane 0 only, so no step starts); the clear takes effect
  // after rst_csr_n rises, so OVERRUN[0], read next, counts no more drops than lane 0 samples came from
  // a little before the rise until the read's csr_ack
  task automatic clear_through_reset();
    logic [31:0] count;
    logic [31:0] rdata;
    int edges;
    int samples;
    realtime released_at;
    string what;
    what = "state captured, write clearing OVERRUN[0] while lane 0 overruns";

    lanes_driven = 4'b0001;
    csr_write_word(CTRL, 32'h31);
    repeat (20) csr_tick();
    csr_read_word(OVERRUN, count);
    $display("resets %s: OVERRUN[0] reads %0d before the reset", what, count);
    if (count == 0) fail($sformatf("%s: lane 0 does not overrun", what));

    tick_to_capture_phase();
    csr_raise(1'b1, OVERRUN, 32'd0);
    lane0_sample_at.delete();
    recording_samples = 1'b1;
    assert_after_capture(what);
    release_csr(20);
    released_at = $realtime;
    count_ack_edges(edges);
    check_ack_edges(edges, what);
    csr_wait_ack(rdata);
    csr_lower();

    csr_tick();
    csr_raise(1'b0, OVERRUN, 32'd0);
    csr_wait_ack(count);
    recording_samples = 1'b0;
    csr_lower();
    samples = 0;
    foreach (lane0_sample_at[index])
      if (lane0_sample_at[index] > released_at - 8 * core_period_ns && lane0_sample_at[index] < csr_ack_rise) samples++;
    $display("resets %s: OVERRUN[0] reads %0d after the reset, with %0d lane 0 samples from 8 cycles before the release to the read's csr_ack",
             what, count, samples);
    if (count > samples)
      fail($sformatf("%s: OVERRUN[0] reads %0d, more than the %0d samples since the release: the clear took effect in the reset",
                     what, count, samples));

    csr_write_word(CTRL, 32'hF0);
    csr_write_word(OVERRUN, 32'd0);
    lanes_driven = 4'hF;
  endtask

  // one request through a register-port reset that falls in the given state; a write's executions are
  // counted on COEF_ADDR, a read must return COEF_ADDR; variant 1 of state lowered lowers a request
  // captured and not executed, and in state held-lowered the variant is the clk_csr edge after the
  // release at which the port first samples the first request low
  task automatic reset_in_state(input int state, input logic write, input int variant, input logic [8:0] base);
    logic [31:0] rdata;
    logic [31:0] wdata;
    logic [31:0] address;
    int edges;
    int least;
    int most;
    logic held;
    int edges_before;
    string what;
    what = $sformatf("state %s, %s%s", state_name(state), write ? "coefficient write" : "read",
                     state == 7 ? $sformatf(", the first request low at clk_csr edge %0d after the release", variant)
                                : variant == 1 ? " captured and not executed" : "");
    edges_before = 0;
    wdata = 32'hC0DE0000 | 32'(base);
    held = 1'b1;
    least = write;
    most = write;

    // the request before the case goes to another address, so that a stale capture shows
    csr_write_word(COEF_ADDR, 32'(base));

    case (state)
      // idle, just after a handshake ended; the request comes in the first cycle after the release
      0: begin
        assert_csr();
        $display("resets %s: reset asserted %0.1f ns after csr_ack fell, with csr_req low", what,
                 csr_asserted_at - ack_fall_at);
        release_csr(3);
        raise_request(write, wdata);
      end

      // raised after one clk_csr edge and reset at the falling edge before the next
      1: begin
        csr_tick();
        raise_request(write, wdata);
        assert_csr();
        $display("resets %s: reset asserted %0.1f ns after csr_req rose, before any clk_csr edge sampled it", what,
                 csr_asserted_at - (csr_edge_at + 0.2 * csr_period_ns));
        release_csr(3);
      end

      2: begin
        tick_to_capture_phase();
        raise_request(write, wdata);
        assert_after_capture(what);
        release_csr(3);
      end

      3: begin
        assert_before_ack(write, wdata, what);
        if (write) base = base + 9'd1;
        release_csr(3);
      end

      // held high with csr_ack high; a read's inputs then turn into a coefficient write, as the host may
      // change them once csr_ack is high
      4: begin
        csr_tick();
        raise_request(write, wdata);
        csr_wait_ack(rdata);
        if (!write && rdata !== 32'(base)) fail($sformatf("%s: read %h before the reset, expected %h", what, rdata, base));
        if (!write) csr_raise(1'b1, COEF_DATA, ~wdata);
        assert_csr();
        $display("resets %s: reset asserted with csr_ack high since %0.1f ns", what, csr_asserted_at - csr_ack_rise);
        release_csr(3);
      end

      // lowered at the first clk_csr edge in the reset, after csr_ack rose or just after its capture
      5: begin
        tick_to_capture_phase();
        raise_request(write, wdata);
        if (variant == 1) begin
          assert_after_capture(what);
          least = 0;
        end else begin
          csr_wait_ack(rdata);
          assert_csr();
          $display("resets %s: reset asserted with csr_ack high", what);
        end
        csr_tick();
        csr_req = 1'b0;
        $display("resets %s: csr_req lowered %0.1f ns into the reset", what, $realtime - csr_asserted_at);
        release_csr(3);
        held = 1'b0;
      end

      // acknowledged, lowered for two clk_csr edges in the reset, and a new request raised in it: a second
      // coefficient write, or a read that must see the first write
      6: begin
        csr_tick();
        csr_raise(1'b1, COEF_DATA, ~wdata);
        csr_wait_ack(rdata);
        assert_csr();
        csr_tick();
        csr_req = 1'b0;
        csr_tick();
        csr_tick();
        raise_request(write, wdata);
        $display("resets %s: reset asserted with csr_ack high, csr_req low for two clk_csr edges in it, the new request raised %0.1f ns into it",
                 what, $realtime - csr_asserted_at);
        base = base + 9'd1;
        release_csr(3);
      end

      // acknowledged and held through the reset, then lowered so that the port first samples it low at
      // the variant's clk_csr edge after the release, and a read raised as soon as the host samples csr_ack
      // low: the host has seen csr_ack for the first request, and the interface leaves open whether it
      // must wait for csr_ack to rise again
      7: begin
        csr_tick();
        csr_raise(1'b1, COEF_DATA, ~wdata);
        csr_wait_ack(rdata);
        assert_csr();
        release_csr(3);
        repeat (variant - 1) csr_tick();
        $display("resets %s: reset asserted with csr_ack high, csr_req lowered to be sampled low first at clk_csr edge %0d after the release, with csr_ack %s",
                 what, variant, csr_ack === 1'b0 ? "still low" : "high again");
        csr_req = 1'b0;
        edges_before = variant;
        do begin
          csr_tick();
          edges_before++;
        end while (csr_ack_seen && edges_before < CSR_WAIT);
        edges_before--;
        raise_request(write, wdata);
        base = base + 9'd1;
      end

      default: fail($sformatf("no state %0d", state));
    endcase

    // after the release: csr_ack within the bound for a request that is high, none for one that is gone
    if (held) begin
      count_ack_edges(edges);
      check_ack_edges(edges + edges_before, what, edges_before > 2 ? edges_before - 2 : 0);
      csr_wait_ack(rdata);
      if (!write && rdata !== 32'(base)) fail($sformatf("%s: read %h after the reset, expected %h", what, rdata, base));
      csr_lower();
    end else begin
      for (int edge_count = 0; edge_count < ack_edges + 4; edge_count++) begin
        csr_tick();
        if (csr_ack !== 1'b0) fail($sformatf("%s: csr_ack %b %0d clk_csr cycles after the release with csr_req low",
                                             what, csr_ack, edge_count + 1));
      end
    end

    csr_read_word(COEF_ADDR, address);
    $display("resets %s: COEF_ADDR %h after the reset, expected %h%s%s", what, address, 32'(base) + least,
             least == most ? "" : $sformatf(" or %h", 32'(base) + most),
             write ? $sformatf(", %0d executions of the write", int'(address) - int'(base)) : "");
    if (address < 32'(base) + least || address > 32'(base) + most)
      fail($sformatf("%s: COEF_ADDR %h after the reset, expected %h%s", what, address, 32'(base) + least,
                     least == most ? "" : $sformatf(" or %h", 32'(base) + most)));
  endtask

  // each handshake state alone in its own run, a write and a read (or two writes for state lowered)
  task automatic handshake_case(input int state);
    string when;
    when = $sformatf("after the resets in state %s", state_name(state));
    csr_write_word(CTRL, 32'hF0);
    if (state == 5) begin
      reset_in_state(state, 1'b1, 0, 9'h0A5);
      reset_in_state(state, 1'b1, 1, 9'h15A);
    end else if (state == 2) begin
      reset_in_state(state, 1'b1, 0, 9'h0A5);
      reset_in_state(state, 1'b0, 0, 9'h15A);
      clear_through_reset();
    end else if (state == 7) begin
      for (int edge_number = 1; edge_number <= 5; edge_number++)
        reset_in_state(state, 1'b0, edge_number, 9'h1C0 + 9'(8 * edge_number));
    end else begin
      reset_in_state(state, 1'b1, 0, 9'h0A5);
      reset_in_state(state, 1'b0, 0, 9'h15A);
    end

    // no configuration register changed; the samples of the lanes, which are not enabled, are ignored
    csr_expect(CTRL, 32'hF0, when);
    csr_expect(STATUS, 32'd0, when);
    csr_expect(FRAMES, 32'd0, when);
    for (int lane = 0; lane < 4; lane++) csr_expect(OVERRUN + 12'(4 * lane), 32'd0, when);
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
    handshake_state = -1;
    for (int number = 0; number < STATES; number++)
      if (scenario == {"csr-", state_name(number)}) handshake_state = number;
    if (handshake_state < 0)
      $display("resets scenario %s: %0d epochs, %0d records expected in all", scenario, epochs,
               epoch_first_beat[epochs] / RECORD_BEATS);

    release_resets();
    if (handshake_state >= 0) begin
      handshake_case(handshake_state);
    end else if (scenario == "csr") begin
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
