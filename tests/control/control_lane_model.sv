module control_lane_model #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_enable,
  input  logic        coef_step,
  input  logic [31:0] coef_data,
  input  logic        stall,
  input  logic        plenty,
  input  logic [1:0]  sync_flags,
  input  int          sync_step,
  input  logic        drop,
  output logic        stat_ready,
  output logic        stat_overrun,
  output logic [1:0]  stat_sync,
  output int          steps_taken,
  output int          coef_errors
);

  int          available;
  int          arrival;
  int          samples_popped;
  logic        step_seen;
  int          tap;
  logic [5:0]  pair;
  logic        collecting;

  // samples arrive on a 5, 5, ..., 6 cycle pattern, 5.1 cycles on average, or every cycle when plenty
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      available      <= 0;
      arrival        <= 0;
      step_seen      <= 1'b0;
      stat_ready     <= 1'b0;
      stat_overrun   <= 1'b0;
      stat_sync      <= 2'd0;
      steps_taken    <= 0;
      samples_popped <= 0;
    end else begin
      automatic int next_available = available;
      automatic logic arrived = 1'b0;
      stat_overrun <= drop;
      step_seen    <= coef_step;
      if (!cfg_enable) begin
        next_available = 0;
        arrival <= 0;
      end else begin
        arrival <= (arrival == 50) ? 0 : arrival + 1;
        arrived = !stall && (plenty || ((arrival % 5 == 0) && arrival != 50));
        if (arrived && next_available < 8) begin
          next_available = next_available + 1;
        end
        if (step_seen) begin
          if (available < 2) begin
            $error("lane %0d: step without two samples", LANE);
          end
          next_available = next_available - 2;
          stat_sync      <= (samples_popped == 2 * sync_step) ? sync_flags : 2'b00;
          samples_popped <= samples_popped + 2;
          steps_taken    <= steps_taken + 1;
        end
      end
      available  <= next_available;
      stat_ready <= cfg_enable && next_available >= 2;
    end
  end

  // the eight words after coef_step are taps 0 to 7 of the step's pair
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap         <= 0;
      pair        <= 6'd0;
      collecting  <= 1'b0;
      coef_errors <= 0;
    end else begin
      if (collecting) begin
        if (coef_data != {16'hC0EF, 7'd0, 3'(tap), pair}) begin
          coef_errors <= coef_errors + 1;
          $error("lane %0d: pair %0d tap %0d got %h", LANE, pair, tap, coef_data);
        end
        if (tap == 7) begin
          collecting <= 1'b0;
          pair       <= pair + 6'd1;
        end
        tap <= tap + 1;
      end
      if (coef_step) begin
        if (collecting) begin
          $error("lane %0d: coef_step during a broadcast", LANE);
        end
        collecting <= 1'b1;
        tap        <= 0;
      end
    end
  end

endmodule
