// In rssi_gate, issue_data_valid of rssi_gate_decide (data_issue) follows issue_start by
// exactly three cycles, the context read of a done, for every input. top_done.sv and
// top_queue.sv model rssi_gate_decide's environment with this pipeline.
module top_issue (
  input logic             rst_n,
  input logic             step,
  input logic             step_last,
  input logic [1:0]       step_sync,
  input logic [3:0]       lane_active,
  input logic [3:0]       stat_overrun,
  input logic [63:0]      ctx_read_data,
  input logic [63:0]      cell_known,
  input logic             ctx_written,
  input logic [5:0]       ctx_written_index,
  input logic             write_claim,
  input logic [63:0]      clear_busy,
  input logic             done_ready
);

  logic clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

  logic first_step = 1'b1;

  always @($global_clock) begin
    first_step <= 1'b0;
  end

  always @* begin
    if (first_step) begin
      assume (!rst_n);
    end
  end

  // internal signals of rssi_gate, through the expose pass
  logic issue_start;
  logic ctx_read;
  logic read_issue;
  logic memory_issue;
  logic data_issue;

  rssi_gate u_gate (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .step              (step),
    .step_last         (step_last),
    .step_sync         (step_sync),
    .lane_active       (lane_active),
    .stat_overrun      (stat_overrun),
    .ctx_read          (ctx_read),
    .ctx_read_index    (),
    .ctx_read_data     (ctx_read_data),
    .cell_known        (cell_known),
    .ctx_written       (ctx_written),
    .ctx_written_index (ctx_written_index),
    .write_claim       (write_claim),
    .store_busy        (),
    .cell_hold         (),
    .clear_busy        (clear_busy),
    .tag_ready         (),
    .tag_valid         (),
    .tag_cell          (),
    .done_valid        (),
    .done_ready        (done_ready),
    .done_index        (),
    .done_discard      (),
    .done_frames       (),
    .done_windows      (),
    .done_rsrp         (),
    .slot_skip         (),
    .read_skip         (),
    .frame_decided     (),
    .history_refilled  (),
    .timebase_valid    (),
    .issue_start       (issue_start),
    .read_issue        (read_issue),
    .memory_issue      (memory_issue),
    .data_issue        (data_issue)
  );

  logic [2:0] issue_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_pipe <= 3'd0;
    end else begin
      issue_pipe <= {issue_pipe[1:0], issue_start};
    end
  end

  always @* begin
    if (rst_n) begin
      a_issue_data: assert (data_issue == issue_pipe[2]);
      // for the induction
      a_issue_read: assert (read_issue == issue_pipe[0] && (!read_issue || ctx_read));
      a_issue_memory: assert (memory_issue == issue_pipe[1]);
    end
  end

endmodule
