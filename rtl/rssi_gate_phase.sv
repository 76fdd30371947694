module rssi_gate_phase (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [5:0]  in_index,
  input  logic [63:0] in_context,
  input  logic        in_known,
  input  logic        in_lane_active,
  input  logic [3:0][21:0] centre_base,
  input  logic        blocked,
  input  logic        scan_en,
  output logic        out_valid,
  output logic [5:0]  out_index,
  output logic        out_in_ref,
  output logic        out_last,
  output logic        out_adjacent,
  output logic [4:0]  out_count
);

  // symbol i of the 30 kHz slot starts at 834 + 822 (i - 1); every second one starts a 15 kHz symbol
  localparam int FIRST_LENGTH = 834;
  localparam int LENGTH       = 822;
  localparam int FRAME        = 128;
  localparam logic [10:0] SLOT_UNITS = 11'd45;

  logic a_clk;
  logic b_clk;
  logic c_clk;
  logic d_clk;
  logic out_clk;

  // stage a: the centre less the cell's offset, plus 0 to 3 cycles of the timebase
  logic                    a_valid;
  logic [5:0]              a_index;
  logic [3:0][18:0]        a_candidate;
  logic [2:0]              a_negative;
  logic [11:0]             a_modulus;
  logic                    a_numerology;
  logic [13:0]             a_mask;
  logic                    a_eligible;
  logic [4:0]              a_count;

  logic [3:0][21:0]        candidate;
  logic [6:0]              period_slots;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      candidate[k] = centre_base[k] - {2'd0, in_context[25:6]};
    end
  end

  assign period_slots = {1'b0, in_context[46:41]} + 7'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= in_valid;
    end
  end

  // each stage's data loads only with a valid entry
  rssi_clock_gate u_a_gate (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (a_clk)
  );

  always_ff @(posedge a_clk) begin
    a_index      <= in_index;
    for (int k = 0; k < 4; k++) begin
      a_candidate[k] <= candidate[k][18:0];
    end
    for (int k = 0; k < 3; k++) begin
      a_negative[k] <= candidate[k][21];
    end
    a_modulus    <= {5'd0, period_slots} * 12'd45;
    a_numerology <= in_context[26];
    a_mask       <= in_context[40:27];
    a_eligible   <= in_known & in_context[52] & (in_context[51:47] != 5'd0) & in_lane_active & ~blocked;
    a_count      <= in_context[51:47];
  end

  // stages b and c: the first candidate that is not negative lies in 0 to 460799; its units of 256 samples
  // are taken modulo 45 P by restoring subtraction
  logic [18:0]             a_distance;

  always_comb begin
    if (!a_negative[0]) begin
      a_distance = a_candidate[0];
    end else if (!a_negative[1]) begin
      a_distance = a_candidate[1];
    end else if (!a_negative[2]) begin
      a_distance = a_candidate[2];
    end else begin
      a_distance = a_candidate[3];
    end
  end

  logic                    b_valid;
  logic [5:0]              b_index;
  logic [10:0]             b_units;
  logic [7:0]              b_fine;
  logic [11:0]             b_modulus;
  logic                    b_numerology;
  logic [13:0]             b_mask;
  logic                    b_eligible;
  logic [4:0]              b_count;
  logic [10:0]             b_next;

  always_comb begin
    logic [16:0] remainder;
    remainder = {6'd0, a_distance[18:8]};
    for (int k = 5; k >= 3; k--) begin
      if (remainder >= ({5'd0, a_modulus} << k)) begin
        remainder = remainder - ({5'd0, a_modulus} << k);
      end
    end
    b_next = remainder[10:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= a_valid;
    end
  end

  rssi_clock_gate u_b_gate (
    .clk       (clk),
    .enable    (a_valid),
    .scan_en   (scan_en),
    .gated_clk (b_clk)
  );

  always_ff @(posedge b_clk) begin
    b_index      <= a_index;
    b_units      <= b_next;
    b_fine       <= a_distance[7:0];
    b_modulus    <= a_modulus;
    b_numerology <= a_numerology;
    b_mask       <= a_mask;
    b_eligible   <= a_eligible;
    b_count      <= a_count;
  end

  logic                    c_valid;
  logic [5:0]              c_index;
  logic [10:0]             c_units;
  logic [7:0]              c_fine;
  logic                    c_numerology;
  logic [13:0]             c_mask;
  logic                    c_eligible;
  logic [4:0]              c_count;
  logic [10:0]             c_next;

  always_comb begin
    logic [13:0] remainder;
    remainder = {3'd0, b_units};
    for (int k = 2; k >= 0; k--) begin
      if (remainder >= ({2'd0, b_modulus} << k)) begin
        remainder = remainder - ({2'd0, b_modulus} << k);
      end
    end
    c_next = remainder[10:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
    end else begin
      c_valid <= b_valid;
    end
  end

  rssi_clock_gate u_c_gate (
    .clk       (clk),
    .enable    (b_valid),
    .scan_en   (scan_en),
    .gated_clk (c_clk)
  );

  always_ff @(posedge c_clk) begin
    c_index      <= b_index;
    c_units      <= c_next;
    c_fine       <= b_fine;
    c_numerology <= b_numerology;
    c_mask       <= b_mask;
    c_eligible   <= b_eligible;
    c_count      <= b_count;
  end

  // stage d: position in the first slot of the period against the symbol starts
  logic                    d_valid;
  logic [5:0]              d_index;
  logic                    d_in_slot;
  logic [14:1]             d_past;
  logic [14:1]             d_next_past;
  logic                    d_numerology;
  logic [13:0]             d_mask;
  logic                    d_eligible;
  logic [4:0]              d_count;
  logic [13:0]             position;

  assign position = {c_units[5:0], c_fine};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
    end else begin
      d_valid <= c_valid;
    end
  end

  rssi_clock_gate u_d_gate (
    .clk       (clk),
    .enable    (c_valid),
    .scan_en   (scan_en),
    .gated_clk (d_clk)
  );

  always_ff @(posedge d_clk) begin
    d_index      <= c_index;
    d_in_slot    <= (c_units < SLOT_UNITS);
    d_numerology <= c_numerology;
    d_mask       <= c_mask;
    d_eligible   <= c_eligible;
    d_count      <= c_count;
  end

  for (genvar i = 1; i <= 14; i++) begin : g_starts
    always_ff @(posedge d_clk) begin
      d_past[i]      <= (position >= 14'(FIRST_LENGTH + LENGTH * (i - 1)));
      d_next_past[i] <= (position >= 14'(FIRST_LENGTH + LENGTH * (i - 1) - FRAME));
    end
  end

  // stage e: symbol, reference, last frame of the symbol, adjacent reference symbol
  logic [13:0] symbol30;
  logic [6:0]  symbol15;
  logic [14:1] crossing;
  logic        reference;
  logic        last;
  logic        adjacent;

  assign crossing = d_next_past & ~d_past;

  always_comb begin
    symbol30[0] = ~d_past[1];
    for (int i = 1; i <= 12; i++) begin
      symbol30[i] = d_past[i] & ~d_past[i + 1];
    end
    symbol30[13] = d_past[13];
    symbol15[0] = ~d_past[2];
    for (int j = 1; j <= 5; j++) begin
      symbol15[j] = d_past[2 * j] & ~d_past[2 * j + 2];
    end
    symbol15[6] = d_past[12];
  end

  always_comb begin
    if (d_numerology) begin
      reference = |(symbol30 & d_mask);
      adjacent  = |(symbol30[12:0] & d_mask[13:1]);
      last      = |crossing;
    end else begin
      reference = |(symbol15 & d_mask[6:0]);
      adjacent  = |(symbol15[5:0] & d_mask[6:1]);
      last      = crossing[2] | crossing[4] | crossing[6] | crossing[8] | crossing[10] | crossing[12] | crossing[14];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= d_valid;
    end
  end

  rssi_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (d_valid),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_index    <= d_index;
    out_in_ref   <= d_eligible & d_in_slot & reference;
    out_last     <= last;
    out_adjacent <= adjacent;
    out_count    <= d_count;
  end

endmodule
