module rssi_gate_decide #(
  parameter int OPEN_WINDOWS = 4
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               walk_prep,
  input  logic                               walk_busy,
  input  logic                               in_valid,
  input  logic [5:0]                         in_index,
  input  logic                               in_in_ref,
  input  logic                               in_last,
  input  logic                               in_adjacent,
  input  logic [4:0]                         in_count,
  input  logic [63:0]                        clear_busy,
  input  logic                               written,
  input  logic [5:0]                         written_index,
  input  logic                               write_claim,
  output logic                               issue_start,
  output logic [5:0]                         issue_index,
  output logic                               issue_busy,
  input  logic                               issue_data_valid,
  input  logic [10:0]                        issue_rsrp,
  input  logic                               done_ready,
  input  logic                               scan_en,
  output logic                               done_valid,
  output logic [5:0]                         done_index,
  output logic                               done_discard,
  output logic [11:0]                        done_frames,
  output logic [7:0]                         done_windows,
  output logic [10:0]                        done_rsrp,
  output logic [63:0]                        cell_hold,
  output logic [3:0][OPEN_WINDOWS-1:0]       tag_valid,
  output logic [3:0][OPEN_WINDOWS-1:0][3:0]  tag_cell,
  output logic [3:0]                         slot_skip,
  output logic [3:0]                         read_skip
);

  localparam int W = OPEN_WINDOWS;

  // cell state
  logic [63:0]       open;
  logic [63:0]       open_adjacent;
  logic [63:0][9:0]  frames;
  logic [63:0][5:0]  windows;
  logic [63:0]       owed;
  logic [63:0]       owed_next;
  logic [63:0]       owed_discard;
  logic [63:0]       rewritten;
  logic [63:0]       clear_busy_q;

  // slots
  logic [3:0][W-1:0]      slot_valid;
  logic [3:0][W-1:0][3:0] slot_cell;
  logic [3:0][W-1:0]      slot_release;
  logic [3:0][W-1:0]      slot_rewritten;

  // done register and its hold on context writes
  logic [2:0]   taken_history;
  logic         done_held;
  logic [63:0]  done_hold;
  logic [5:0]   issue_cell;
  logic         issue_load;

  // dones in completion order; a cell owes at most one done, so 64 entries never overflow
  logic [63:0][5:0] queue_index;
  logic [5:0]       queue_head;
  logic [5:0]       queue_tail;
  logic [6:0]       queue_count;
  logic             queue_push;
  logic             queue_pop;

  logic             clear_clk;
  logic             cell_clk;
  logic             queue_clk;
  logic             slot_clk;
  logic             issue_clk;
  logic             done_clk;
  logic             hold_clk;
  logic [63:0]      hold_next;

  // loaded only when it changes
  rssi_clock_gate u_clear_gate (
    .clk       (clk),
    .enable    ((|(clear_busy ^ clear_busy_q)) | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (clear_clk)
  );

  always_ff @(posedge clear_clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_busy_q <= 64'd0;
    end else begin
      clear_busy_q <= clear_busy;
    end
  end

  // decision for one cell
  logic [1:0]   carrier;
  logic [3:0]   cell_number;
  logic [W-1:0] held;
  logic [W-1:0] free;
  logic [W-1:0] free_pick;
  logic         slotted;
  logic         free_any;
  logic         rewrite;
  logic         discard_owed;
  logic         open_kept;
  logic         ended_early;
  logic         complete_early;
  logic         waiting;
  logic         owed_now;
  logic         start;
  logic         read_blocked;
  logic         take;
  logic         skip_slot;
  logic         skip_read;
  logic         have_slot;
  logic         window_end;
  logic         complete_end;
  logic [9:0]   frames_kept;
  logic [5:0]   windows_kept;
  logic [9:0]   frames_next;
  logic [5:0]   windows_next;

  assign carrier     = in_index[5:4];
  assign cell_number = in_index[3:0];

  always_comb begin
    for (int j = 0; j < W; j++) begin
      held[j] = slot_valid[carrier][j] & (slot_cell[carrier][j] == cell_number);
      free[j] = ~slot_valid[carrier][j];
    end
    free_pick = free & ~(free - W'(1));
  end

  assign slotted  = |held;
  assign free_any = |free;

  // a rewritten context ends its measurement, with a discard when anything was accumulated
  assign rewrite      = rewritten[in_index];
  assign discard_owed = rewrite & (frames[in_index] != 10'd0);
  assign open_kept    = open[in_index] & ~rewrite;
  assign frames_kept  = rewrite ? 10'd0 : frames[in_index];
  assign windows_kept = rewrite ? 6'd0 : windows[in_index];

  // a cell that waits for its read and clear has no measurement in progress
  assign waiting = owed[in_index] | owed_next[in_index] | done_hold[in_index] | clear_busy_q[in_index];

  // a window cut short by a blocked frame, a disabled lane or a timebase jump; its updates have drained
  assign ended_early    = open_kept & ~in_in_ref;
  assign complete_early = ended_early & ~waiting & ~open_adjacent[in_index] & (in_count != 5'd0) & (windows_kept >= {1'b0, in_count});
  assign owed_now       = owed[in_index] | owed_next[in_index] | discard_owed | complete_early;

  // windows that open with this frame
  assign start        = in_in_ref & ~open_kept;
  assign read_blocked = waiting | owed_now;
  assign take         = start & ~read_blocked & free_any;
  assign skip_slot    = start & ~read_blocked & ~free_any;
  assign skip_read    = start & read_blocked;
  assign have_slot    = (slotted & open_kept & in_in_ref) | take;

  always_comb begin
    frames_next  = frames_kept;
    windows_next = windows_kept;
    if (have_slot && frames_next != 10'h3FF) begin
      frames_next = frames_next + 10'd1;
    end
    if (take && windows_next != 6'h3F) begin
      windows_next = windows_next + 6'd1;
    end
  end

  // a window completes its measurement at its last frame unless the next symbol is a reference symbol;
  // the done waits for the next decision, when the frame's updates have drained
  assign window_end   = in_in_ref & in_last;
  assign complete_end = window_end & ~waiting & ~in_adjacent & (in_count != 5'd0) & (windows_next >= {1'b0, in_count});

  // cell state update; the cells' registers take a clock only when the walk decides a cell, a done
  // is issued or a context is written. One gate serves all 64 cells, since each cell's registers
  // spread over the decision tables' bit slices.
  rssi_clock_gate u_cell_gate (
    .clk       (clk),
    .enable    (in_valid | issue_load | written | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (cell_clk)
  );

  for (genvar c = 0; c < 64; c++) begin : g_cell
    logic       cell_walk;
    logic       cell_issue;
    logic       cell_written;
    logic       open_q;
    logic       adjacent_q;
    logic [9:0] frames_q;
    logic [5:0] windows_q;
    logic       owed_q;
    logic       owed_next_q;
    logic       discard_q;
    logic       rewritten_q;

    assign cell_walk    = in_valid & (in_index == 6'(c));
    assign cell_issue   = ~in_valid & issue_load & (issue_cell == 6'(c));
    assign cell_written = written & (written_index == 6'(c));

    always_ff @(posedge cell_clk or negedge rst_n) begin
      if (!rst_n) begin
        open_q      <= 1'b0;
        adjacent_q  <= 1'b0;
        frames_q    <= 10'd0;
        windows_q   <= 6'd0;
        owed_q      <= 1'b0;
        owed_next_q <= 1'b0;
        discard_q   <= 1'b0;
        rewritten_q <= 1'b0;
      end else begin
        if (cell_walk) begin
          open_q      <= in_in_ref & ~in_last;
          adjacent_q  <= in_adjacent;
          frames_q    <= frames_next;
          windows_q   <= windows_next;
          owed_q      <= owed_now;
          owed_next_q <= complete_end;
          discard_q   <= discard_q | discard_owed;
        end else if (cell_issue) begin
          frames_q  <= 10'd0;
          windows_q <= 6'd0;
          owed_q    <= 1'b0;
          discard_q <= 1'b0;
        end
        if (cell_written) begin
          rewritten_q <= 1'b1;
        end else if (!written && cell_walk) begin
          rewritten_q <= 1'b0;
        end
      end
    end

    assign open[c]          = open_q;
    assign open_adjacent[c] = adjacent_q;
    assign frames[c]        = frames_q;
    assign windows[c]       = windows_q;
    assign owed[c]          = owed_q;
    assign owed_next[c]     = owed_next_q;
    assign owed_discard[c]  = discard_q;
    assign rewritten[c]     = rewritten_q;
  end

  // slots; windows that ended with the last frame and rewritten cells free theirs when the walk starts
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int j = 0; j < W; j++) begin
        slot_rewritten[lane][j] = rewritten[6'(lane * 16) + {2'd0, slot_cell[lane][j]}];
      end
    end
  end

  rssi_clock_gate u_slot_gate (
    .clk       (clk),
    .enable    (walk_prep | in_valid | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (slot_clk)
  );

  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid   <= '0;
      slot_cell    <= '0;
      slot_release <= '0;
    end else if (walk_prep) begin
      slot_valid   <= slot_valid & ~slot_release & ~slot_rewritten;
      slot_release <= '0;
    end else begin
      for (int j = 0; j < W; j++) begin
        if (held[j] && (rewrite || ended_early)) begin
          slot_valid[carrier][j] <= 1'b0;
        end
        if (take && free_pick[j]) begin
          slot_valid[carrier][j] <= 1'b1;
          slot_cell[carrier][j]  <= cell_number;
        end
        if (window_end && ((take && free_pick[j]) || (held[j] && open_kept))) begin
          slot_release[carrier][j] <= 1'b1;
        end
      end
    end
  end

  assign tag_valid = slot_valid;
  assign tag_cell  = slot_cell;

  // skip counts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_skip <= 4'd0;
      read_skip <= 4'd0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        slot_skip[lane] <= in_valid & skip_slot & (carrier == 2'(lane));
        read_skip[lane] <= in_valid & skip_read & (carrier == 2'(lane));
      end
    end
  end

  // every done owed at a decision completed with the frame before, so the walk's ascending index keeps completion order
  assign queue_push = in_valid & owed_now & ~owed[in_index];
  assign queue_pop  = issue_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head  <= 6'd0;
      queue_tail  <= 6'd0;
      queue_count <= 7'd0;
    end else begin
      if (queue_push) begin
        queue_tail <= queue_tail + 6'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 6'd1;
      end
      if (queue_push && !queue_pop) begin
        queue_count <= queue_count + 7'd1;
      end else if (queue_pop && !queue_push) begin
        queue_count <= queue_count - 7'd1;
      end
    end
  end

  rssi_clock_gate u_queue_gate (
    .clk       (clk),
    .enable    (queue_push),
    .scan_en   (scan_en),
    .gated_clk (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    queue_index[queue_tail] <= in_index;
  end

  // dones leave between walks; the cell's context is read for its RSRP
  assign issue_index = queue_index[queue_head];
  assign issue_start = (queue_count != 7'd0) & ~walk_busy & ~issue_busy & ~done_valid & ~write_claim;
  assign issue_load  = issue_data_valid;

  rssi_clock_gate u_issue_gate (
    .clk       (clk),
    .enable    (issue_start | issue_load | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (issue_clk)
  );

  always_ff @(posedge issue_clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_busy <= 1'b0;
      issue_cell <= 6'd0;
    end else if (issue_start) begin
      issue_busy <= 1'b1;
      issue_cell <= issue_index;
    end else begin
      issue_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
    end else if (issue_load) begin
      done_valid <= 1'b1;
    end else if (done_ready) begin
      done_valid <= 1'b0;
    end
  end

  rssi_clock_gate u_done_gate (
    .clk       (clk),
    .enable    (issue_load | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (done_clk)
  );

  always_ff @(posedge done_clk or negedge rst_n) begin
    if (!rst_n) begin
      done_index   <= 6'd0;
      done_discard <= 1'b0;
      done_frames  <= 12'd0;
      done_windows <= 8'd0;
      done_rsrp    <= 11'd0;
    end else begin
      done_index   <= issue_cell;
      done_discard <= owed_discard[issue_cell];
      done_frames  <= {2'd0, frames[issue_cell]};
      done_windows <= {2'd0, windows[issue_cell]};
      done_rsrp    <= issue_rsrp;
    end
  end

  // the readout marks clear_busy within two cycles of taking a done, so the done's cell stays held three more
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken_history <= 3'd0;
    end else begin
      taken_history <= {taken_history[1:0], done_valid & done_ready};
    end
  end

  assign done_held = done_valid | (|taken_history);

  always_comb begin
    done_hold = 64'd0;
    done_hold[done_index] = done_held;
  end

  // registered for the context store; the walk holds writes back one cycle longer to cover it
  assign hold_next = owed | owed_next | done_hold;

  rssi_clock_gate u_hold_gate (
    .clk       (clk),
    .enable    ((|(hold_next ^ cell_hold)) | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_hold <= 64'd0;
    end else begin
      cell_hold <= hold_next;
    end
  end

  queue_room: assert property (@(posedge clk) disable iff (!rst_n)
    queue_push |-> (queue_count != 7'd64));

  queue_head_owed: assert property (@(posedge clk) disable iff (!rst_n)
    (queue_count != 7'd0) |-> owed[issue_index]);

  walk_apart_from_issue: assert property (@(posedge clk) disable iff (!rst_n)
    !(in_valid && issue_load));

endmodule
