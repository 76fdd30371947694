module rssi_lane_radix8 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        land,
  input  logic [2:0]  land_word,
  input  logic [31:0] word,
  input  logic        emit,
  input  logic [2:0]  emit_index,
  input  logic [2:0]  stage_valid,
  output logic [31:0] result
);

  // X[u] = E[u mod 4] + W8^u O[u mod 4], E and O the 4-point DFTs of the even and odd inputs
  logic signed [18:0] even_real [4];
  logic signed [18:0] even_imag [4];
  logic signed [18:0] odd_real [4];
  logic signed [18:0] odd_imag [4];
  logic signed [18:0] held_even_real [4];
  logic signed [18:0] held_even_imag [4];
  logic signed [18:0] held_odd_real [4];
  logic signed [18:0] held_odd_imag [4];
  logic signed [18:0] sum_real [4];
  logic signed [18:0] sum_imag [4];
  logic signed [18:0] word_real;
  logic signed [18:0] word_imag;
  logic               even_clk;
  logic               odd_clk;
  logic               held_clk;

  assign word_real = 19'(signed'(word[31:16]));
  assign word_imag = 19'(signed'(word[15:0]));

  // accumulate the 4-point DFTs as the words land
  for (genvar k = 0; k < 4; k++) begin : g_accumulate
    logic [1:0]         turn;
    logic signed [18:0] turned_real;
    logic signed [18:0] turned_imag;
    logic signed [18:0] base_real;
    logic signed [18:0] base_imag;

    assign turn = 2'(land_word[2:1] * k);

    rssi_lane_rotate #(.WIDTH(19)) u_rotate (
      .turn      (turn),
      .in_real   (word_real),
      .in_imag   (word_imag),
      .out_real  (turned_real),
      .out_imag  (turned_imag)
    );

    always_comb begin
      if (land_word[2:1] == 2'd0) begin
        base_real = 19'sd0;
        base_imag = 19'sd0;
      end else if (land_word[0]) begin
        base_real = odd_real[k];
        base_imag = odd_imag[k];
      end else begin
        base_real = even_real[k];
        base_imag = even_imag[k];
      end
    end

    assign sum_real[k] = base_real + turned_real;
    assign sum_imag[k] = base_imag + turned_imag;

    always_ff @(posedge even_clk) begin
      even_real[k] <= sum_real[k];
      even_imag[k] <= sum_imag[k];
    end

    always_ff @(posedge odd_clk) begin
      odd_real[k] <= sum_real[k];
      odd_imag[k] <= sum_imag[k];
    end

    // the group is held for emission while the next one accumulates
    always_ff @(posedge held_clk) begin
      held_even_real[k] <= even_real[k];
      held_even_imag[k] <= even_imag[k];
      held_odd_real[k] <= sum_real[k];
      held_odd_imag[k] <= sum_imag[k];
    end
  end

  rssi_clock_gate u_even_gate (
    .clk       (clk),
    .enable    (land & ~land_word[0]),
    .scan_en   (scan_en),
    .gated_clk (even_clk)
  );

  rssi_clock_gate u_odd_gate (
    .clk       (clk),
    .enable    (land & land_word[0]),
    .scan_en   (scan_en),
    .gated_clk (odd_clk)
  );

  rssi_clock_gate u_held_gate (
    .clk       (clk),
    .enable    (land & (land_word == 3'd7)),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  // output u: odd u takes the 23170 (1 - j) rotation of O, even u a quarter turn of O
  logic signed [18:0] pick_even_real;
  logic signed [18:0] pick_even_imag;
  logic signed [18:0] pick_odd_real;
  logic signed [18:0] pick_odd_imag;
  logic signed [18:0] chosen_even_real;
  logic signed [18:0] chosen_even_imag;
  logic signed [19:0] cross_real;
  logic signed [19:0] cross_imag;
  logic [2:0]         chosen_index;
  logic signed [19:0] turned_real;
  logic signed [19:0] turned_imag;
  logic signed [19:0] direct_real;
  logic signed [19:0] direct_imag;
  logic signed [19:0] scaled_real;
  logic signed [19:0] scaled_imag;
  logic signed [19:0] direct_hold_real;
  logic signed [19:0] direct_hold_imag;
  logic signed [26:0] upper_real;
  logic signed [26:0] upper_imag;
  logic signed [27:0] lower_real;
  logic signed [27:0] lower_imag;
  logic signed [35:0] total_real;
  logic signed [35:0] total_imag;
  logic signed [15:0] result_real;
  logic signed [15:0] result_imag;
  logic               emit_clk;
  logic               turn_clk;
  logic               product_clk;
  logic               total_clk;

  assign pick_even_real = held_even_real[emit_index[1:0]];
  assign pick_even_imag = held_even_imag[emit_index[1:0]];
  assign pick_odd_real = held_odd_real[emit_index[1:0]];
  assign pick_odd_imag = held_odd_imag[emit_index[1:0]];

  rssi_clock_gate u_emit_gate (
    .clk       (clk),
    .enable    (emit),
    .scan_en   (scan_en),
    .gated_clk (emit_clk)
  );

  // select and cross sum
  always_ff @(posedge emit_clk) begin
    chosen_index <= emit_index;
    chosen_even_real <= pick_even_real;
    chosen_even_imag <= pick_even_imag;
    if (emit_index[0]) begin
      cross_real <= 20'(pick_odd_real) + 20'(pick_odd_imag);
      cross_imag <= 20'(pick_odd_imag) - 20'(pick_odd_real);
    end else begin
      cross_real <= 20'(pick_odd_real);
      cross_imag <= 20'(pick_odd_imag);
    end
  end

  rssi_lane_rotate #(.WIDTH(20)) u_rotate_output (
    .turn      (chosen_index[2:1]),
    .in_real   (cross_real),
    .in_imag   (cross_imag),
    .out_real  (turned_real),
    .out_imag  (turned_imag)
  );

  rssi_clock_gate u_turn_gate (
    .clk       (clk),
    .enable    (stage_valid[0]),
    .scan_en   (scan_en),
    .gated_clk (turn_clk)
  );

  // quarter turn and the even sum
  always_ff @(posedge turn_clk) begin
    if (chosen_index[0]) begin
      direct_real <= 20'(chosen_even_real);
      direct_imag <= 20'(chosen_even_imag);
      scaled_real <= turned_real;
      scaled_imag <= turned_imag;
    end else begin
      direct_real <= 20'(chosen_even_real) + turned_real;
      direct_imag <= 20'(chosen_even_imag) + turned_imag;
      scaled_real <= 20'sd0;
      scaled_imag <= 20'sd0;
    end
  end

  // constant product by 23170 = 90 * 256 + 130, in two parts
  rssi_clock_gate u_product_gate (
    .clk       (clk),
    .enable    (stage_valid[1]),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  always_ff @(posedge product_clk) begin
    upper_real <= 27'(scaled_real) * 27'sd90;
    upper_imag <= 27'(scaled_imag) * 27'sd90;
    lower_real <= 28'(scaled_real) * 28'sd130;
    lower_imag <= 28'(scaled_imag) * 28'sd130;
    direct_hold_real <= direct_real;
    direct_hold_imag <= direct_imag;
  end

  // floor by 2^18 and saturate
  assign total_real = (36'(direct_hold_real) <<< 15) + (36'(upper_real) <<< 8) + 36'(lower_real);
  assign total_imag = (36'(direct_hold_imag) <<< 15) + (36'(upper_imag) <<< 8) + 36'(lower_imag);

  rssi_lane_saturate #(.WIDTH(18)) u_saturate_real (
    .value  (total_real[35:18]),
    .result (result_real)
  );

  rssi_lane_saturate #(.WIDTH(18)) u_saturate_imag (
    .value  (total_imag[35:18]),
    .result (result_imag)
  );

  rssi_clock_gate u_total_gate (
    .clk       (clk),
    .enable    (stage_valid[2]),
    .scan_en   (scan_en),
    .gated_clk (total_clk)
  );

  always_ff @(posedge total_clk) begin
    result <= {result_real, result_imag};
  end

endmodule
