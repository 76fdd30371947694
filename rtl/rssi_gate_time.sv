module rssi_gate_time (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        step,
  input  logic        step_last,
  input  logic [1:0]  step_sync,
  input  logic [3:0]  lane_active,
  input  logic [3:0]  stat_overrun,
  input  logic        scan_en,
  output logic        frame_start,
  output logic [3:0][21:0] frame_base,
  output logic        frame_blocked,
  output logic        history_refilled,
  output logic        timebase_valid
);

  localparam logic [19:0] CYCLE         = 20'd460800;
  localparam logic [9:0]  HISTORY_STEPS = 10'd512;
  // a drop comes only at a full buffer, whose eight samples leave with four steps: the step that
  // counts the drop and the three after it, or, for a drop between a step's issue and its pop, which
  // the next step counts, the step in flight and the three after it
  localparam logic [2:0]  DROP_STEPS    = 3'd4;
  // the centre of frame m is 128 m - 384, and its last step's first sample is 128 m + 126
  localparam logic [19:0] CENTRE_LAG    = 20'd510;

  logic             step_q;
  logic             last_q;
  logic [8:2]       stage;
  logic [3:0]       active_q;
  logic [3:0]       active_last;
  logic             lanes_changed;
  logic [3:0]       overrun_q;
  logic [3:0][18:0] drops;
  logic [18:0]      drop_max;
  logic [18:0]      drop_step;
  logic [3:0]       drop_late;
  logic             drop_late_step;
  logic [19:0]      sum;
  logic [19:0]      first;
  logic [19:0]      first_synced;
  logic [19:0]      time_now;
  logic [19:0]      first_reduced;
  logic [19:0]      next_time;
  logic [19:0]      centre;
  logic [18:0]      centre_plain;
  logic [18:0]      centre_synced;
  logic [9:0]       refill;
  logic [2:0]       refill_lead;
  logic             timebase_next;
  logic             step_clk;
  logic             sum_clk;
  logic             first_clk;
  logic             time_clk;
  logic             centre_clk;
  logic             base_clk;

  // step notice and lane status, registered where they arrive
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_q    <= 1'b0;
      last_q    <= 1'b0;
      active_q  <= 4'd0;
      overrun_q <= 4'd0;
    end else begin
      step_q    <= step;
      active_q  <= lane_active;
      overrun_q <= stat_overrun;
      if (step) begin
        last_q <= step_last;
      end
    end
  end

  // stage n is high n cycles after the coefficient store issued the step
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[7:2], step_q};
    end
  end

  assign frame_start = stage[4] & last_q;

  // samples dropped by each lane since the last step
  for (genvar lane = 0; lane < 4; lane++) begin : g_drops
    logic drops_clk;

    rssi_clock_gate u_drops_gate (
      .clk       (clk),
      .enable    (step_q | (overrun_q[lane] & (drops[lane] != 19'h7FFFF)) | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (drops_clk)
    );

    always_ff @(posedge drops_clk or negedge rst_n) begin
      if (!rst_n) begin
        drops[lane] <= 19'd0;
      end else if (step_q) begin
        drops[lane] <= {18'd0, overrun_q[lane]};
      end else begin
        drops[lane] <= drops[lane] + 19'd1;
      end
    end
  end

  // drops after the pop of the step in flight, which the lanes make five cycles after step_q; an
  // overrun seen from step_q to stage 5 is a drop between that step's issue and its pop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_late <= 4'd0;
    end else if (step_q) begin
      drop_late <= 4'd0;
    end else if (stage[5:2] == 4'd0) begin
      drop_late <= drop_late | overrun_q;
    end
  end

  always_comb begin
    drop_max = 19'd0;
    for (int lane = 0; lane < 4; lane++) begin
      if (active_q[lane] && drops[lane] > drop_max) begin
        drop_max = drops[lane];
      end
    end
  end

  // a change of the enabled lanes restarts the history count at the next step
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_last   <= 4'd0;
      lanes_changed <= 1'b0;
    end else begin
      active_last <= active_q;
      if (active_q != active_last) begin
        lanes_changed <= 1'b1;
      end else if (stage[2]) begin
        lanes_changed <= 1'b0;
      end
    end
  end

  // timebase of the step's first sample; the sync flags of the step arrive eight cycles after it
  rssi_clock_gate u_step_gate (
    .clk       (clk),
    .enable    (step_q | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (step_clk)
  );

  rssi_clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (stage[2] | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  rssi_clock_gate u_first_gate (
    .clk       (clk),
    .enable    (stage[3] | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (first_clk)
  );

  rssi_clock_gate u_time_gate (
    .clk       (clk),
    .enable    (stage[8] | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (time_clk)
  );

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_step      <= 19'd0;
      drop_late_step <= 1'b0;
    end else begin
      drop_step      <= drop_max;
      drop_late_step <= |(drop_late & active_q);
    end
  end

  // refill counts the steps since the last drop or change of the enabled lanes, and windows wait
  // refill_lead steps more, so that a change within four steps of a drop keeps the drop's wait; the
  // wait is three steps when every drop that the step counts came before the pop of the step in flight
  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum         <= 20'd0;
      refill      <= 10'd0;
      refill_lead <= 3'd0;
    end else begin
      sum <= time_now + {1'b0, drop_step};
      if (drop_step != 19'd0 || lanes_changed) begin
        refill <= 10'd1;
      end else if (refill != HISTORY_STEPS + 10'(DROP_STEPS)) begin
        refill <= refill + 10'd1;
      end
      if (drop_step != 19'd0) begin
        refill_lead <= drop_late_step ? DROP_STEPS : DROP_STEPS - 3'd1;
      end else if (lanes_changed && refill >= 10'(refill_lead)) begin
        refill_lead <= 3'd0;
      end else if (lanes_changed) begin
        refill_lead <= refill_lead - refill[2:0];
      end
    end
  end

  always_ff @(posedge first_clk or negedge rst_n) begin
    if (!rst_n) begin
      first <= 20'd0;
    end else begin
      first <= first_reduced;
    end
  end

  always_ff @(posedge time_clk or negedge rst_n) begin
    if (!rst_n) begin
      time_now <= 20'd0;
    end else begin
      time_now <= next_time;
    end
  end

  always_comb begin
    first_reduced = sum;
    if (sum >= 2 * CYCLE) begin
      first_reduced = sum - 2 * CYCLE;
    end else if (sum >= CYCLE) begin
      first_reduced = sum - CYCLE;
    end
  end

  always_comb begin
    first_synced = first;
    if (step_sync[0]) begin
      first_synced = 20'd0;
    end else if (step_sync[1]) begin
      first_synced = CYCLE - 20'd1;
    end
  end

  assign next_time = (first_synced >= CYCLE - 20'd2) ? first_synced + 20'd2 - CYCLE : first_synced + 20'd2;
  assign centre    = (first < CENTRE_LAG) ? first + CYCLE - CENTRE_LAG : first - CENTRE_LAG;

  // frame values change only at a frame's last step and hold until the next one
  always_comb begin
    centre_synced = centre_plain;
    if (step_sync[0]) begin
      centre_synced = 19'(CYCLE - CENTRE_LAG);
    end else if (step_sync[1]) begin
      centre_synced = 19'(CYCLE - CENTRE_LAG - 20'd1);
    end
  end

  // the centre plus 0 to 3 cycles of the timebase, so that a cell's distance takes one subtraction
  rssi_clock_gate u_centre_gate (
    .clk       (clk),
    .enable    ((stage[4] & last_q) | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (centre_clk)
  );

  rssi_clock_gate u_base_gate (
    .clk       (clk),
    .enable    ((stage[8] & last_q) | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (base_clk)
  );

  always_ff @(posedge centre_clk or negedge rst_n) begin
    if (!rst_n) begin
      centre_plain <= 19'd0;
    end else begin
      centre_plain <= centre[18:0];
    end
  end

  always_ff @(posedge base_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_blocked <= 1'b1;
      frame_base    <= '0;
    end else begin
      frame_blocked <= ~refill[9] | (refill[2:0] < refill_lead) | ~timebase_next;
      for (int k = 0; k < 4; k++) begin
        frame_base[k] <= {3'd0, centre_synced} + 22'(k * 460800);
      end
    end
  end

  // refill reaches 512 and stops at 516, so bit 9 alone marks 512 steps; a drop or change
  // clears the flag at once, before the next step restarts the count
  assign history_refilled = refill[9] & ~lanes_changed & (drop_max == 19'd0) & (drop_step == 19'd0);

  // a sample zero loads the timebase; it is invalid while no lane is enabled
  always_comb begin
    timebase_next = timebase_valid;
    if (active_q == 4'd0) begin
      timebase_next = 1'b0;
    end else if (stage[8] && step_sync != 2'd0) begin
      timebase_next = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timebase_valid <= 1'b0;
    end else begin
      timebase_valid <= timebase_next;
    end
  end

endmodule
