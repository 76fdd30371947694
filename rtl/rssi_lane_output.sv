module rssi_lane_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [2:0]  pace,
  input  logic        push,
  input  logic [43:0] power,
  output logic        taken,
  output logic        upd_valid,
  output logic [5:0]  upd_pair,
  output logic [43:0] upd_power
);

  logic [43:0] entry [8];
  logic [2:0]  write_index;
  logic [2:0]  read_index;
  logic [3:0]  count;
  logic [2:0]  wait_count;
  logic        upd_clk;

  assign taken = (count != 4'd0) & (wait_count == 3'd0);

  for (genvar i = 0; i < 8; i++) begin : g_entry
    logic        entry_clk;
    logic [43:0] value;

    rssi_clock_gate u_gate (
      .clk       (clk),
      .enable    (push & (write_index == i)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= power;
    end

    assign entry[i] = value;
  end

  // pairs leave at most once every pace + 1 cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= 3'd0;
      read_index <= 3'd0;
      count <= 4'd0;
      wait_count <= 3'd0;
      upd_valid <= 1'b0;
      upd_pair <= 6'd0;
    end else begin
      if (push) begin
        write_index <= write_index + 3'd1;
      end
      if (taken) begin
        read_index <= read_index + 3'd1;
        wait_count <= pace;
      end else if (wait_count != 3'd0) begin
        wait_count <= wait_count - 3'd1;
      end
      if (push & ~taken) begin
        count <= count + 4'd1;
      end else if (~push & taken) begin
        count <= count - 4'd1;
      end
      upd_valid <= taken;
      if (upd_valid) begin
        upd_pair <= upd_pair + 6'd1;
      end
    end
  end

  // E0 power register
  rssi_clock_gate u_upd_gate (
    .clk       (clk),
    .enable    (taken),
    .scan_en   (scan_en),
    .gated_clk (upd_clk)
  );

  always_ff @(posedge upd_clk) begin
    upd_power <= entry[read_index];
  end

  assert property (@(posedge clk) disable iff (!rst_n) !(push && !taken && count == 4'd8));

endmodule
