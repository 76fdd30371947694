module rssi_lane_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic [31:0] in_iq,
  input  logic        in_valid,
  input  logic        in_sync,
  input  logic        step,
  output logic        pop,
  output logic [31:0] head_first,
  output logic [31:0] head_second,
  output logic        stat_ready,
  output logic        stat_overrun,
  output logic [1:0]  stat_sync
);

  logic [32:0] entry [8];
  logic [2:0]  write_index;
  logic [2:0]  read_index;
  logic [3:0]  count;
  logic [3:0]  count_next;
  logic        full;
  logic        push;
  logic        sync_taken;
  logic        flag;
  logic [2:0]  second_index;

  assign pop = step & enable & (count >= 4'd2);
  assign full = (count == 4'd8) & ~pop;
  assign push = in_valid & enable & ~full;
  assign flag = in_sync & ~sync_taken;
  assign second_index = read_index + 3'd1;
  assign head_first = entry[read_index][31:0];
  assign head_second = entry[second_index][31:0];

  always_comb begin
    count_next = count;
    if (push) begin
      count_next = count_next + 4'd1;
    end
    if (pop) begin
      count_next = count_next - 4'd2;
    end
  end

  // entries
  for (genvar i = 0; i < 8; i++) begin : g_entry
    logic        entry_clk;
    logic [32:0] value;

    rssi_clock_gate u_gate (
      .clk       (clk),
      .enable    (push & (write_index == i)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= {flag, in_iq};
    end

    assign entry[i] = value;
  end

  // pointers; a disabled lane holds nothing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= 3'd0;
      read_index <= 3'd0;
      count <= 4'd0;
    end else if (!enable) begin
      write_index <= 3'd0;
      read_index <= 3'd0;
      count <= 4'd0;
    end else begin
      if (push) begin
        write_index <= write_index + 3'd1;
      end
      if (pop) begin
        read_index <= read_index + 3'd2;
      end
      count <= count_next;
    end
  end

  // one flag per high period of in_sync; the first sample of the period ends it even when
  // dropped, so a lost sample zero never passes its mark to a later sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_taken <= 1'b0;
    end else if (!in_sync) begin
      sync_taken <= 1'b0;
    end else if (in_valid && enable) begin
      sync_taken <= 1'b1;
    end
  end

  // status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_ready <= 1'b0;
      stat_overrun <= 1'b0;
      stat_sync <= 2'b00;
    end else begin
      stat_ready <= enable & (count_next >= 4'd2);
      stat_overrun <= in_valid & enable & full;
      if (step) begin
        stat_sync <= pop ? {entry[second_index][32], entry[read_index][32]} : 2'b00;
      end
    end
  end

endmodule
