module control_readout_model (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        done_valid,
  output logic        done_ready,
  input  logic [5:0]  done_index,
  input  logic [63:0] long_clear,
  input  logic        hold,
  output logic [63:0] clear_busy
);

  int pause;
  int remaining [64];

  // takes a done, then pauses; each clear lasts 200 cycles, or 12000 for the cells in long_clear; hold stalls it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pause      <= 0;
      done_ready <= 1'b0;
      clear_busy <= 64'd0;
      for (int i = 0; i < 64; i++) begin
        remaining[i] <= 0;
      end
    end else begin
      if (done_valid && done_ready) begin
        pause      <= 20;
        done_ready <= 1'b0;
      end else if (pause != 0) begin
        pause <= pause - 1;
      end else if (hold) begin
        done_ready <= 1'b0;
      end else begin
        done_ready <= 1'b1;
      end
      for (int i = 0; i < 64; i++) begin
        if (done_valid && done_ready && done_index == 6'(i)) begin
          remaining[i]  <= long_clear[i] ? 12000 : 200;
          clear_busy[i] <= 1'b1;
        end else if (remaining[i] > 1) begin
          remaining[i] <= remaining[i] - 1;
        end else begin
          remaining[i]  <= 0;
          clear_busy[i] <= 1'b0;
        end
      end
    end
  end

endmodule
