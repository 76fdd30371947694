// Lane mutant read_active_held keeps the transform's read_active at 1 after the reset, so once
// the last word of the second pass is read the reader goes on reading words of group 0 of the
// second pass until busy falls (the tail). Here rssi_lane_transform and the mutant's copy take
// the same inputs: the phase vectors as rssi_lane builds them, and steps, pops, starts and
// pair_taken at any time, so the proof needs neither the step spacing nor a cfg_pace. The
// buffer memory is cut at its read data: u_original reads any value, and u_mutant the same
// value one cycle after u_original has read, else any other value.
// The assertions give the argument that the mutant's ports are those of rssi_lane_transform.
// Every read of u_original is made by u_mutant too, at the same address, and read_word_q is
// used only two cycles after a read of u_original (a land or a fill load), so both copies use
// the same words. The mutant's extra reads come only in the tail and never include word 7, so
// they never load the held group. They land only on the radix-8 stage's even and odd sums,
// which words 0 and 1 of the next group restart from zero before a later word or a held load
// takes them (stale_even, stale_odd). The emission, the multiplier's schedule and the write
// port are the same in both copies, so both write the same words and emit the same powers.
// run_formal.py checks the lines that name read_data, read_word_q and the landed words.
module lane_transform (
  input  logic        rst_n,
  input  logic        step_next,
  input  logic        pop,
  input  logic        upper,
  input  logic [5:0]  step_pair,
  input  logic        step_half,
  input  logic        start,
  input  logic        start_half,
  input  logic        pair_taken,
  input  logic [31:0] read_data,
  input  logic [31:0] read_data_other
);

  // clk changes at every step
  logic clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

  // the transform starts in reset; the reset may come back at any time
  logic first_step = 1'b1;

  always @($global_clock) begin
    first_step <= 1'b0;
  end

  always @* begin
    if (first_step) begin
      assume (!rst_n);
    end
  end

  // phase vectors as rssi_lane builds them; a lane pops only at a step
  logic        step = 1'b0;
  logic [11:0] phase_step;
  logic [17:0] phase_active;
  logic [17:0] phase_upper;

  always @* begin
    assume (!pop || step);
  end

  assign phase_step[0] = step;
  assign phase_active[0] = pop;
  assign phase_upper[0] = upper;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= 1'b0;
      phase_step[11:1] <= 11'd0;
      phase_active[17:1] <= 17'd0;
      phase_upper[17:1] <= 17'd0;
    end else begin
      step <= step_next;
      phase_step[11:1] <= phase_step[10:0];
      phase_active[17:1] <= phase_active[16:0];
      phase_upper[17:1] <= phase_upper[16:0];
    end
  end

  // the signals that the expose pass brings out of each copy
  logic        issue [2];
  logic        read_active [2];
  logic [2:0]  read_word [2];
  logic [3:0]  read_group [2];
  logic        read_pass [2];
  logic        busy [2];
  logic        half [2];
  logic        held_full [2];
  logic        held_pass [2];
  logic [3:0]  held_group [2];
  logic [2:0]  emit_count [2];
  logic [3:0]  credit [2];
  logic        emit [2];
  logic        land [2];
  logic        read_req [2];
  logic [7:0]  read_addr [2];
  logic        write_req [2];
  logic [7:0]  write_addr [2];
  logic [7:0]  pass_one_writes [2];
  logic        fill_load [2];
  logic [3:0]  multiply_valid [2];
  logic [3:0]  multiply_power [2];
  logic        pair_push [2];
  logic [31:0] read_data_mutant;

  rssi_lane_transform u_original (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .step_next       (step_next),
    .phase_step      (phase_step),
    .phase_active    (phase_active),
    .phase_upper     (phase_upper),
    .step_pair       (step_pair),
    .step_half       (step_half),
    .branch_even     (32'd0),
    .branch_odd      (32'd0),
    .start           (start),
    .start_half      (start_half),
    .pair_taken      (pair_taken),
    .pair_push       (pair_push[0]),
    .pair_power      (),
    .read_data       (read_data),
    .issue           (issue[0]),
    .read_active     (read_active[0]),
    .read_word       (read_word[0]),
    .read_group      (read_group[0]),
    .read_pass       (read_pass[0]),
    .busy            (busy[0]),
    .half            (half[0]),
    .held_full       (held_full[0]),
    .held_pass       (held_pass[0]),
    .held_group      (held_group[0]),
    .emit_count      (emit_count[0]),
    .credit          (credit[0]),
    .emit            (emit[0]),
    .land            (land[0]),
    .read_req        (read_req[0]),
    .read_addr       (read_addr[0]),
    .write_req       (write_req[0]),
    .write_addr      (write_addr[0]),
    .pass_one_writes (pass_one_writes[0]),
    .fill_load       (fill_load[0]),
    .multiply_valid  (multiply_valid[0]),
    .multiply_power  (multiply_power[0])
  );

  rssi_lane_transform_mutant u_mutant (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .step_next       (step_next),
    .phase_step      (phase_step),
    .phase_active    (phase_active),
    .phase_upper     (phase_upper),
    .step_pair       (step_pair),
    .step_half       (step_half),
    .branch_even     (32'd0),
    .branch_odd      (32'd0),
    .start           (start),
    .start_half      (start_half),
    .pair_taken      (pair_taken),
    .pair_push       (pair_push[1]),
    .pair_power      (),
    .read_data       (read_data_mutant),
    .issue           (issue[1]),
    .read_active     (read_active[1]),
    .read_word       (read_word[1]),
    .read_group      (read_group[1]),
    .read_pass       (read_pass[1]),
    .busy            (busy[1]),
    .half            (half[1]),
    .held_full       (held_full[1]),
    .held_pass       (held_pass[1]),
    .held_group      (held_group[1]),
    .emit_count      (emit_count[1]),
    .credit          (credit[1]),
    .emit            (emit[1]),
    .land            (land[1]),
    .read_req        (read_req[1]),
    .read_addr       (read_addr[1]),
    .write_req       (write_req[1]),
    .write_addr      (write_addr[1]),
    .pass_one_writes (pass_one_writes[1]),
    .fill_load       (fill_load[1]),
    .multiply_valid  (multiply_valid[1]),
    .multiply_power  (multiply_power[1])
  );

  // read requests of the last two cycles, and read_word of the last three as the tags take it
  logic       read_req_q [2] = '{1'b0, 1'b0};
  logic       read_before [2] = '{1'b0, 1'b0};
  logic [2:0] word_q [2][3];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      read_req_q[i] <= read_req[i];
      read_before[i] <= read_req_q[i];
      word_q[i][0] <= read_word[i];
      word_q[i][1] <= word_q[i][0];
      word_q[i][2] <= word_q[i][1];
    end
  end

  // the memory shows the word read at the last edge; between reads its output is any value
  assign read_data_mutant = read_req_q[0] ? read_data : read_data_other;

  // words that landed on a sum in u_mutant alone, until a shared word 0 or 1 restarts that sum
  logic stale_even = 1'b0;
  logic stale_odd = 1'b0;
  logic shared_land;
  logic [2:0] land_word;

  assign land_word = word_q[1][2];
  assign shared_land = land[0] && land[1] && word_q[0][2] == land_word;

  always_ff @(posedge clk) begin
    if (land[1] && !shared_land) begin
      if (land_word[0]) begin
        stale_odd <= 1'b1;
      end else begin
        stale_even <= 1'b1;
      end
    end else if (shared_land && land_word == 3'd0) begin
      stale_even <= 1'b0;
    end else if (shared_land && land_word == 3'd1) begin
      stale_odd <= 1'b0;
    end
  end

  always @* begin
    if (rst_n && !first_step) begin
      a_same_control: assert (busy[1] == busy[0] && half[1] == half[0] && read_pass[1] == read_pass[0]
                              && read_group[1] == read_group[0] && held_full[1] == held_full[0]
                              && held_pass[1] == held_pass[0] && held_group[1] == held_group[0]
                              && emit_count[1] == emit_count[0] && credit[1] == credit[0] && emit[1] == emit[0]
                              && pass_one_writes[1] == pass_one_writes[0]);
      a_same_schedule: assert (multiply_valid[1] == multiply_valid[0] && multiply_power[1] == multiply_power[0]
                               && pair_push[1] == pair_push[0] && fill_load[1] == fill_load[0]);
      a_same_writes: assert (write_req[1] == write_req[0] && (!write_req[0] || write_addr[1] == write_addr[0]));
      a_same_reads: assert (!read_req[0] || (read_req[1] && read_addr[1] == read_addr[0]));
      a_same_issue: assert (!issue[0] || (issue[1] && read_word[1] == read_word[0]));
      a_extra_in_tail: assert (!(issue[1] && !issue[0]) || (!read_active[0] && read_word[1] != 3'd7));
      a_same_land: assert (!land[0] || shared_land);
      a_read_before_use: assert (!(land[0] || fill_load[0]) || read_before[0]);
      if (shared_land && land_word[2:1] != 2'd0) begin
        a_fresh_sum: assert (!(land_word[0] ? stale_odd : stale_even));
      end
      if (shared_land && land_word == 3'd7) begin
        a_fresh_held: assert (!stale_even);
      end
    end
  end

endmodule
