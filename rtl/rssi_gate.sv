module rssi_gate #(
  parameter int OPEN_WINDOWS = 4
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic                               step,
  input  logic                               step_last,
  input  logic [1:0]                         step_sync,
  input  logic [3:0]                         lane_active,
  input  logic [3:0]                         stat_overrun,
  output logic                               ctx_read,
  output logic [5:0]                         ctx_read_index,
  input  logic [63:0]                        ctx_read_data,
  input  logic [63:0]                        cell_known,
  input  logic                               ctx_written,
  input  logic [5:0]                         ctx_written_index,
  input  logic                               write_claim,
  output logic                               store_busy,
  output logic [63:0]                        cell_hold,
  input  logic [63:0]                        clear_busy,
  output logic                               tag_ready,
  output logic [3:0][OPEN_WINDOWS-1:0]       tag_valid,
  output logic [3:0][OPEN_WINDOWS-1:0][3:0]  tag_cell,
  output logic                               done_valid,
  input  logic                               done_ready,
  output logic [5:0]                         done_index,
  output logic                               done_discard,
  output logic [11:0]                        done_frames,
  output logic [7:0]                         done_windows,
  output logic [10:0]                        done_rsrp,
  output logic [3:0]                         slot_skip,
  output logic [3:0]                         read_skip,
  output logic                               frame_decided,
  output logic                               history_refilled,
  output logic                               timebase_valid
);

  logic        frame_start;
  logic [3:0][21:0] frame_base;
  logic        frame_blocked;
  logic [3:0]  frame_active;

  logic        walk_prep;
  logic        walk_busy;
  logic        walk_end;
  logic        reading;
  logic [5:0]  walk_index;
  logic        read_issue;
  logic        memory_valid;
  logic        memory_issue;
  logic [5:0]  memory_index;
  logic        data_valid;
  logic        data_issue;
  logic [5:0]  data_index;
  logic        issue_start;
  logic [5:0]  issue_index;
  logic        issue_busy;

  logic        phase_valid;
  logic [5:0]  phase_index;
  logic        phase_in_ref;
  logic        phase_last;
  logic        phase_adjacent;
  logic [4:0]  phase_count;

  rssi_gate_time u_time (
    .clk              (clk),
    .rst_n            (rst_n),
    .step             (step),
    .step_last        (step_last),
    .step_sync        (step_sync),
    .lane_active      (lane_active),
    .stat_overrun     (stat_overrun),
    .scan_en          (scan_en),
    .frame_start      (frame_start),
    .frame_base       (frame_base),
    .frame_blocked    (frame_blocked),
    .history_refilled (history_refilled),
    .timebase_valid   (timebase_valid)
  );

  // lanes of the frame to decide
  // A lane takes part in a decision only when it is enabled both as the frame's last step is
  // issued, the latest point at which the history refill sees a change, and as the lanes pop that
  // step, which decides whether the lane transforms the frame. A later change waits for the next
  // frame.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_active <= 4'd0;
    end else if (step_last) begin
      frame_active <= lane_active;
    end else if (frame_start) begin
      frame_active <= frame_active & lane_active;
    end
  end

  // walk over the 64 contexts: one cycle to free slots, then one read a cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_prep     <= 1'b0;
      walk_end      <= 1'b0;
      walk_busy     <= 1'b0;
      reading       <= 1'b0;
      walk_index    <= 6'd0;
      tag_ready     <= 1'b0;
      frame_decided <= 1'b0;
    end else begin
      walk_prep     <= frame_start;
      frame_decided <= frame_start;
      walk_end      <= phase_valid & (phase_index == 6'd63);
      if (frame_start) begin
        walk_busy <= 1'b1;
      end else if (walk_end) begin
        walk_busy <= 1'b0;
      end
      if (frame_start) begin
        tag_ready <= 1'b0;
      end else if (phase_valid && phase_index == 6'd63) begin
        tag_ready <= 1'b1;
      end
      if (walk_prep) begin
        reading <= 1'b1;
      end else if (walk_index == 6'd63) begin
        reading <= 1'b0;
      end
      if (reading) begin
        walk_index <= walk_index + 6'd1;
      end
    end
  end

  // context reads of the walk and of the done issue never overlap
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctx_read       <= 1'b0;
      read_issue     <= 1'b0;
      ctx_read_index <= 6'd0;
    end else begin
      ctx_read       <= reading | issue_start;
      read_issue     <= issue_start;
      ctx_read_index <= issue_start ? issue_index : walk_index;
    end
  end

  assign store_busy = walk_busy | issue_busy;

  // read latency of the context store: memory, then the flops at its pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_valid <= 1'b0;
      memory_issue <= 1'b0;
      data_valid   <= 1'b0;
      data_issue   <= 1'b0;
    end else begin
      memory_valid <= ctx_read & ~read_issue;
      memory_issue <= ctx_read & read_issue;
      data_valid   <= memory_valid;
      data_issue   <= memory_issue;
    end
  end

  always_ff @(posedge clk) begin
    memory_index <= ctx_read_index;
    data_index   <= memory_index;
  end

  rssi_gate_phase u_phase (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (data_valid),
    .in_index       (data_index),
    .in_context     (ctx_read_data),
    .in_known       (cell_known[data_index]),
    .in_lane_active (frame_active[data_index[5:4]]),
    .centre_base    (frame_base),
    .blocked        (frame_blocked),
    .scan_en        (scan_en),
    .out_valid      (phase_valid),
    .out_index      (phase_index),
    .out_in_ref     (phase_in_ref),
    .out_last       (phase_last),
    .out_adjacent   (phase_adjacent),
    .out_count      (phase_count)
  );

  rssi_gate_decide #(
    .OPEN_WINDOWS (OPEN_WINDOWS)
  ) u_decide (
    .clk           (clk),
    .rst_n         (rst_n),
    .walk_prep     (walk_prep),
    .walk_busy     (walk_busy),
    .in_valid      (phase_valid),
    .in_index      (phase_index),
    .in_in_ref     (phase_in_ref),
    .in_last       (phase_last),
    .in_adjacent   (phase_adjacent),
    .in_count      (phase_count),
    .clear_busy    (clear_busy),
    .written       (ctx_written),
    .written_index (ctx_written_index),
    .write_claim   (write_claim),
    .issue_start   (issue_start),
    .issue_index   (issue_index),
    .issue_busy    (issue_busy),
    .issue_data_valid (data_issue),
    .issue_rsrp    (ctx_read_data[63:53]),
    .done_ready    (done_ready),
    .scan_en       (scan_en),
    .done_valid    (done_valid),
    .done_index    (done_index),
    .done_discard  (done_discard),
    .done_frames   (done_frames),
    .done_windows  (done_windows),
    .done_rsrp     (done_rsrp),
    .cell_hold     (cell_hold),
    .tag_valid     (tag_valid),
    .tag_cell      (tag_cell),
    .slot_skip     (slot_skip),
    .read_skip     (read_skip)
  );

endmodule
