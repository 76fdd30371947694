`timescale 1ns / 1ps

module tb_accum #(
  parameter int OPEN_WINDOWS = 4,
  parameter int SEED = 1
);

  localparam int W = OPEN_WINDOWS;
  localparam int PACE = W + 1;
  localparam int FRAME_GAP = 60;

  logic                        clk;
  logic                        rst_n;
  logic [3:0]                  upd_valid;
  logic [3:0][5:0]             upd_pair;
  logic [3:0][43:0]            upd_power;
  logic                        tag_ready;
  logic [3:0][W-1:0]           tag_valid;
  logic [3:0][W-1:0][3:0]      tag_cell;
  logic [7:0]                  req_valid;
  logic [7:0][1:0]             req_lane;
  logic [7:0][5:0]             req_pair;
  logic [7:0][43:0]            req_power;
  logic [7:0][W-1:0]           req_tag_valid;
  logic [7:0][W-1:0][3:0]      req_tag_cell;
  logic [7:0]                  rd_valid;
  logic [7:0][8:0]             rd_addr;
  logic [7:0]                  rd_ready;
  logic [7:0]                  rd_data_valid;
  logic [7:0][63:0]            rd_data;
  logic [7:0]                  bank_sweep_busy;
  logic                        sweep_busy;
  logic                        done_valid;
  logic                        done_ready;
  logic [5:0]                  done_index;
  logic                        done_discard;
  logic [11:0]                 done_frames;
  logic [7:0]                  done_windows;
  logic [10:0]                 done_rsrp;
  logic [63:0]                 clear_busy;
  logic                        res_valid;
  logic                        res_ready;
  logic [63:0]                 res_data;
  logic                        res_last;

  logic [7:0]                  pin_men;
  logic [7:0]                  pin_wen;
  logic [7:0][8:0]             pin_addr;
  logic [7:0][63:0]            pin_din;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  rssi_xbar #(
    .OPEN_WINDOWS (W)
  ) u_xbar (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .upd_valid     (upd_valid),
    .upd_pair      (upd_pair),
    .upd_power     (upd_power),
    .tag_ready     (tag_ready),
    .tag_valid     (tag_valid),
    .tag_cell      (tag_cell),
    .req_valid     (req_valid),
    .req_lane      (req_lane),
    .req_pair      (req_pair),
    .req_power     (req_power),
    .req_tag_valid (req_tag_valid),
    .req_tag_cell  (req_tag_cell)
  );

  for (genvar b = 0; b < 8; b++) begin : g_bank
    rssi_bank #(
      .OPEN_WINDOWS (W)
    ) u_bank (
      .clk           (clk),
      .rst_n         (rst_n),
      .req_valid     (req_valid[b]),
      .req_lane      (req_lane[b]),
      .req_pair      (req_pair[b]),
      .req_power     (req_power[b]),
      .req_tag_valid (req_tag_valid[b]),
      .req_tag_cell  (req_tag_cell[b]),
      .rd_valid      (rd_valid[b]),
      .rd_addr       (rd_addr[b]),
      .rd_ready      (rd_ready[b]),
      .rd_data_valid (rd_data_valid[b]),
      .rd_data       (rd_data[b]),
      .sweep_busy    (bank_sweep_busy[b]),
      .scan_en       (1'b0)
    );

    // write pins of the macro
    assign pin_men[b] = u_bank.u_mem.u_mem.A_MEN;
    assign pin_wen[b] = u_bank.u_mem.u_mem.A_WEN;
    assign pin_addr[b] = u_bank.u_mem.u_mem.A_ADDR;
    assign pin_din[b] = u_bank.u_mem.u_mem.A_DIN;
  end

  assign sweep_busy = bank_sweep_busy[0];

  rssi_readout u_readout (
    .clk           (clk),
    .rst_n         (rst_n),
    .done_valid    (done_valid),
    .done_ready    (done_ready),
    .done_index    (done_index),
    .done_discard  (done_discard),
    .done_frames   (done_frames),
    .done_windows  (done_windows),
    .done_rsrp     (done_rsrp),
    .clear_busy    (clear_busy),
    .sweep_busy    (sweep_busy),
    .rd_valid      (rd_valid),
    .rd_addr       (rd_addr),
    .rd_ready      (rd_ready),
    .rd_data_valid (rd_data_valid),
    .rd_data       (rd_data),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data),
    .res_last      (res_last),
    .scan_en       (1'b0)
  );

  // edge count, read the same way by every process at an edge
  longint edge_count;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  int passed;
  int failed;

  // stimulus acts just after an edge; edge_count then holds that edge's number
  task automatic step(input int count);
    repeat (count) @(posedge clk);
    #1;
  endtask

  function automatic void check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed < 20) begin
        $display("FAIL at edge %0d: %s", edge_count, what);
      end
    end
  endfunction

  // reference numerics
  int log_table [256];

  function automatic int lg_of(input longint value);
    int exponent;
    int fraction;
    exponent = 0;
    for (int i = 0; i < 32; i++) begin
      if (value[i]) begin
        exponent = i;
      end
    end
    if (exponent >= 8) begin
      fraction = int'((value >> (exponent - 8)) & 255);
    end else begin
      fraction = int'((value << (8 - exponent)) & 255);
    end
    return 256 * exponent + log_table[fraction];
  endfunction

  function automatic int db_of(input longint value);
    if (value == 0) begin
      return -32768;
    end
    return (lg_of(value) * 3083) >>> 10;
  endfunction

  function automatic int sat16(input int value);
    if (value > 32767) begin
      return 32767;
    end
    if (value < -32768) begin
      return -32768;
    end
    return value;
  endfunction

  int model_file;

  function automatic logic [31:0] bin_result(input longint acc, input int frames, input int rsrp);
    int rssi;
    int rsrq;
    if (acc == 0) begin
      rssi = -32768;
      rsrq = 32767;
    end else begin
      rssi = sat16(db_of(acc) - db_of(frames));
      rsrq = sat16(32 * rsrp - rssi);
    end
    $fdisplay(model_file, "%0d %0d %0d %0d %0d", acc, frames, rsrp, rssi, rsrq);
    return {rsrq[15:0], rssi[15:0]};
  endfunction

  // reference accumulators and bookkeeping
  logic [63:0] ref_word [64][64];
  int          ref_frames [64];
  int          ref_windows [64];
  bit          cell_pending [64];
  bit          cell_used [64];

  logic [63:0] expect_beat [$];
  bit          expect_last [$];
  int          expect_cell [$];
  logic [63:0] expect_read [int];
  longint      expect_write [longint];
  int          expect_rank [longint];

  typedef struct {
    int index;
    bit discard;
    int frames;
    int windows;
    int rsrp;
  } done_t;

  done_t done_queue [$];

  int latency_count [16];
  int lane_bank_six [4][8];
  int rmw_writes;
  int clears_seen [64];
  longint last_clear_edge [64];
  bit     record_owed [64];
  longint last_beat_edge [64];
  longint done_edge [64];
  int clear_release_exact;
  int clear_release_late;
  int results_seen;
  int dones_taken;
  longint last_rmw_edge [8];
  int reads_among_rmw;

  // latency of the j-th read-modify-write of a pair
  function automatic int rmw_latency(input int j);
    return 6 + 4 * (j / 2) + (j % 2);
  endfunction

  // one frame: every enabled lane sends its 64 pairs, W + 1 cycles apart, lanes aligned
  task automatic run_frame(input logic [3:0][W-1:0] valid, input logic [3:0][W-1:0][3:0] cells,
                           input logic [3:0] enable, input int tag_delay, input bit check_latency);
    longint start;
    longint tag_edge;
    logic [43:0] power;
    int j;
    int bank;
    int address;
    bit counted [64];

    // tags of the frame become ready before pair 0, or tag_delay cycles after it reaches the receive register,
    // which the crossbar must flag
    step(1);
    tag_valid = valid;
    tag_cell = cells;
    tag_ready = (tag_delay == 0);
    step(1);
    start = edge_count;
    tag_edge = start + 1 + tag_delay;
    for (int c = 0; c < 64; c++) begin
      counted[c] = 1'b0;
    end
    for (int p = 0; p < 64; p++) begin
      for (int l = 0; l < 4; l++) begin
        power = {$urandom_range(0, 1) ? 22'($urandom) : 22'($urandom_range(0, 255)),
                 $urandom_range(0, 3) == 0 ? 22'h3fffff : 22'($urandom)};
        upd_valid[l] = enable[l];
        upd_pair[l] = 6'(p);
        upd_power[l] = power;
        if (enable[l]) begin
          j = 0;
          bank = (p + 2 * l) % 8;
          for (int s = 0; s < W; s++) begin
            if (valid[l][s]) begin
              address = 128 * l + 8 * int'(cells[l][s]) + p / 8;
              ref_word[16 * l + int'(cells[l][s])][p][31:0] += {10'd0, power[21:0]};
              ref_word[16 * l + int'(cells[l][s])][p][63:32] += {10'd0, power[43:22]};
              counted[16 * l + int'(cells[l][s])] = 1'b1;
              expect_write[8 * (edge_count - 1 + rmw_latency(j)) + bank] = address;
              expect_rank[8 * (edge_count - 1 + rmw_latency(j)) + bank] = check_latency ? j : -1;
              j++;
            end
          end
        end
      end
      if (edge_count == tag_edge) begin
        tag_ready = 1'b1;
      end
      step(1);
      upd_valid = '0;
      for (int i = 1; i < PACE; i++) begin
        if (edge_count == tag_edge) begin
          tag_ready = 1'b1;
        end
        step(1);
      end
    end
    for (int c = 0; c < 64; c++) begin
      if (counted[c]) begin
        ref_frames[c]++;
        cell_used[c] = 1'b1;
      end
    end
    // the next decision starts
    tag_ready = 1'b0;
    step(FRAME_GAP);
  endtask

  // a completed cell: snapshot its words, expect its beats, clear the reference
  task automatic complete_cell(input int index, input bit discard);
    done_t entry;
    int lane;
    int pair;
    int frames;
    int rsrp;
    logic [31:0] low;
    logic [31:0] high;
    lane = index / 16;
    entry.index = index;
    entry.discard = discard;
    entry.frames = ref_frames[index];
    entry.windows = ref_windows[index] + 1;
    entry.rsrp = $urandom_range(0, 2047) - 1024;
    if ($urandom_range(0, 7) == 0) begin
      entry.rsrp = $urandom_range(0, 1) ? 1023 : -1024;
    end
    frames = entry.frames;
    rsrp = entry.rsrp;
    cell_pending[index] = 1'b1;
    record_owed[index] = !discard;
    last_beat_edge[index] = 0;
    for (int p = 0; p < 64; p++) begin
      expect_read[512 * ((p + 2 * lane) % 8) + 8 * index + p / 8] = ref_word[index][p];
    end
    if (!discard) begin
      expect_beat.push_back({16'd0, 11'(rsrp), 5'd0, 4'd0, 12'(frames), 8'(entry.windows), 2'd0, 6'(index)});
      expect_last.push_back(1'b0);
      expect_cell.push_back(index);
      for (int k = 0; k < 64; k++) begin
        pair = 8 * (k % 8) + k / 8;
        low = bin_result(longint'(ref_word[index][pair][31:0]), frames, rsrp);
        high = bin_result(longint'(ref_word[index][pair][63:32]), frames, rsrp);
        expect_beat.push_back({high, low});
        expect_last.push_back(k == 63);
        expect_cell.push_back(index);
      end
    end
    for (int p = 0; p < 64; p++) begin
      ref_word[index][p] = '0;
    end
    ref_frames[index] = 0;
    ref_windows[index] = 0;
    cell_used[index] = 1'b0;
    done_queue.push_back(entry);
  endtask

  // done handshake, in queue order
  always @(posedge clk) begin
    if (rst_n && done_valid && done_ready) begin
      done_edge[done_index] = edge_count;
      dones_taken++;
      void'(done_queue.pop_front());
    end
  end

  initial begin
    done_valid = 1'b0;
    done_index = '0;
    done_discard = 1'b0;
    done_frames = '0;
    done_windows = '0;
    done_rsrp = '0;
    forever begin
      step(1);
      if (done_queue.size() > 0 && rst_n) begin
        done_valid = 1'b1;
        done_index = 6'(done_queue[0].index);
        done_discard = done_queue[0].discard;
        done_frames = 12'(done_queue[0].frames);
        done_windows = 8'(done_queue[0].windows);
        done_rsrp = 11'(done_queue[0].rsrp);
      end else begin
        done_valid = 1'b0;
      end
    end
  end

  // back pressure on the result port
  int ready_mode;

  always @(posedge clk) begin
    case (ready_mode)
      0: res_ready <= 1'b1;
      1: res_ready <= $urandom_range(0, 1) == 1;
      default: res_ready <= 1'b0;
    endcase
  end

  // write pins: every read-modify-write at its exact edge, every other write a zero
  always @(posedge clk) begin
    longint key;
    if (rst_n) begin
      for (int b = 0; b < 8; b++) begin
        key = 8 * edge_count + b;
        if (expect_write.exists(key)) begin
          check(pin_men[b] && pin_wen[b] && int'(pin_addr[b]) == expect_write[key],
                $sformatf("bank %0d: read-modify-write of word %0d not written at its edge (pins %b%b %0d)",
                          b, expect_write[key], pin_men[b], pin_wen[b], pin_addr[b]));
          if (expect_rank[key] >= 0) begin
            latency_count[rmw_latency(expect_rank[key])]++;
            if (expect_rank[key] == 0) begin
              lane_bank_six[expect_write[key] / 128][b]++;
            end
          end
          rmw_writes++;
          last_rmw_edge[b] = edge_count;
          expect_write.delete(key);
          expect_rank.delete(key);
        end else if (pin_men[b] && pin_wen[b]) begin
          check(pin_din[b] == '0, $sformatf("bank %0d: write of word %0d outside any read-modify-write slot is not a clear", b, pin_addr[b]));
          if (!sweep_busy) begin
            clears_seen[pin_addr[b] / 8]++;
            if (clears_seen[pin_addr[b] / 8] == 64) begin
              last_clear_edge[pin_addr[b] / 8] = edge_count;
            end
          end
        end
      end
    end
  end

  // readout port: fixed return latency and the accumulated words
  longint read_edge [8][$];
  int read_addr [8][$];

  always @(posedge clk) begin
    longint accepted;
    int address;
    if (rst_n) begin
      for (int b = 0; b < 8; b++) begin
        if (rd_data_valid[b]) begin
          accepted = read_edge[b].pop_front();
          address = read_addr[b].pop_front();
          check(edge_count - accepted == 3, $sformatf("bank %0d: read data after %0d cycles", b, edge_count - accepted));
          check(expect_read.exists(512 * b + address) && rd_data[b] == expect_read[512 * b + address],
                $sformatf("bank %0d word %0d: read %h, expected %h", b, address, rd_data[b], expect_read[512 * b + address]));
          expect_read.delete(512 * b + address);
        end
        if (rd_valid[b] && rd_ready[b]) begin
          if (last_rmw_edge[b] != 0 && edge_count - last_rmw_edge[b] < 2 * PACE) begin
            reads_among_rmw++;
          end
          read_edge[b].push_back(edge_count);
          read_addr[b].push_back(int'(rd_addr[b]));
        end
      end
    end
  end

  // result stream
  always @(posedge clk) begin
    logic [63:0] beat;
    bit last;
    int beat_cell;
    if (rst_n && res_valid && res_ready) begin
      if (expect_beat.size() == 0) begin
        check(1'b0, $sformatf("unexpected result beat %h", res_data));
      end else begin
        beat = expect_beat.pop_front();
        last = expect_last.pop_front();
        beat_cell = expect_cell.pop_front();
        if (last) begin
          record_owed[beat_cell] = 1'b0;
          last_beat_edge[beat_cell] = edge_count;
        end
        check(res_data == beat && res_last == last,
              $sformatf("result beat %h last %b, expected %h last %b", res_data, res_last, beat, last));
        results_seen++;
      end
    end
    if (!rst_n || sweep_busy) begin
      check(!res_valid, "result valid in reset or sweep");
    end
  end

  // clear_busy: set after the done, low once the cell's last clear is written and its record's last beat has left
  always @(posedge clk) begin
    longint release_edge;
    for (int i = 0; i < 64 && rst_n; i++) begin
      if (cell_pending[i] && done_edge[i] != 0 && edge_count > done_edge[i]) begin
        release_edge = last_clear_edge[i] > last_beat_edge[i] ? last_clear_edge[i] : last_beat_edge[i];
        if (clears_seen[i] < 64 || record_owed[i] || edge_count <= release_edge) begin
          check(clear_busy[i], $sformatf("clear_busy[%0d] low before its clear was written and its record sent", i));
        end else if (!clear_busy[i]) begin
          if (edge_count == release_edge + 1) begin
            clear_release_exact++;
          end else begin
            clear_release_late++;
          end
          check(edge_count <= release_edge + 2 * W + 3, $sformatf("clear_busy[%0d] fell %0d cycles after its last clear and beat",
                i, edge_count - release_edge));
          cell_pending[i] = 1'b0;
          clears_seen[i] = 0;
          done_edge[i] = 0;
        end
      end else if (!cell_pending[i]) begin
        check(!clear_busy[i], $sformatf("clear_busy[%0d] high with no done", i));
      end
    end
  end

  // cells not waiting for a clear, chosen at random
  function automatic int free_cell(input int lane, input logic [15:0] taken);
    int start;
    start = $urandom_range(0, 15);
    for (int i = 0; i < 16; i++) begin
      if (!cell_pending[16 * lane + (start + i) % 16] && !taken[(start + i) % 16]) begin
        return (start + i) % 16;
      end
    end
    return -1;
  endfunction

  task automatic random_frame(input int open, input logic [3:0] enable, input int tag_delay, input bit check_latency);
    logic [3:0][W-1:0] valid;
    logic [3:0][W-1:0][3:0] cells;
    logic [15:0] taken;
    int c;
    for (int l = 0; l < 4; l++) begin
      taken = '0;
      valid[l] = '0;
      cells[l] = '0;
      for (int s = 0; s < W; s++) begin
        c = free_cell(l, taken);
        if (c >= 0 && (open >= W || $urandom_range(0, W - 1) < open)) begin
          valid[l][s] = 1'b1;
          cells[l][s] = 4'(c);
          taken[c] = 1'b1;
        end
      end
    end
    run_frame(valid, cells, enable, tag_delay, check_latency);
  endtask

  task automatic complete_some(input int chance);
    for (int i = 0; i < 64; i++) begin
      if (cell_used[i] && !cell_pending[i] && $urandom_range(0, 99) < chance) begin
        complete_cell(i, $urandom_range(0, 5) == 0);
      end
    end
  endtask

  logic [3:0][W-1:0]      fixed_valid;
  logic [3:0][W-1:0][3:0] fixed_cell;
  int                     sweep_cycles;
  int                     seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = SEED;
    end
    void'($urandom(seed));
    for (int f = 0; f < 256; f++) begin
      log_table[f] = int'($floor(256.0 * $ln(1.0 + f / 256.0) / $ln(2.0) + 0.5));
    end
    model_file = $fopen("bins.txt", "w");
    for (int i = 0; i < 64; i++) begin
      for (int p = 0; p < 64; p++) begin
        ref_word[i][p] = '0;
      end
      ref_frames[i] = 0;
      ref_windows[i] = 0;
      cell_pending[i] = 1'b0;
      cell_used[i] = 1'b0;
      done_edge[i] = 0;
      clears_seen[i] = 0;
      record_owed[i] = 1'b0;
      last_beat_edge[i] = 0;
    end
    edge_count = 0;
    ready_mode = 0;
    upd_valid = '0;
    upd_pair = '0;
    upd_power = '0;
    tag_ready = 1'b0;
    tag_valid = '0;
    tag_cell = '0;

    // power-on reset
    // a reset that is low from time zero has no falling edge, so registers with an
    // asynchronous reset would keep their random start value up to the first clock edge
    rst_n = 1'b1;
    #1;
    rst_n = 1'b0;
    step(3);
    rst_n = 1'b1;

    // clear sweep
    sweep_cycles = 0;
    while (sweep_busy) begin
      sweep_cycles++;
      step(1);
    end
    check(sweep_cycles == 513, $sformatf("sweep took %0d cycles", sweep_cycles));
    step(5);

    // tags that are not ready when pair 0 arrives trip the crossbar's assertion, which run.sh looks for;
    // the run fails here even when the simulator goes on after the assertion
    if ($test$plusargs("late_tags")) begin
      random_frame(W, 4'hf, PACE + 2, 1'b0);
      $fatal(1, "late-tag frame ran to its end");
    end

    // one open window on every lane: each update finds its bank idle
    for (int f = 0; f < 2; f++) begin
      fixed_valid = '0;
      fixed_cell = '0;
      for (int l = 0; l < 4; l++) begin
        fixed_valid[l][(l + f) % W] = 1'b1;
        fixed_cell[l][(l + f) % W] = 4'(l + 4 * f);
      end
      run_frame(fixed_valid, fixed_cell, 4'hf, 0, 1'b1);
    end
    for (int l = 0; l < 4; l++) begin
      check(lane_bank_six[l].sum() > 0, $sformatf("lane %0d reached some bank with one window", l));
      for (int b = 0; b < 8; b++) begin
        check(lane_bank_six[l][b] > 0, $sformatf("lane %0d bank %0d written at latency 6", l, b));
      end
    end

    // W aligned windows on every lane
    for (int f = 0; f < 3; f++) begin
      fixed_valid = '1;
      for (int l = 0; l < 4; l++) begin
        for (int s = 0; s < W; s++) begin
          fixed_cell[l][s] = 4'(8 + s);
        end
      end
      run_frame(fixed_valid, fixed_cell, 4'hf, 0, 1'b1);
    end

    // readouts of these cells while other windows accumulate
    complete_some(100);
    for (int f = 0; f < 3; f++) begin
      random_frame(W, 4'hf, 0, 1'b1);
    end

    // mixed traffic, back pressure, a lane switched off
    for (int f = 0; f < 10; f++) begin
      ready_mode = $urandom_range(0, 2);
      random_frame($urandom_range(1, W), (f == 4) ? 4'b1011 : 4'hf, 0, 1'b1);
      complete_some(40);
    end

    // a long stall of the result port during readout
    ready_mode = 2;
    complete_some(100);
    random_frame(W, 4'hf, 0, 1'b1);
    random_frame(W, 4'hf, 0, 1'b1);
    step(800);
    ready_mode = 1;
    complete_some(100);

    // drain
    while (done_queue.size() > 0 || expect_beat.size() > 0 || cell_pending.or() != 0) begin
      step(1);
    end
    step(50);
    ready_mode = 0;

    for (int i = 0; i < 64; i++) begin
      check(!cell_pending[i], $sformatf("cell %0d still waiting for its clear", i));
    end
    check(expect_write.size() == 0, $sformatf("%0d read-modify-writes never written", expect_write.size()));
    check(expect_read.size() == 0, $sformatf("%0d words never read out", expect_read.size()));
    check(reads_among_rmw > 0, "no readout word was taken between read-modify-writes of its bank");

    $display("read-modify-writes %0d, latency 6: %0d, 7: %0d, 10: %0d, 11: %0d, 14: %0d, 15: %0d",
             rmw_writes, latency_count[6], latency_count[7], latency_count[10], latency_count[11],
             latency_count[14], latency_count[15]);
    $display("dones %0d, result beats %0d, clear_busy released at the edge after the clear or beat %0d, later %0d",
             dones_taken, results_seen, clear_release_exact, clear_release_late);
    $display("readout words taken within %0d cycles of a read-modify-write of their bank: %0d", 2 * PACE, reads_among_rmw);
    $fclose(model_file);
    $display("accum: %0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $fatal(1, "accumulate path bench failed");
    end
    $finish;
  end

  // time limit
  initial begin
    #20ms;
    $fatal(1, "accumulate path bench timed out");
  end

endmodule
