module rssi_lane (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic [31:0] in_iq,
  input  logic        in_valid,
  input  logic        in_sync,
  input  logic        coef_step,
  input  logic [31:0] coef_data,
  input  logic        cfg_enable,
  input  logic [2:0]  cfg_pace,
  output logic        upd_valid,
  output logic [5:0]  upd_pair,
  output logic [43:0] upd_power,
  output logic        stat_ready,
  output logic        stat_overrun,
  output logic [1:0]  stat_sync,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // chains are stitched in layout
  assign scan_out = 4'd0;

  // step counters, advanced by every coef_step so that all lanes keep the same pair and frame
  logic        step;
  logic [5:0]  step_pair;
  logic [2:0]  step_frame;
  logic [5:0]  held_pair;
  logic [2:0]  held_frame;
  logic        frame_complete;
  logic        frame_done;
  logic        last_half;
  logic        active;
  logic [11:0] phase_step;
  logic [17:0] phase_active;
  logic [17:0] phase_upper;
  logic [19:1] phase_last;
  logic [31:0] head_first;
  logic [31:0] head_second;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      step <= 1'b0;
      step_pair <= 6'd0;
      step_frame <= 3'd0;
      held_pair <= 6'd0;
      held_frame <= 3'd0;
      frame_complete <= 1'b0;
      last_half <= 1'b0;
    end else begin
      step <= coef_step;
      if (step) begin
        step_pair <= step_pair + 6'd1;
        if (step_pair == 6'd63) begin
          step_frame <= step_frame + 3'd1;
          last_half <= step_frame[0];
        end
        held_pair <= step_pair;
        held_frame <= step_frame;
      end
      if (!cfg_enable) begin
        frame_complete <= 1'b0;
      end else if (step) begin
        frame_complete <= ((step_pair == 6'd0) | frame_complete) & active;
      end
    end
  end

  // a frame is transformed only when the lane took part in all of its steps
  assign frame_done = step & (step_pair == 6'd63) & frame_complete & active;

  // phase p holds the step that started p cycles ago
  // The transform is scheduled around every step, popped or not, so that a lane disabled during
  // a transform emits each pair in the cycle in which the other lanes emit it. The filter and the
  // fill run only for the steps that popped.
  assign phase_step[0] = step;
  assign phase_active[0] = active;
  assign phase_upper[0] = step_pair[5];

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      phase_step[11:1] <= 11'd0;
      phase_active[17:1] <= 17'd0;
      phase_upper[17:1] <= 17'd0;
      phase_last <= 19'd0;
    end else begin
      phase_step[11:1] <= phase_step[10:0];
      phase_active[17:1] <= phase_active[16:0];
      phase_upper[17:1] <= phase_upper[16:0];
      phase_last <= {phase_last[18:1], frame_done};
    end
  end

  rssi_lane_input u_input (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .enable       (cfg_enable),
    .in_iq        (in_iq),
    .in_valid     (in_valid),
    .in_sync      (in_sync),
    .step         (step),
    .pop          (active),
    .head_first   (head_first),
    .head_second  (head_second),
    .stat_ready   (stat_ready),
    .stat_overrun (stat_overrun),
    .stat_sync    (stat_sync)
  );

  logic [31:0] branch_even;
  logic [31:0] branch_odd;

  rssi_lane_filter u_filter (
    .clk           (clk_core),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .active        (active),
    .phase_active  (phase_active[12:1]),
    .pair          (step_pair),
    .frame         (step_frame),
    .sample_first  (head_first),
    .sample_second (head_second),
    .coef_data     (coef_data),
    .branch_even   (branch_even),
    .branch_odd    (branch_odd)
  );

  logic        pair_push;
  logic [43:0] pair_power;
  logic        pair_taken;

  rssi_lane_transform u_transform (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .step_next    (coef_step),
    .phase_step   (phase_step),
    .phase_active (phase_active),
    .phase_upper  (phase_upper),
    .step_pair    (held_pair),
    .step_half    (held_frame[0]),
    .branch_even  (branch_even),
    .branch_odd   (branch_odd),
    .start        (phase_last[19]),
    .start_half   (last_half),
    .pair_taken   (pair_taken),
    .pair_push    (pair_push),
    .pair_power   (pair_power)
  );

  rssi_lane_output u_output (
    .clk       (clk_core),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .pace      (cfg_pace),
    .push      (pair_push),
    .power     (pair_power),
    .taken     (pair_taken),
    .upd_valid (upd_valid),
    .upd_pair  (upd_pair),
    .upd_power (upd_power)
  );

endmodule
