module rssi_bank #(
  parameter int OPEN_WINDOWS = 4
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                req_valid,
  input  logic [1:0]                          req_lane,
  input  logic [5:0]                          req_pair,
  input  logic [43:0]                         req_power,
  input  logic [OPEN_WINDOWS-1:0]             req_tag_valid,
  input  logic [OPEN_WINDOWS-1:0][3:0]        req_tag_cell,
  input  logic                                rd_valid,
  input  logic [8:0]                          rd_addr,
  output logic                                rd_ready,
  output logic                                rd_data_valid,
  output logic [63:0]                         rd_data,
  output logic                                sweep_busy,
  input  logic                                scan_en
);

  localparam int W = OPEN_WINDOWS;
  localparam int REQUEST_GAP = 2 * (W + 1);

  logic [W-1:0]      active_mask_q;
  logic [W-1:0][3:0] active_cell_q;
  logic [1:0]        active_lane_q;
  logic [2:0]        active_row_q;
  logic [43:0]       power_q;

  logic              pin_req_q;
  logic              pin_write_q;
  logic              pin_zero_q;
  logic              pin_rmw_q;
  logic              pin_readout_q;
  logic [8:0]        pin_addr_q;

  logic              due_valid_q;
  logic [8:0]        due_addr_q;
  logic              clear_valid_q;
  logic [8:0]        clear_addr_q;
  logic              readout_mem_q;
  logic              rd_data_valid_q;
  logic [63:0]       rdata_q;
  logic [63:0]       mem_rdata;
  logic [63:0]       mem_wdata;
  logic [31:0]       sum_low;
  logic [31:0]       sum_high;

  logic              sweep_busy_q;
  logic [9:0]        sweep_count_q;

  logic              new_request;
  logic [W-1:0]      new_pick;
  logic [W-1:0]      active_pick;
  logic [3:0]        new_cell;
  logic [3:0]        active_cell;
  logic [8:0]        new_addr;
  logic [8:0]        active_addr;
  logic              active_pending;
  logic              readout_take;

  logic              sweep_clk;
  logic              request_clk;
  logic              due_clk;
  logic              clear_clk;
  logic              rdata_clk;

  // lowest open slot of the new and of the active request
  assign new_request = req_valid & (|req_tag_valid);
  assign new_pick = req_tag_valid & (~req_tag_valid + 1'b1);
  assign active_pick = active_mask_q & (~active_mask_q + 1'b1);
  assign active_pending = |active_mask_q;

  always_comb begin
    new_cell = '0;
    active_cell = '0;
    for (int j = 0; j < W; j++) begin
      new_cell = new_cell | (req_tag_cell[j] & {4{new_pick[j]}});
      active_cell = active_cell | (active_cell_q[j] & {4{active_pick[j]}});
    end
  end

  assign new_addr = {req_lane, new_cell, req_pair[5:3]};
  assign active_addr = {active_lane_q, active_cell, active_row_q};

  // readout port: takes a word only where no read-modify-write wants the next pin cycle
  assign rd_ready = ~sweep_busy_q & ~due_valid_q & ~req_valid & ~active_pending & ~clear_valid_q;
  assign readout_take = rd_valid & rd_ready;

  // clear sweep after reset
  // gates of flops with a reset also open in reset, so that a reset held low from the start reaches them in simulation too
  rssi_clock_gate u_sweep_gate (
    .clk       (clk),
    .enable    (sweep_busy_q | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (sweep_clk)
  );

  always_ff @(posedge sweep_clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_busy_q <= 1'b1;
      sweep_count_q <= '0;
    end else if (sweep_count_q[9]) begin
      sweep_busy_q <= 1'b0;
    end else begin
      sweep_count_q <= sweep_count_q + 1'b1;
    end
  end

  assign sweep_busy = sweep_busy_q;

  // request register (E3 and the queued slots)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_mask_q <= '0;
    end else if (new_request & ~due_valid_q & ~sweep_busy_q) begin
      active_mask_q <= req_tag_valid & ~new_pick;
    end else if (~sweep_busy_q & ~due_valid_q & active_pending) begin
      active_mask_q <= active_mask_q & ~active_pick;
    end
  end

  rssi_clock_gate u_request_gate (
    .clk       (clk),
    .enable    (new_request),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    active_cell_q <= req_tag_cell;
    active_lane_q <= req_lane;
    active_row_q <= req_pair[5:3];
    power_q <= req_power;
  end

  // memory pin register, one access a cycle: sweep, write-back, new read, queued read, clear, readout
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_req_q <= 1'b0;
      pin_write_q <= 1'b0;
      pin_zero_q <= 1'b0;
      pin_rmw_q <= 1'b0;
      pin_readout_q <= 1'b0;
      pin_addr_q <= '0;
    end else if (sweep_busy_q) begin
      pin_req_q <= ~sweep_count_q[9];
      pin_write_q <= 1'b1;
      pin_zero_q <= 1'b1;
      pin_rmw_q <= 1'b0;
      pin_readout_q <= 1'b0;
      pin_addr_q <= sweep_count_q[8:0];
    end else if (due_valid_q) begin
      pin_req_q <= 1'b1;
      pin_write_q <= 1'b1;
      pin_zero_q <= 1'b0;
      pin_rmw_q <= 1'b1;
      pin_readout_q <= 1'b0;
      pin_addr_q <= due_addr_q;
    end else if (new_request) begin
      pin_req_q <= 1'b1;
      pin_write_q <= 1'b0;
      pin_zero_q <= 1'b0;
      pin_rmw_q <= 1'b1;
      pin_readout_q <= 1'b0;
      pin_addr_q <= new_addr;
    end else if (active_pending) begin
      pin_req_q <= 1'b1;
      pin_write_q <= 1'b0;
      pin_zero_q <= 1'b0;
      pin_rmw_q <= 1'b1;
      pin_readout_q <= 1'b0;
      pin_addr_q <= active_addr;
    end else if (clear_valid_q) begin
      pin_req_q <= 1'b1;
      pin_write_q <= 1'b1;
      pin_zero_q <= 1'b1;
      pin_rmw_q <= 1'b0;
      pin_readout_q <= 1'b0;
      pin_addr_q <= clear_addr_q;
    end else if (readout_take) begin
      pin_req_q <= 1'b1;
      pin_write_q <= 1'b0;
      pin_zero_q <= 1'b0;
      pin_rmw_q <= 1'b0;
      pin_readout_q <= 1'b1;
      pin_addr_q <= rd_addr;
    end else begin
      pin_req_q <= 1'b0;
      pin_write_q <= 1'b0;
      pin_zero_q <= 1'b0;
      pin_rmw_q <= 1'b0;
      pin_readout_q <= 1'b0;
    end
  end

  // write-back falls due two cycles after its read; its address is read only while it is due
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      due_valid_q <= 1'b0;
    end else begin
      due_valid_q <= pin_req_q & pin_rmw_q & ~pin_write_q;
    end
  end

  rssi_clock_gate u_due_gate (
    .clk       (clk),
    .enable    ((pin_req_q & pin_rmw_q & ~pin_write_q) | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (due_clk)
  );

  always_ff @(posedge due_clk or negedge rst_n) begin
    if (!rst_n) begin
      due_addr_q <= '0;
    end else begin
      due_addr_q <= pin_addr_q;
    end
  end

  // pending clear of the last word read out
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_valid_q <= 1'b0;
    end else if (readout_take) begin
      clear_valid_q <= 1'b1;
    end else if (~sweep_busy_q & ~due_valid_q & ~new_request & ~active_pending) begin
      clear_valid_q <= 1'b0;
    end
  end

  rssi_clock_gate u_clear_gate (
    .clk       (clk),
    .enable    (readout_take | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (clear_clk)
  );

  always_ff @(posedge clear_clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_addr_q <= '0;
    end else begin
      clear_addr_q <= rd_addr;
    end
  end

  // readout data follows the memory read by one cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readout_mem_q <= 1'b0;
      rd_data_valid_q <= 1'b0;
    end else begin
      readout_mem_q <= pin_req_q & pin_readout_q;
      rd_data_valid_q <= readout_mem_q;
    end
  end

  // E5: read data flops at the macro's data pins, loaded in the cycle after a read, the only cycle their input changes
  rssi_clock_gate u_rdata_gate (
    .clk       (clk),
    .enable    (due_valid_q | readout_mem_q),
    .scan_en   (scan_en),
    .gated_clk (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    rdata_q <= mem_rdata;
  end

  // E6: add and write back
  assign sum_low = rdata_q[31:0] + {10'd0, power_q[21:0]};
  assign sum_high = rdata_q[63:32] + {10'd0, power_q[43:22]};
  assign mem_wdata = pin_zero_q ? 64'd0 : {sum_high, sum_low};

  assign rd_data_valid = rd_data_valid_q;
  assign rd_data = rdata_q & {64{rd_data_valid_q}};

  rssi_sram_sp512x64 u_mem (
    .clk   (clk),
    .req   (pin_req_q),
    .write (pin_write_q),
    .addr  (pin_addr_q),
    .wdata (mem_wdata),
    .rdata (mem_rdata)
  );

  // interface checks
  for (genvar i = 1; i < REQUEST_GAP; i++) begin : g_request_gap
    request_spacing: assert property (@(posedge clk) disable iff (!rst_n)
      req_valid |-> !$past(req_valid, i));
  end

  request_queue_free: assert property (@(posedge clk) disable iff (!rst_n)
    new_request |-> ~due_valid_q & ~active_pending);

  request_after_sweep: assert property (@(posedge clk) disable iff (!rst_n)
    req_valid |-> ~sweep_busy_q);

  rmw_address_new: assert property (@(posedge clk) disable iff (!rst_n)
    (new_request & ~due_valid_q & ~sweep_busy_q) |->
      !(pin_req_q & pin_rmw_q & pin_addr_q == new_addr) && !(clear_valid_q & clear_addr_q == new_addr));

  rmw_address_queued: assert property (@(posedge clk) disable iff (!rst_n)
    (active_pending & ~new_request & ~due_valid_q & ~sweep_busy_q) |->
      !(pin_req_q & pin_rmw_q & pin_addr_q == active_addr) && !(clear_valid_q & clear_addr_q == active_addr));

  readout_address: assert property (@(posedge clk) disable iff (!rst_n)
    readout_take |-> !(due_valid_q & due_addr_q == rd_addr) && !(pin_req_q & pin_rmw_q & pin_addr_q == rd_addr));

endmodule
