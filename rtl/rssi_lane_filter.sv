module rssi_lane_filter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        active,
  input  logic [12:1] phase_active,
  input  logic [5:0]  pair,
  input  logic [2:0]  frame,
  input  logic [31:0] sample_first,
  input  logic [31:0] sample_second,
  input  logic [31:0] coef_data,
  output logic [31:0] branch_even,
  output logic [31:0] branch_odd
);

  logic        history_req;
  logic        history_write;
  logic [8:0]  history_addr;
  logic [63:0] history_rdata;
  logic [63:0] history_word;
  logic [63:0] samples;
  logic [31:0] coef_delay;
  logic [31:0] coef_tap;
  logic [63:0] operand;
  logic        samples_clk;
  logic        partial_clk;
  logic        product_clk;
  logic        sum_clk;
  logic        result_clk;
  logic signed [23:0] partial_high [4];
  logic signed [24:0] partial_low [4];
  logic signed [31:0] product [4];
  logic signed [34:0] sum [4];
  logic signed [15:0] result [4];

  // history port, taps 1 to 7 read, then the new word is written
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_req <= 1'b0;
      history_write <= 1'b0;
      history_addr <= 9'd0;
    end else begin
      history_req <= active | (|phase_active[7:1]);
      history_write <= phase_active[7];
      if (active) begin
        history_addr <= {frame - 3'd1, pair};
      end else if (|phase_active[7:1]) begin
        history_addr[8:6] <= history_addr[8:6] - 3'd1;
      end
    end
  end

  rssi_sram_sp512x64 u_history (
    .clk   (clk),
    .req   (history_req),
    .write (history_write),
    .addr  (history_addr),
    .wdata (samples),
    .rdata (history_rdata)
  );

  always_ff @(posedge clk) begin
    history_word <= history_rdata;
  end

  // popped samples, branch 2q in the low half
  rssi_clock_gate u_samples_gate (
    .clk       (clk),
    .enable    (active),
    .scan_en   (scan_en),
    .gated_clk (samples_clk)
  );

  always_ff @(posedge samples_clk) begin
    samples <= {sample_second, sample_first};
  end

  // coefficient of tap t lines up with its history word in phase t + 2
  always_ff @(posedge clk) begin
    coef_delay <= coef_data;
    coef_tap <= coef_delay;
  end

  assign operand = phase_active[2] ? samples : history_word;

  // partial products, coefficient split in a signed high byte and an unsigned low byte
  rssi_clock_gate u_partial_gate (
    .clk       (clk),
    .enable    (|phase_active[9:2]),
    .scan_en   (scan_en),
    .gated_clk (partial_clk)
  );

  for (genvar j = 0; j < 4; j++) begin : g_mac
    logic signed [15:0] value;
    logic signed [15:0] coefficient;

    assign value = operand[16 * (j ^ 1) +: 16];
    assign coefficient = coef_tap[16 * (j / 2) +: 16];

    always_ff @(posedge partial_clk) begin
      partial_high[j] <= value * $signed(coefficient[15:8]);
      partial_low[j] <= value * $signed({1'b0, coefficient[7:0]});
    end

    always_ff @(posedge product_clk) begin
      product[j] <= (32'(partial_high[j]) <<< 8) + 32'(partial_low[j]);
    end

    always_ff @(posedge sum_clk) begin
      if (phase_active[4]) begin
        sum[j] <= 35'(product[j]);
      end else begin
        sum[j] <= sum[j] + 35'(product[j]);
      end
    end

    rssi_lane_saturate #(.WIDTH(20)) u_saturate (
      .value  (sum[j][34:15]),
      .result (result[j])
    );
  end

  rssi_clock_gate u_product_gate (
    .clk       (clk),
    .enable    (|phase_active[10:3]),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  rssi_clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (|phase_active[11:4]),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  // filtered branches, I in 31:16
  rssi_clock_gate u_result_gate (
    .clk       (clk),
    .enable    (phase_active[12]),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk) begin
    branch_even <= {result[0], result[1]};
    branch_odd <= {result[2], result[3]};
  end

endmodule
