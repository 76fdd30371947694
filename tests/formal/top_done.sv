// Top mutant done_index_early loads done_index from issue_cell in every cycle without
// issue_load, instead of at issue_load. shadow.svh holds that driver, copied from the mutated
// rssi_gate_decide.sv, as done_index_mutant. rssi_gate_decide reads done_index only for
// done_hold, which the decision reads through waiting and the context store through cell_hold;
// the readout reads it only when it takes a done (run_formal.py checks the lines that name
// them). The mutant's ports are those of rssi_mapper if done_index_mutant equals done_index
// whenever a done is valid, if its hold changes no cell's waiting, and if it changes no cell's
// hold in the context store, which writes a cell only when neither cell_hold nor its registered
// clear_busy holds it.
//
// The proof rests on the context read of rssi_gate, which raises issue_data_valid three cycles
// after issue_start (top_issue.sv proves it), and on two assertions of rssi_gate_decide that
// are taken here as given and that no formal job proves: walk_apart_from_issue and
// queue_head_owed. ISSUE_DELAY changes the context read's latency.
module top_done (
  input logic             rst_n,
  input logic             walk_prep,
  input logic             walk_busy,
  input logic             in_valid,
  input logic [5:0]       in_index,
  input logic             in_in_ref,
  input logic             in_last,
  input logic             in_adjacent,
  input logic [4:0]       in_count,
  input logic             written,
  input logic [5:0]       written_index,
  input logic             write_claim,
  input logic [10:0]      issue_rsrp,
  input logic             sweep_busy,
  input logic [7:0]       rd_ready,
  input logic [7:0]       rd_data_valid,
  input logic [7:0][63:0] rd_data,
  input logic             res_ready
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

  // context read for a done, as in rssi_gate
`ifndef ISSUE_DELAY
`define ISSUE_DELAY 3
`endif
  logic                      issue_start;
  logic [`ISSUE_DELAY - 1:0] issue_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_pipe <= '0;
    end else begin
      issue_pipe <= {issue_pipe, issue_start};
    end
  end

  logic        done_ready;
  logic        done_valid;
  logic [5:0]  done_index;
  logic        done_discard;
  logic [11:0] done_frames;
  logic [7:0]  done_windows;
  logic [10:0] done_rsrp;
  logic [63:0] clear_busy;
  logic [5:0]  issue_index;
  logic        issue_busy;

  // internal signals of rssi_gate_decide, through the expose pass
  logic [5:0]  issue_cell;
  logic        issue_load;
  logic        done_held;
  logic [63:0] done_hold;
  logic [63:0] owed;
  logic [63:0] owed_next;
  logic [63:0] clear_busy_q;

  rssi_gate_decide u_decide (
    .clk              (clk),
    .rst_n            (rst_n),
    .walk_prep        (walk_prep),
    .walk_busy        (walk_busy),
    .in_valid         (in_valid),
    .in_index         (in_index),
    .in_in_ref        (in_in_ref),
    .in_last          (in_last),
    .in_adjacent      (in_adjacent),
    .in_count         (in_count),
    .clear_busy       (clear_busy),
    .written          (written),
    .written_index    (written_index),
    .write_claim      (write_claim),
    .issue_start      (issue_start),
    .issue_index      (issue_index),
    .issue_busy       (issue_busy),
    .issue_data_valid (issue_pipe[`ISSUE_DELAY - 1]),
    .issue_rsrp       (issue_rsrp),
    .done_ready       (done_ready),
    .scan_en          (1'b0),
    .done_valid       (done_valid),
    .done_index       (done_index),
    .done_discard     (done_discard),
    .done_frames      (done_frames),
    .done_windows     (done_windows),
    .done_rsrp        (done_rsrp),
    .cell_hold        (),
    .tag_valid        (),
    .tag_cell         (),
    .slot_skip        (),
    .read_skip        (),
    .issue_cell       (issue_cell),
    .issue_load       (issue_load),
    .done_held        (done_held),
    .done_hold        (done_hold),
    .owed             (owed),
    .owed_next        (owed_next),
    .clear_busy_q     (clear_busy_q)
  );

  rssi_readout u_readout (
    .clk           (clk),
    .rst_n         (rst_n),
    .done_valid    (done_valid),
    .done_ready    (done_ready),
    .done_index    (done_index),
    .done_discard  (done_discard),
    .done_frames   (done_frames),
    .done_windows  (done_windows),
    .done_rsrp     (done_rsrp),
    .clear_busy    (clear_busy),
    .sweep_busy    (sweep_busy),
    .rd_valid      (),
    .rd_addr       (),
    .rd_ready      (rd_ready),
    .rd_data_valid (rd_data_valid),
    .rd_data       (rd_data),
    .res_valid     (),
    .res_ready     (res_ready),
    .res_data      (),
    .res_last      (),
    .scan_en       (1'b0)
  );

  logic [5:0]  done_index_mutant;
  logic [63:0] done_hold_mutant;

`include "shadow.svh"

  always @* begin
    done_hold_mutant = 64'd0;
    done_hold_mutant[done_index_mutant] = done_held;
  end

  always @* begin
    if (rst_n) begin
      a_same_done: assert (!done_valid || done_index_mutant == done_index);
      a_same_waiting: assert ((owed | owed_next | clear_busy_q | done_hold_mutant)
                              == (owed | owed_next | clear_busy_q | done_hold));
      a_same_context_hold: assert ((owed | owed_next | clear_busy | done_hold_mutant)
                                   == (owed | owed_next | clear_busy | done_hold));
      // for the induction: an issued done's cell stays owed until the done is loaded, and both
      // indexes follow issue_cell between issues
      a_issue_quiet: assert (issue_busy || (done_index == issue_cell && done_index_mutant == issue_cell));
      a_issue_no_done: assert (!issue_busy || !done_valid);
      a_issue_owed: assert (!issue_busy || owed[issue_cell]);
      a_hold_covered: assert (((done_hold_mutant ^ done_hold) & ~(owed | owed_next | (clear_busy_q & clear_busy)))
                              == 64'd0);
    end
  end

endmodule
