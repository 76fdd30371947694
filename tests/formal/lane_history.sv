// Lane mutant history_read_always reads the filter history in the cycle that writes it, so
// the read data after a write hold the written word (the kit's write-through) where rssi_lane
// keeps the word of the last read. lane_memory.sv proves that this is the only difference at
// the history port: the read data differ only from a write up to the next read (dirty).
// Here one rssi_lane drives two filters, u_original with read data as any value and u_mutant
// with the same data except while dirty. Each filter's history port is cut at its read data;
// in u_mutant the wrapper is the mutant's, which the cut removes. history_word is read only
// through operand, and operand only by the partial product registers (run_formal.py checks
// the lines that name them), so if the operands agree at every partial product clock, both
// filters hold the same state and give the same branches.
module lane_history (
  input  logic        rst_n,
  input  logic [31:0] in_iq,
  input  logic        in_valid,
  input  logic        in_sync,
  input  logic        coef_step,
  input  logic [31:0] coef_data,
  input  logic        cfg_enable,
  input  logic [2:0]  cfg_pace,
  input  logic [63:0] read_data,
  input  logic [63:0] read_data_dirty
);

  // clk_core changes at every step
  logic clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

  // "Interface of the RSSI/RSRQ interference mapper", section Lane ports: coef_step at least
  // 10 cycles after the previous step; GAP changes the spacing
`ifndef GAP
`define GAP 10
`endif
  logic [3:0] since_step = 4'd15;

  always_ff @(posedge clk) begin
    if (coef_step) begin
      since_step <= 4'd1;
    end else if (since_step != 4'd15) begin
      since_step <= since_step + 4'd1;
    end
  end

  always @* begin
    assume (!coef_step || since_step >= 4'd`GAP);
  end

  // the lane starts in reset; the reset may come back at any time
  logic first_step = 1'b1;

  always @($global_clock) begin
    first_step <= 1'b0;
  end

  always @* begin
    if (first_step) begin
      assume (!rst_n);
    end
  end

  // rssi_lane's filter is removed; its inputs reach this module through the expose pass
  logic        active;
  logic [17:0] phase_active;
  logic [5:0]  step_pair;
  logic [2:0]  step_frame;
  logic [31:0] head_first;
  logic [31:0] head_second;

  rssi_lane u_lane (
    .clk_core     (clk),
    .rst_n        (rst_n),
    .in_iq        (in_iq),
    .in_valid     (in_valid),
    .in_sync      (in_sync),
    .coef_step    (coef_step),
    .coef_data    (coef_data),
    .cfg_enable   (cfg_enable),
    .cfg_pace     (cfg_pace),
    .upd_valid    (),
    .upd_pair     (),
    .upd_power    (),
    .stat_ready   (),
    .stat_overrun (),
    .stat_sync    (),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (4'd0),
    .scan_out     (),
    .active       (active),
    .phase_active (phase_active),
    .step_pair    (step_pair),
    .step_frame   (step_frame),
    .head_first   (head_first),
    .head_second  (head_second)
  );

  logic        request_original;
  logic        request_mutant;
  logic        write_original;
  logic        write_mutant;
  logic [8:0]  address_original;
  logic [8:0]  address_mutant;
  logic [63:0] samples_original;
  logic [63:0] samples_mutant;
  logic [63:0] operand_original;
  logic [63:0] operand_mutant;
  logic        partial_clk_original;
  logic        partial_clk_mutant;
  logic [63:0] read_data_mutant;

  rssi_lane_filter u_original (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .active        (active),
    .phase_active  (phase_active[12:1]),
    .pair          (step_pair),
    .frame         (step_frame),
    .sample_first  (head_first),
    .sample_second (head_second),
    .coef_data     (coef_data),
    .branch_even   (),
    .branch_odd    (),
    .history_req   (request_original),
    .history_write (write_original),
    .history_addr  (address_original),
    .samples       (samples_original),
    .operand       (operand_original),
    .partial_clk   (partial_clk_original),
    .history_rdata (read_data)
  );

  rssi_lane_filter_mutant u_mutant (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .active        (active),
    .phase_active  (phase_active[12:1]),
    .pair          (step_pair),
    .frame         (step_frame),
    .sample_first  (head_first),
    .sample_second (head_second),
    .coef_data     (coef_data),
    .branch_even   (),
    .branch_odd    (),
    .history_req   (request_mutant),
    .history_write (write_mutant),
    .history_addr  (address_mutant),
    .samples       (samples_mutant),
    .operand       (operand_mutant),
    .partial_clk   (partial_clk_mutant),
    .history_rdata (read_data_mutant)
  );

  // the memories start alike and have no reset
  logic dirty = 1'b0;

  always_ff @(posedge clk) begin
    if (request_mutant && write_mutant) begin
      dirty <= 1'b1;
    end else if (request_mutant) begin
      dirty <= 1'b0;
    end
  end

  assign read_data_mutant = dirty ? read_data_dirty : read_data;

  // a flop clocked at step t takes its input of step t - 1
  logic [63:0] operand_original_q;
  logic [63:0] operand_mutant_q;

  always @($global_clock) begin
    operand_original_q <= operand_original;
    operand_mutant_q   <= operand_mutant;
  end

  // both history ports see the same requests, as lane_memory.sv assumes
  always @* begin
    a_same_port: assert (request_mutant == request_original
                         && (!request_original || (write_mutant == write_original && address_mutant == address_original
                                                   && (!write_original || samples_mutant == samples_original))));
    a_same_clock: assert (partial_clk_mutant == partial_clk_original);
    if (partial_clk_original) begin
      a_same_operand: assert (operand_mutant_q == operand_original_q);
    end
  end

endmodule
