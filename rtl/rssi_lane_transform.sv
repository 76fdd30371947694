module rssi_lane_transform (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        step_next,
  input  logic [11:0] phase_step,
  input  logic [17:0] phase_active,
  input  logic [17:0] phase_upper,
  input  logic [5:0]  step_pair,
  input  logic        step_half,
  input  logic [31:0] branch_even,
  input  logic [31:0] branch_odd,
  input  logic        start,
  input  logic        start_half,
  input  logic        pair_taken,
  output logic        pair_push,
  output logic [43:0] pair_power
);

  // fill of the step in phases 10 to 19
  logic [5:0]  fill_pair;
  logic        fill_half;
  logic        fill_read;
  logic        fill_due;
  logic        fill_write;
  logic        fill_load;
  logic        fill_second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_pair <= 6'd0;
      fill_half <= 1'b0;
    end else if (phase_active[9]) begin
      fill_pair <= step_pair;
      fill_half <= step_half;
    end
  end

  assign fill_read = (phase_active[10] & phase_upper[10]) | (phase_active[11] & phase_upper[11]);
  assign fill_due = (phase_step[10] & phase_upper[10]) | (phase_step[11] & phase_upper[11]);
  assign fill_write = phase_active[13] | phase_active[14];
  assign fill_load = (phase_active[13] & phase_upper[13]) | (phase_active[14] & phase_upper[14]);
  assign fill_second = phase_active[14];

  // transform sequence state
  logic        busy;
  logic        half;
  logic        read_active;
  logic        read_pass;
  logic [3:0]  read_group;
  logic [2:0]  read_word;
  logic [7:0]  pass_one_writes;
  logic        pass_one_written;
  logic        held_full;
  logic        held_pass;
  logic [3:0]  held_group;
  logic [2:0]  emit_count;
  logic [3:0]  credit;
  logic        last_ok;
  logic        issue;
  logic        window_clear;
  logic        load_clear;
  logic        emit;
  logic        emit_last;
  logic        land;
  logic        land_last;

  assign pass_one_written = pass_one_writes[7];

  // the word that completes a group is read only when the held group frees in time
  assign last_ok = ~held_full | (~held_pass & (emit_count >= 3'd4));
  assign issue = busy & read_active & ~fill_due & (~read_pass | pass_one_written) & ((read_word != 3'd7) | last_ok);

  // a first-pass group is emitted in one burst whose writes miss every fill write and load
  assign window_clear = ~step_next & ~(|phase_step[7:0]) & ~(|(phase_step[10:8] & phase_upper[10:8]));

  // a last-pass output loads the multiplier four cycles after its emission, clear of the fill loads
  assign load_clear = ~(|(phase_step[10:9] & phase_upper[10:9]));

  assign emit = held_full & (held_pass ? ((~held_group[0] | (credit != 4'd0)) & load_clear) : ((emit_count != 3'd0) | window_clear));
  assign emit_last = emit & (emit_count == 3'd7);

  // port A, fill read-back first
  logic        read_req;
  logic [7:0]  read_addr;
  logic [31:0] read_data;
  logic [31:0] read_word_q;
  logic [3:1]  tag_valid;
  logic [2:0]  tag_word [3:1];
  logic [3:0]  tag_group [3:1];
  logic [3:1]  tag_pass;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_req <= 1'b0;
      read_addr <= 8'd0;
    end else begin
      read_req <= fill_read | issue;
      if (fill_read) begin
        read_addr <= {fill_half, 1'b0, fill_pair[4:0], phase_active[11]};
      end else if (read_pass) begin
        read_addr <= {half, read_group[0], read_group[3:1], read_word};
      end else begin
        read_addr <= {half, read_group[3], read_word, read_group[2:0]};
      end
    end
  end

  always_ff @(posedge clk) begin
    read_word_q <= read_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= 3'd0;
      for (int i = 1; i <= 3; i++) begin
        tag_word[i] <= 3'd0;
        tag_group[i] <= 4'd0;
      end
      tag_pass <= 3'd0;
    end else begin
      tag_valid <= {tag_valid[2:1], issue};
      tag_word[1] <= read_word;
      tag_group[1] <= read_group;
      tag_pass[1] <= read_pass;
      for (int i = 2; i <= 3; i++) begin
        tag_word[i] <= tag_word[i-1];
        tag_group[i] <= tag_group[i-1];
        tag_pass[i] <= tag_pass[i-1];
      end
    end
  end

  assign land = tag_valid[3];
  assign land_last = land & (tag_word[3] == 3'd7);

  // reader
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      half <= 1'b0;
      read_active <= 1'b0;
      read_pass <= 1'b0;
      read_group <= 4'd0;
      read_word <= 3'd0;
    end else if (start) begin
      busy <= 1'b1;
      half <= start_half;
      read_active <= 1'b1;
      read_pass <= 1'b0;
      read_group <= 4'd0;
      read_word <= 3'd0;
    end else begin
      if (emit_last & held_pass & (held_group == 4'd15)) begin
        busy <= 1'b0;
      end
      if (issue) begin
        read_word <= read_word + 3'd1;
        if (read_word == 3'd7) begin
          read_group <= read_group + 4'd1;
          if (read_group == 4'd15) begin
            read_pass <= 1'b1;
            read_active <= ~read_pass;
          end
        end
      end
    end
  end

  // held group and emission
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_full <= 1'b0;
      held_pass <= 1'b0;
      held_group <= 4'd0;
      emit_count <= 3'd0;
      credit <= 4'd8;
    end else begin
      if (land_last) begin
        held_full <= 1'b1;
        held_pass <= tag_pass[3];
        held_group <= tag_group[3];
      end else if (emit_last) begin
        held_full <= 1'b0;
      end
      if (emit) begin
        emit_count <= emit_count + 3'd1;
      end
      if ((emit & held_pass & held_group[0]) & ~pair_taken) begin
        credit <= credit - 4'd1;
      end else if (~(emit & held_pass & held_group[0]) & pair_taken) begin
        credit <= credit + 4'd1;
      end
    end
  end

  // radix-8 datapath, output four cycles after emission
  logic [31:0] radix_result;
  logic [4:1]  emit_valid;
  logic [4:1]  emit_pass;
  logic [3:0]  emit_group [4:1];
  logic [2:0]  emit_index [4:1];

  rssi_lane_radix8 u_radix8 (
    .clk         (clk),
    .scan_en     (scan_en),
    .land        (land),
    .land_word   (tag_word[3]),
    .word        (read_word_q),
    .emit        (emit),
    .emit_index  (emit_count),
    .stage_valid (emit_valid[3:1]),
    .result      (radix_result)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      emit_valid <= 4'd0;
      emit_pass <= 4'd0;
      for (int i = 1; i <= 4; i++) begin
        emit_group[i] <= 4'd0;
        emit_index[i] <= 3'd0;
      end
    end else begin
      emit_valid <= {emit_valid[3:1], emit};
      emit_pass <= {emit_pass[3:1], held_pass};
      emit_group[1] <= held_group;
      emit_index[1] <= emit_count;
      for (int i = 2; i <= 4; i++) begin
        emit_group[i] <= emit_group[i-1];
        emit_index[i] <= emit_index[i-1];
      end
    end
  end

  // complex multiplier, shared by the radix-2 fill, the first pass and the bin power
  logic [5:0]         twiddle_exponent;
  logic [5:0]         twiddle_index;
  logic               twiddle_negate;
  logic signed [16:0] twiddle_real;
  logic signed [16:0] twiddle_imag;
  logic               pass_one_load;
  logic               power_load;
  logic signed [16:0] branch_real;
  logic signed [16:0] branch_imag;
  logic signed [16:0] back_real;
  logic signed [16:0] back_imag;
  logic signed [16:0] mean_real;
  logic signed [16:0] mean_imag;
  logic signed [16:0] radix_real;
  logic signed [16:0] radix_imag;

  assign pass_one_load = emit_valid[4] & ~emit_pass[4];
  assign power_load = emit_valid[4] & emit_pass[4];
  assign twiddle_exponent = 6'(emit_group[4][2:0] * emit_index[4]);
  assign twiddle_index = fill_load ? {fill_pair[4:0], fill_second} : {twiddle_exponent[4:0], 1'b0};
  assign twiddle_negate = ~fill_load & twiddle_exponent[5];

  rssi_lane_twiddle u_twiddle (
    .index     (twiddle_index),
    .real_part (twiddle_real),
    .imag_part (twiddle_imag)
  );

  assign branch_real = 17'(signed'(fill_second ? branch_odd[31:16] : branch_even[31:16]));
  assign branch_imag = 17'(signed'(fill_second ? branch_odd[15:0] : branch_even[15:0]));
  assign back_real = 17'(signed'(read_word_q[31:16]));
  assign back_imag = 17'(signed'(read_word_q[15:0]));
  assign mean_real = (back_real + branch_real) >>> 1;
  assign mean_imag = (back_imag + branch_imag) >>> 1;
  assign radix_real = 17'(signed'(radix_result[31:16]));
  assign radix_imag = 17'(signed'(radix_result[15:0]));

  logic signed [16:0] factor_real;
  logic signed [16:0] factor_imag;
  logic signed [16:0] twiddle_held_real;
  logic signed [16:0] twiddle_held_imag;
  logic [3:0]         multiply_valid;
  logic [3:0]         multiply_pass;
  logic [3:0]         multiply_power;
  logic [3:0]         multiply_shift;
  logic [7:0]         multiply_addr [3];
  logic               factor_clk;
  logic               partial_clk;
  logic               sum_clk;

  rssi_clock_gate u_factor_gate (
    .clk       (clk),
    .enable    (fill_load | pass_one_load | power_load),
    .scan_en   (scan_en),
    .gated_clk (factor_clk)
  );

  // the power of bin Y is the real part of Y conj(Y); the sum stage adds the im*im product for it
  always_ff @(posedge factor_clk) begin
    if (fill_load) begin
      factor_real <= back_real - branch_real;
      factor_imag <= back_imag - branch_imag;
    end else begin
      factor_real <= radix_real;
      factor_imag <= radix_imag;
    end
    if (power_load) begin
      twiddle_held_real <= radix_real;
      twiddle_held_imag <= radix_imag;
    end else begin
      twiddle_held_real <= twiddle_negate ? -twiddle_real : twiddle_real;
      twiddle_held_imag <= twiddle_negate ? -twiddle_imag : twiddle_imag;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiply_valid <= 4'd0;
      multiply_pass <= 4'd0;
      multiply_power <= 4'd0;
      multiply_shift <= 4'd0;
      for (int i = 0; i < 3; i++) begin
        multiply_addr[i] <= 8'd0;
      end
    end else begin
      multiply_valid <= {multiply_valid[2:0], fill_load | pass_one_load | power_load};
      multiply_pass <= {multiply_pass[2:0], ~fill_load & ~power_load};
      multiply_power <= {multiply_power[2:0], ~fill_load & power_load};
      multiply_shift <= {multiply_shift[2:0], fill_load};
      if (fill_load) begin
        multiply_addr[0] <= {fill_half, 1'b1, fill_pair[4:0], fill_second};
      end else begin
        multiply_addr[0] <= {half, emit_group[4][3], emit_index[4], emit_group[4][2:0]};
      end
      multiply_addr[1] <= multiply_addr[0];
      multiply_addr[2] <= multiply_addr[1];
    end
  end

  // partial products, twiddle split in a signed top part of five bits and three unsigned nibbles
  logic signed [21:0] partial_top [4];
  logic signed [20:0] partial_nibble [4][3];
  logic signed [34:0] partial_sum [4];
  logic signed [34:0] product_real;
  logic signed [34:0] product_imag;

  rssi_clock_gate u_partial_gate (
    .clk       (clk),
    .enable    (multiply_valid[0]),
    .scan_en   (scan_en),
    .gated_clk (partial_clk)
  );

  for (genvar j = 0; j < 4; j++) begin : g_partial
    logic signed [16:0] left;
    logic signed [16:0] right;

    assign left = (j % 2 == 1) ? factor_imag : factor_real;
    assign right = (j == 0 || j == 3) ? twiddle_held_real : twiddle_held_imag;

    always_ff @(posedge partial_clk) begin
      partial_top[j] <= left * $signed(right[16:12]);
      for (int n = 0; n < 3; n++) begin
        partial_nibble[j][n] <= left * $signed({1'b0, right[4 * n +: 4]});
      end
    end

    assign partial_sum[j] = (35'(partial_top[j]) <<< 12) + (35'(partial_nibble[j][2]) <<< 8)
                            + (35'(partial_nibble[j][1]) <<< 4) + 35'(partial_nibble[j][0]);
  end

  rssi_clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (multiply_valid[1]),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  // products 0 to 3 are re*re, im*im, re*im, im*re
  always_ff @(posedge sum_clk) begin
    if (multiply_power[1]) begin
      product_real <= partial_sum[0] + partial_sum[1];
    end else begin
      product_real <= partial_sum[0] - partial_sum[1];
    end
    product_imag <= partial_sum[2] + partial_sum[3];
  end

  logic signed [19:0] scaled_real;
  logic signed [19:0] scaled_imag;
  logic signed [15:0] twiddled_real;
  logic signed [15:0] twiddled_imag;

  assign scaled_real = multiply_shift[2] ? {product_real[34], product_real[34:16]} : product_real[34:15];
  assign scaled_imag = multiply_shift[2] ? {product_imag[34], product_imag[34:16]} : product_imag[34:15];

  rssi_lane_saturate #(.WIDTH(20)) u_saturate_real (
    .value  (scaled_real),
    .result (twiddled_real)
  );

  rssi_lane_saturate #(.WIDTH(20)) u_saturate_imag (
    .value  (scaled_imag),
    .result (twiddled_imag)
  );

  // port B, fill words first
  logic        write_req;
  logic [7:0]  write_addr;
  logic [31:0] write_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_req <= 1'b0;
      write_addr <= 8'd0;
      pass_one_writes <= 8'd0;
    end else begin
      write_req <= fill_write | (multiply_valid[2] & ~multiply_power[2]);
      if (fill_write) begin
        write_addr <= {fill_half, 1'b0, fill_pair[4:0], fill_second};
      end else begin
        write_addr <= multiply_addr[2];
      end
      if (start) begin
        pass_one_writes <= 8'd0;
      end else if (multiply_valid[2] & multiply_pass[2] & ~pass_one_written) begin
        pass_one_writes <= pass_one_writes + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fill_write) begin
      if (fill_load) begin
        write_data <= {mean_real[15:0], mean_imag[15:0]};
      end else begin
        write_data <= {branch_real[15:0], branch_imag[15:0]};
      end
    end else begin
      write_data <= {twiddled_real, twiddled_imag};
    end
  end

  rssi_sram_dp256x32 u_buffer (
    .clk     (clk),
    .rd_req  (read_req),
    .rd_addr (read_addr),
    .rd_data (read_data),
    .wr_req  (write_req),
    .wr_addr (write_addr),
    .wr_data (write_data)
  );

  // bin power of the last pass
  logic        power_valid;
  logic        power_half;
  logic [2:0]  power_index;
  logic [21:0] power;
  logic [21:0] even_power [8];

  assign power_valid = multiply_valid[2] & multiply_power[2];
  assign power_half = multiply_addr[2][0];
  assign power_index = multiply_addr[2][5:3];
  assign power = product_real[31:10];

  // half 0 waits here for its partner bin of half 1
  for (genvar w = 0; w < 8; w++) begin : g_even_power
    logic        even_clk;
    logic [21:0] value;

    rssi_clock_gate u_gate (
      .clk       (clk),
      .enable    (power_valid & ~power_half & (power_index == w)),
      .scan_en   (scan_en),
      .gated_clk (even_clk)
    );

    always_ff @(posedge even_clk) begin
      value <= power;
    end

    assign even_power[w] = value;
  end

  assign pair_push = power_valid & power_half;
  assign pair_power = {power, even_power[power_index]};

  // schedule checks
  assert property (@(posedge clk) disable iff (!rst_n) !(start && busy));
  assert property (@(posedge clk) disable iff (!rst_n) !(fill_load && pass_one_load));
  assert property (@(posedge clk) disable iff (!rst_n) !(fill_load && power_load));
  assert property (@(posedge clk) disable iff (!rst_n) !(fill_write && multiply_valid[2] && multiply_pass[2]));
  assert property (@(posedge clk) disable iff (!rst_n) !(fill_read && issue));

endmodule
