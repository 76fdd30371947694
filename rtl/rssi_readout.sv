module rssi_readout (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                done_valid,
  output logic                done_ready,
  input  logic [5:0]          done_index,
  input  logic                done_discard,
  input  logic [11:0]         done_frames,
  input  logic [7:0]          done_windows,
  input  logic [10:0]         done_rsrp,
  output logic [63:0]         clear_busy,
  input  logic                sweep_busy,
  output logic [7:0]          rd_valid,
  output logic [7:0][8:0]     rd_addr,
  input  logic [7:0]          rd_ready,
  input  logic [7:0]          rd_data_valid,
  input  logic [7:0][63:0]    rd_data,
  output logic                res_valid,
  input  logic                res_ready,
  output logic [63:0]         res_data,
  output logic                res_last,
  input  logic                scan_en
);

  localparam int BUFFER_DEPTH = 4;

  typedef enum logic [1:0] {
    IDLE,
    HEADER,
    READ,
    FINISH
  } state_t;

  state_t             state_q;
  logic [5:0]         cell_q;
  logic               discard_q;
  logic [11:0]        frames_q;
  logic [7:0]         windows_q;
  logic [10:0]        rsrp_q;
  logic [63:0]        clear_busy_q;
  logic               beat_owed_q;
  logic               send_pending_q;
  logic [5:0]         send_cell_q;
  logic               push_last;
  logic               sent_last;
  logic [63:0]        record_busy;

  logic [5:0]         word_q;
  logic [2:0]         bank_q;
  logic [7:0]         rd_valid_q;
  logic [2:0]         outstanding_q;
  logic [5:0]         returned_q;
  logic [3:0]         claimed_q;

  logic               take_done;
  logic               take_word;
  logic               claim_ok;
  logic               claim;
  logic               inject_header;
  logic               next_present;
  logic [5:0]         next_word;
  logic [2:0]         next_bank;
  logic               any_returned;
  logic [63:0]        returned_data;
  logic               pipeline_empty;
  logic               buffer_pop;
  logic               finish_clear;
  logic               capture_load;

  logic               request_clk;
  logic               done_clk;
  logic               clear_clk;
  logic               frames_clk;
  logic               capture_clk;
  logic               log_clk;
  logic               db_clk;

  logic               frames_zero;
  logic [12:0]        frames_lg;
  logic [1:0]         frames_load_q;
  logic               frames_zero_q;
  logic [12:0]        frames_lg_q;
  logic [16:0]        frames_db_q;
  logic [24:0]        frames_product;

  logic               capture_valid_q;
  logic               capture_header_q;
  logic               capture_last_q;
  logic [63:0]        capture_data_q;

  logic [1:0]         bin_zero;
  logic [1:0][12:0]   bin_lg;
  logic               log_valid_q;
  logic               log_header_q;
  logic               log_last_q;
  logic [1:0]         log_zero_q;
  logic [1:0][12:0]   log_lg_q;

  logic [1:0][24:0]   bin_product;
  logic [1:0][27:0]   bin_difference;
  logic               db_valid_q;
  logic               db_header_q;
  logic               db_last_q;
  logic [1:0]         db_zero_q;
  logic [1:0][17:0]   db_difference_q;
  logic [1:0][15:0]   bin_rssi;

  logic [15:0]        rsrp_scaled;
  logic [1:0][16:0]   rsrq_difference;
  logic [1:0][15:0]   rsrq;
  logic [1:0][15:0]   rssi_out;
  logic [63:0]        header_beat;
  logic [63:0]        result_beat;

  // done handshake: one cell at a time, after the previous cell has left the pipeline
  assign pipeline_empty = ~capture_valid_q & ~log_valid_q & ~db_valid_q;
  assign done_ready = (state_q == IDLE) & ~sweep_busy & (outstanding_q == '0) & pipeline_empty;
  assign take_done = done_valid & done_ready;

  // buffer entries are claimed before a word is requested, so returning data always finds room
  assign claim_ok = claimed_q < 4'(BUFFER_DEPTH);
  assign take_word = |(rd_valid_q & rd_ready);
  assign inject_header = (state_q == HEADER) & claim_ok;

  // bin pair k: bank (k / 8 + 2 L) mod 8, word 8 c + 128 L + k mod 8
  assign next_word = word_q + 1'b1;
  assign next_bank = (word_q[2:0] == 3'd7) ? bank_q + 1'b1 : bank_q;

  always_comb begin
    next_present = 1'b0;
    claim = inject_header;
    if (state_q == READ) begin
      if (rd_valid_q == '0) begin
        next_present = discard_q | claim_ok;
        claim = ~discard_q & claim_ok;
      end else if (take_word) begin
        next_present = (word_q != 6'd63) & (discard_q | claim_ok);
        claim = (word_q != 6'd63) & ~discard_q & claim_ok;
      end else begin
        next_present = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      word_q <= '0;
      bank_q <= '0;
    end else begin
      case (state_q)
        IDLE: begin
          if (take_done) begin
            state_q <= done_discard ? READ : HEADER;
            word_q <= '0;
            bank_q <= {done_index[5:4], 1'b0};
          end
        end
        HEADER: begin
          if (inject_header) begin
            state_q <= READ;
          end
        end
        READ: begin
          if (take_word) begin
            word_q <= next_word;
            bank_q <= (word_q == 6'd63) ? bank_q : next_bank;
            if (word_q == 6'd63) begin
              state_q <= FINISH;
            end
          end
        end
        FINISH: begin
          // the bank takes no word while its last clear is pending, so ready here means it is written
          if (rd_ready[bank_q]) begin
            state_q <= IDLE;
          end
        end
      endcase
    end
  end

  // word requests
  // gates of flops with a reset also open in reset, so that a reset held low from the start reaches them in simulation too
  rssi_clock_gate u_request_gate (
    .clk       (clk),
    .enable    ((state_q == READ) | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid_q <= '0;
    end else if (next_present) begin
      rd_valid_q <= 8'b1 << (take_word ? next_bank : bank_q);
    end else begin
      rd_valid_q <= '0;
    end
  end

  assign rd_valid = rd_valid_q;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      rd_addr[b] = {cell_q, word_q[2:0]};
    end
  end

  // cell of the current done
  rssi_clock_gate u_done_gate (
    .clk       (clk),
    .enable    (take_done),
    .scan_en   (scan_en),
    .gated_clk (done_clk)
  );

  always_ff @(posedge done_clk) begin
    cell_q <= done_index;
    discard_q <= done_discard;
    frames_q <= done_frames;
    windows_q <= done_windows;
    rsrp_q <= done_rsrp;
  end

  assign finish_clear = (state_q == FINISH) & rd_ready[bank_q];

  rssi_clock_gate u_clear_gate (
    .clk       (clk),
    .enable    (take_done | finish_clear | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (clear_clk)
  );

  always_ff @(posedge clear_clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_busy_q <= '0;
    end else if (take_done) begin
      clear_busy_q[done_index] <= 1'b1;
    end else begin
      clear_busy_q[cell_q] <= 1'b0;
    end
  end

  // a record's cell stays busy until its last beat has left on the result port
  assign push_last = db_valid_q & db_last_q;
  assign sent_last = res_valid & res_ready & res_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_owed_q <= 1'b0;
      send_pending_q <= 1'b0;
      send_cell_q <= '0;
    end else begin
      if (take_done) begin
        beat_owed_q <= ~done_discard;
      end else if (push_last) begin
        beat_owed_q <= 1'b0;
      end
      if (push_last) begin
        send_pending_q <= 1'b1;
        send_cell_q <= cell_q;
      end else if (sent_last) begin
        send_pending_q <= 1'b0;
      end
    end
  end

  always_comb begin
    record_busy = '0;
    record_busy[cell_q] = beat_owed_q;
    record_busy[send_cell_q] = record_busy[send_cell_q] | send_pending_q;
  end

  assign clear_busy = clear_busy_q | record_busy;

  // words requested and not yet returned, and buffer claims
  assign any_returned = |rd_data_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding_q <= '0;
      returned_q <= '0;
      claimed_q <= '0;
    end else begin
      if (take_word & ~any_returned) begin
        outstanding_q <= outstanding_q + 1'b1;
      end else if (any_returned & ~take_word) begin
        outstanding_q <= outstanding_q - 1'b1;
      end
      if (take_done) begin
        returned_q <= '0;
      end else if (any_returned) begin
        returned_q <= returned_q + 1'b1;
      end
      if (claim & ~buffer_pop) begin
        claimed_q <= claimed_q + 1'b1;
      end else if (buffer_pop & ~claim) begin
        claimed_q <= claimed_q - 1'b1;
      end
    end
  end

  // F in dB, ready two cycles after the done
  rssi_readout_lg u_frames_lg (
    .value ({20'd0, frames_q}),
    .zero  (frames_zero),
    .lg    (frames_lg)
  );

  assign frames_product = frames_lg_q * 12'd3083;

  // frames_q changes only with a done, so both stages settle in the two cycles after it
  always_ff @(posedge clk) begin
    frames_load_q <= {frames_load_q[0], take_done};
  end

  rssi_clock_gate u_frames_gate (
    .clk       (clk),
    .enable    (|frames_load_q),
    .scan_en   (scan_en),
    .gated_clk (frames_clk)
  );

  always_ff @(posedge frames_clk) begin
    frames_zero_q <= frames_zero;
    frames_lg_q <= frames_lg;
    frames_db_q <= frames_zero_q ? -17'sd32768 : {2'b00, frames_product[24:10]};
  end

  // capture of the returned word, or the header slot
  always_comb begin
    returned_data = '0;
    for (int b = 0; b < 8; b++) begin
      returned_data = returned_data | rd_data[b];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid_q <= 1'b0;
      capture_header_q <= 1'b0;
      capture_last_q <= 1'b0;
    end else begin
      capture_valid_q <= inject_header | capture_load;
      capture_header_q <= inject_header;
      capture_last_q <= any_returned & (returned_q == 6'd63);
    end
  end

  // the data stages load only for words that go on as result beats
  assign capture_load = any_returned & ~discard_q;

  rssi_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (capture_load),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_data_q <= returned_data;
  end

  // lg of both bins
  for (genvar i = 0; i < 2; i++) begin : g_bin_lg
    rssi_readout_lg u_lg (
      .value (capture_data_q[32 * i +: 32]),
      .zero  (bin_zero[i]),
      .lg    (bin_lg[i])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      log_valid_q <= 1'b0;
      log_header_q <= 1'b0;
      log_last_q <= 1'b0;
    end else begin
      log_valid_q <= capture_valid_q;
      log_header_q <= capture_header_q;
      log_last_q <= capture_last_q;
    end
  end

  rssi_clock_gate u_log_gate (
    .clk       (clk),
    .enable    (capture_valid_q),
    .scan_en   (scan_en),
    .gated_clk (log_clk)
  );

  always_ff @(posedge log_clk) begin
    log_zero_q <= bin_zero;
    log_lg_q <= bin_lg;
  end

  // db(acc) - db(F) as one sum: floor(lg 3083 / 1024) - d = floor((lg 3083 - 1024 d) / 1024)
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      bin_product[i] = log_lg_q[i] * 12'd3083;
      bin_difference[i] = {3'b000, bin_product[i]} - {frames_db_q[16], frames_db_q, 10'd0};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      db_valid_q <= 1'b0;
      db_header_q <= 1'b0;
      db_last_q <= 1'b0;
    end else begin
      db_valid_q <= log_valid_q;
      db_header_q <= log_header_q;
      db_last_q <= log_last_q;
    end
  end

  rssi_clock_gate u_db_gate (
    .clk       (clk),
    .enable    (log_valid_q),
    .scan_en   (scan_en),
    .gated_clk (db_clk)
  );

  always_ff @(posedge db_clk) begin
    db_zero_q <= log_zero_q;
    for (int i = 0; i < 2; i++) begin
      db_difference_q[i] <= bin_difference[i][27:10];
    end
  end

  // rssi = sat16(db(acc) - db(F)), rsrq = sat16(32 R - rssi); an empty accumulator gives -32768 and 32767
  assign rsrp_scaled = {rsrp_q, 5'd0};

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      if (!db_difference_q[i][17] && db_difference_q[i][16:15] != 2'b00) begin
        bin_rssi[i] = 16'h7fff;
      end else if (db_difference_q[i][17] && db_difference_q[i][16:15] != 2'b11) begin
        bin_rssi[i] = 16'h8000;
      end else begin
        bin_rssi[i] = db_difference_q[i][15:0];
      end
      rsrq_difference[i] = {rsrp_scaled[15], rsrp_scaled} - {bin_rssi[i][15], bin_rssi[i]};
      if (db_zero_q[i]) begin
        rsrq[i] = 16'h7fff;
        rssi_out[i] = 16'h8000;
      end else if (rsrq_difference[i][16] != rsrq_difference[i][15]) begin
        rsrq[i] = rsrq_difference[i][16] ? 16'h8000 : 16'h7fff;
        rssi_out[i] = bin_rssi[i];
      end else begin
        rsrq[i] = rsrq_difference[i][15:0];
        rssi_out[i] = bin_rssi[i];
      end
    end
  end

  assign header_beat = {16'd0, rsrp_scaled, 4'd0, frames_q, windows_q, 2'd0, cell_q};
  assign result_beat = db_header_q ? header_beat : {rsrq[1], rssi_out[1], rsrq[0], rssi_out[0]};

  // output buffer and result port
  rssi_readout_fifo #(
    .DEPTH (BUFFER_DEPTH)
  ) u_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (db_valid_q),
    .push_data (result_beat),
    .push_last (db_last_q),
    .pop       (buffer_pop),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .res_data  (res_data),
    .res_last  (res_last),
    .scan_en   (scan_en)
  );

  // interface checks
  one_word_returned: assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0(rd_data_valid));

  returned_word_expected: assert property (@(posedge clk) disable iff (!rst_n)
    any_returned |-> outstanding_q != '0);

  one_last_beat_pending: assert property (@(posedge clk) disable iff (!rst_n)
    push_last |-> !send_pending_q);

  claims_bounded: assert property (@(posedge clk) disable iff (!rst_n)
    claimed_q <= 4'(BUFFER_DEPTH));

endmodule
