module rssi_mapper #(
  parameter int OPEN_WINDOWS = 4
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic [31:0] lane0_iq,
  input  logic [31:0] lane1_iq,
  input  logic [31:0] lane2_iq,
  input  logic [31:0] lane3_iq,
  input  logic        lane0_valid,
  input  logic        lane1_valid,
  input  logic        lane2_valid,
  input  logic        lane3_valid,
  input  logic        lane_sync,
  input  logic        ctx_valid,
  output logic        ctx_ready,
  input  logic [63:0] ctx_data,
  output logic        res_valid,
  input  logic        res_ready,
  output logic [63:0] res_data,
  output logic        res_last,
  input  logic        clk_csr,
  input  logic        rst_csr_n,
  input  logic        csr_req,
  output logic        csr_ack,
  input  logic        csr_write,
  input  logic [11:0] csr_addr,
  input  logic [31:0] csr_wdata,
  output logic [31:0] csr_rdata,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [20:0] scan_in,
  output logic [20:0] scan_out
);

  localparam int W = OPEN_WINDOWS;

  logic                 rst_core_sync_n;
  logic                 rst_csr_sync_n;

  logic [3:0][31:0]     in_iq;
  logic [3:0]           in_valid;
  logic [3:0]           lane_active;
  logic [3:0]           coef_step;
  logic [3:0][31:0]     coef_data;
  logic [3:0]           upd_valid;
  logic [3:0][5:0]      upd_pair;
  logic [3:0][43:0]     upd_power;
  logic [3:0]           stat_ready;
  logic [3:0]           stat_overrun;
  logic [3:0][1:0]      stat_sync;

  logic                 step;
  logic                 step_last;
  logic [1:0]           step_sync;
  logic                 coef_write;
  logic [8:0]           coef_write_addr;
  logic [31:0]          coef_write_data;

  logic                 ctx_read;
  logic [5:0]           ctx_read_index;
  logic [63:0]          ctx_read_data;
  logic [63:0]          cell_known;
  logic                 ctx_written;
  logic [5:0]           ctx_written_index;
  logic                 store_busy;
  logic                 write_claim;
  logic [63:0]          cell_hold;

  logic                 tag_ready;
  logic [3:0][W-1:0]    tag_valid;
  logic [3:0][W-1:0][3:0] tag_cell;
  logic                 done_valid;
  logic                 done_ready;
  logic [5:0]           done_index;
  logic                 done_discard;
  logic [11:0]          done_frames;
  logic [7:0]           done_windows;
  logic [10:0]          done_rsrp;
  logic [63:0]          clear_busy;
  logic [3:0]           slot_skip;
  logic [3:0]           read_skip;
  logic                 frame_decided;
  logic                 history_refilled;
  logic                 timebase_valid;

  logic [7:0]           req_valid;
  logic [7:0][1:0]      req_lane;
  logic [7:0][5:0]      req_pair;
  logic [7:0][43:0]     req_power;
  logic [7:0][W-1:0]    req_tag_valid;
  logic [7:0][W-1:0][3:0] req_tag_cell;
  logic [7:0]           rd_valid;
  logic [7:0][8:0]      rd_addr;
  logic [7:0]           rd_ready;
  logic [7:0]           rd_data_valid;
  logic [7:0][63:0]     rd_data;
  logic [7:0]           bank_sweep_busy;
  logic                 sweep_busy;

  // resets
  rssi_reset_sync u_reset_core (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (rst_core_sync_n)
  );

  rssi_reset_sync u_reset_csr (
    .clk       (clk_csr),
    .rst_in_n  (rst_csr_n),
    .test_mode (test_mode),
    .rst_out_n (rst_csr_sync_n)
  );

  // the banks sweep from reset on, so the registered flag starts busy
  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      sweep_busy <= 1'b1;
    end else begin
      sweep_busy <= |bank_sweep_busy;
    end
  end

  // lanes
  assign in_iq    = {lane3_iq, lane2_iq, lane1_iq, lane0_iq};
  assign in_valid = {lane3_valid, lane2_valid, lane1_valid, lane0_valid};

  rssi_lane u_lane0 (
    .clk_core     (clk_core),
    .rst_n        (rst_core_sync_n),
    .in_iq        (in_iq[0]),
    .in_valid     (in_valid[0]),
    .in_sync      (lane_sync),
    .coef_step    (coef_step[0]),
    .coef_data    (coef_data[0]),
    .cfg_enable   (lane_active[0]),
    .cfg_pace     (3'(OPEN_WINDOWS)),
    .upd_valid    (upd_valid[0]),
    .upd_pair     (upd_pair[0]),
    .upd_power    (upd_power[0]),
    .stat_ready   (stat_ready[0]),
    .stat_overrun (stat_overrun[0]),
    .stat_sync    (stat_sync[0]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (4'd0),
    .scan_out     ()
  );

  rssi_lane u_lane1 (
    .clk_core     (clk_core),
    .rst_n        (rst_core_sync_n),
    .in_iq        (in_iq[1]),
    .in_valid     (in_valid[1]),
    .in_sync      (lane_sync),
    .coef_step    (coef_step[1]),
    .coef_data    (coef_data[1]),
    .cfg_enable   (lane_active[1]),
    .cfg_pace     (3'(OPEN_WINDOWS)),
    .upd_valid    (upd_valid[1]),
    .upd_pair     (upd_pair[1]),
    .upd_power    (upd_power[1]),
    .stat_ready   (stat_ready[1]),
    .stat_overrun (stat_overrun[1]),
    .stat_sync    (stat_sync[1]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (4'd0),
    .scan_out     ()
  );

  rssi_lane u_lane2 (
    .clk_core     (clk_core),
    .rst_n        (rst_core_sync_n),
    .in_iq        (in_iq[2]),
    .in_valid     (in_valid[2]),
    .in_sync      (lane_sync),
    .coef_step    (coef_step[2]),
    .coef_data    (coef_data[2]),
    .cfg_enable   (lane_active[2]),
    .cfg_pace     (3'(OPEN_WINDOWS)),
    .upd_valid    (upd_valid[2]),
    .upd_pair     (upd_pair[2]),
    .upd_power    (upd_power[2]),
    .stat_ready   (stat_ready[2]),
    .stat_overrun (stat_overrun[2]),
    .stat_sync    (stat_sync[2]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (4'd0),
    .scan_out     ()
  );

  rssi_lane u_lane3 (
    .clk_core     (clk_core),
    .rst_n        (rst_core_sync_n),
    .in_iq        (in_iq[3]),
    .in_valid     (in_valid[3]),
    .in_sync      (lane_sync),
    .coef_step    (coef_step[3]),
    .coef_data    (coef_data[3]),
    .cfg_enable   (lane_active[3]),
    .cfg_pace     (3'(OPEN_WINDOWS)),
    .upd_valid    (upd_valid[3]),
    .upd_pair     (upd_pair[3]),
    .upd_power    (upd_power[3]),
    .stat_ready   (stat_ready[3]),
    .stat_overrun (stat_overrun[3]),
    .stat_sync    (stat_sync[3]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (4'd0),
    .scan_out     ()
  );

  // control
  rssi_coef u_coef (
    .clk             (clk_core),
    .rst_n           (rst_core_sync_n),
    .lane_active     (lane_active),
    .sweep_busy      (sweep_busy),
    .stat_ready      (stat_ready),
    .stat_sync       (stat_sync),
    .coef_write      (coef_write),
    .coef_write_addr (coef_write_addr),
    .coef_write_data (coef_write_data),
    .step            (step),
    .step_last       (step_last),
    .step_sync       (step_sync),
    .coef_step       (coef_step),
    .coef_data       (coef_data),
    .scan_en         (scan_en)
  );

  rssi_ctx u_ctx (
    .clk           (clk_core),
    .rst_n         (rst_core_sync_n),
    .sweep_busy    (sweep_busy),
    .ctx_valid     (ctx_valid),
    .ctx_ready     (ctx_ready),
    .ctx_data      (ctx_data),
    .store_busy    (store_busy),
    .write_claim   (write_claim),
    .cell_hold     (cell_hold),
    .clear_busy    (clear_busy),
    .read          (ctx_read),
    .read_index    (ctx_read_index),
    .read_data     (ctx_read_data),
    .cell_known    (cell_known),
    .written       (ctx_written),
    .written_index (ctx_written_index),
    .scan_en       (scan_en)
  );

  rssi_gate #(
    .OPEN_WINDOWS (OPEN_WINDOWS)
  ) u_gate (
    .clk               (clk_core),
    .rst_n             (rst_core_sync_n),
    .scan_en           (scan_en),
    .step              (step),
    .step_last         (step_last),
    .step_sync         (step_sync),
    .lane_active       (lane_active),
    .stat_overrun      (stat_overrun),
    .ctx_read          (ctx_read),
    .ctx_read_index    (ctx_read_index),
    .ctx_read_data     (ctx_read_data),
    .cell_known        (cell_known),
    .ctx_written       (ctx_written),
    .ctx_written_index (ctx_written_index),
    .write_claim       (write_claim),
    .store_busy        (store_busy),
    .cell_hold         (cell_hold),
    .clear_busy        (clear_busy),
    .tag_ready         (tag_ready),
    .tag_valid         (tag_valid),
    .tag_cell          (tag_cell),
    .done_valid        (done_valid),
    .done_ready        (done_ready),
    .done_index        (done_index),
    .done_discard      (done_discard),
    .done_frames       (done_frames),
    .done_windows      (done_windows),
    .done_rsrp         (done_rsrp),
    .slot_skip         (slot_skip),
    .read_skip         (read_skip),
    .frame_decided     (frame_decided),
    .history_refilled  (history_refilled),
    .timebase_valid    (timebase_valid)
  );

  // accumulate path
  rssi_xbar #(
    .OPEN_WINDOWS (OPEN_WINDOWS)
  ) u_xbar (
    .clk           (clk_core),
    .rst_n         (rst_core_sync_n),
    .scan_en       (scan_en),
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

  rssi_bank #(
    .OPEN_WINDOWS (OPEN_WINDOWS)
  ) u_bank0 (
    .clk           (clk_core),
    .rst_n         (rst_core_sync_n),
    .req_valid     (req_valid[0]),
    .req_lane      (req_lane[0]),
    .req_pair      (req_pair[0]),
    .req_power     (req_power[0]),
    .req_tag_valid (req_tag_valid[0]),
    .req_tag_cell  (req_tag_cell[0]),
    .rd_valid      (rd_valid[0]),
    .rd_addr       (rd_addr[0]),
    .rd_ready      (rd_ready[0]),
    .rd_data_valid (rd_data_valid[0]),
    .rd_data       (rd_data[0]),
    .sweep_busy    (bank_sweep_busy[0]),
    .scan_en       (scan_en)
  );

  rssi_bank #(
    .OPEN_WINDOWS (OPEN_WINDOWS)
  ) u_bank1 (
    .clk           (clk_core),
    .rst_n         (rst_core_sync_n),
    .req_valid     (req_valid[1]),
    .req_lane      (req_lane[1]),
    .req_pair      (req_pair[1]),
    .req_power     (req_power[1]),
    .req_tag_valid (req_tag_valid[1]),
    .req_tag_cell  (req_tag_cell[1]),
    .rd_valid      (rd_valid[1]),
    .rd_addr       (rd_addr[1]),
    .rd_ready      (rd_ready[1]),
    .rd_data_valid (rd_data_valid[1]),
    .rd_data       (rd_data[1]),
    .sweep_busy    (bank_sweep_busy[1]),
    .scan_en       (scan_en)
  );

  rssi_bank #(
    .OPEN_WINDOWS (OPEN_WINDOWS)
  ) u_bank2 (
    .clk           (clk_core),
    .rst_n         (rst_core_sync_n),
    .req_valid     (req_valid[2]),
    .req_lane      (req_lane[2]),
    .req_pair      (req_pair[2]),
    .req_power     (req_power[2]),
    .req_tag_valid (req_tag_valid[2]),
    .req_tag_cell  (req_tag_cell[2]),
    .rd_valid      (rd_valid[2]),
    .rd_addr       (rd_addr[2]),
    .rd_ready      (rd_ready[2]),
    .rd_data_valid (rd_data_valid[2]),
    .rd_data       (rd_data[2]),
    .sweep_busy    (bank_sweep_busy[2]),
    .scan_en       (scan_en)
  );

  rssi_bank #(
    .OPEN_WINDOWS (OPEN_WINDOWS)
  ) u_bank3 (
    .clk           (clk_core),
    .rst_n         (rst_core_sync_n),
    .req_valid     (req_valid[3]),
    .req_lane      (req_lane[3]),
    .req_pair      (req_pair[3]),
    .req_power     (req_power[3]),
    .req_tag_valid (req_tag_valid[3]),
    .req_tag_cell  (req_tag_cell[3]),
    .rd_valid      (rd_valid[3]),
    .rd_addr       (rd_addr[3]),
    .rd_ready      (rd_ready[3]),
    .rd_data_valid (rd_data_valid[3]),
    .rd_data       (rd_data[3]),
    .sweep_busy    (bank_sweep_busy[3]),
    .scan_en       (scan_en)
  );

  rssi_bank #(
    .OPEN_WINDOWS (OPEN_WINDOWS)
  ) u_bank4 (
    .clk           (clk_core),
    .rst_n         (rst_core_sync_n),
    .req_valid     (req_valid[4]),
    .req_lane      (req_lane[4]),
    .req_pair      (req_pair[4]),
    .req_power     (req_power[4]),
    .req_tag_valid (req_tag_valid[4]),
    .req_tag_cell  (req_tag_cell[4]),
    .rd_valid      (rd_valid[4]),
    .rd_addr       (rd_addr[4]),
    .rd_ready      (rd_ready[4]),
    .rd_data_valid (rd_data_valid[4]),
    .rd_data       (rd_data[4]),
    .sweep_busy    (bank_sweep_busy[4]),
    .scan_en       (scan_en)
  );

  rssi_bank #(
    .OPEN_WINDOWS (OPEN_WINDOWS)
  ) u_bank5 (
    .clk           (clk_core),
    .rst_n         (rst_core_sync_n),
    .req_valid     (req_valid[5]),
    .req_lane      (req_lane[5]),
    .req_pair      (req_pair[5]),
    .req_power     (req_power[5]),
    .req_tag_valid (req_tag_valid[5]),
    .req_tag_cell  (req_tag_cell[5]),
    .rd_valid      (rd_valid[5]),
    .rd_addr       (rd_addr[5]),
    .rd_ready      (rd_ready[5]),
    .rd_data_valid (rd_data_valid[5]),
    .rd_data       (rd_data[5]),
    .sweep_busy    (bank_sweep_busy[5]),
    .scan_en       (scan_en)
  );

  rssi_bank #(
    .OPEN_WINDOWS (OPEN_WINDOWS)
  ) u_bank6 (
    .clk           (clk_core),
    .rst_n         (rst_core_sync_n),
    .req_valid     (req_valid[6]),
    .req_lane      (req_lane[6]),
    .req_pair      (req_pair[6]),
    .req_power     (req_power[6]),
    .req_tag_valid (req_tag_valid[6]),
    .req_tag_cell  (req_tag_cell[6]),
    .rd_valid      (rd_valid[6]),
    .rd_addr       (rd_addr[6]),
    .rd_ready      (rd_ready[6]),
    .rd_data_valid (rd_data_valid[6]),
    .rd_data       (rd_data[6]),
    .sweep_busy    (bank_sweep_busy[6]),
    .scan_en       (scan_en)
  );

  rssi_bank #(
    .OPEN_WINDOWS (OPEN_WINDOWS)
  ) u_bank7 (
    .clk           (clk_core),
    .rst_n         (rst_core_sync_n),
    .req_valid     (req_valid[7]),
    .req_lane      (req_lane[7]),
    .req_pair      (req_pair[7]),
    .req_power     (req_power[7]),
    .req_tag_valid (req_tag_valid[7]),
    .req_tag_cell  (req_tag_cell[7]),
    .rd_valid      (rd_valid[7]),
    .rd_addr       (rd_addr[7]),
    .rd_ready      (rd_ready[7]),
    .rd_data_valid (rd_data_valid[7]),
    .rd_data       (rd_data[7]),
    .sweep_busy    (bank_sweep_busy[7]),
    .scan_en       (scan_en)
  );

  rssi_readout u_readout (
    .clk           (clk_core),
    .rst_n         (rst_core_sync_n),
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
    .scan_en       (scan_en)
  );

  // register port
  rssi_csr u_csr (
    .clk_csr          (clk_csr),
    .rst_csr_n        (rst_csr_sync_n),
    .csr_req          (csr_req),
    .csr_ack          (csr_ack),
    .csr_write        (csr_write),
    .csr_addr         (csr_addr),
    .csr_wdata        (csr_wdata),
    .csr_rdata        (csr_rdata),
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_sync_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .sweep_busy       (sweep_busy),
    .history_refilled (history_refilled),
    .timebase_valid   (timebase_valid),
    .frame_decided    (frame_decided),
    .slot_skip        (slot_skip),
    .read_skip        (read_skip),
    .stat_overrun     (stat_overrun),
    .lane_active      (lane_active),
    .coef_write       (coef_write),
    .coef_write_addr  (coef_write_addr),
    .coef_write_data  (coef_write_data)
  );

  // chains are stitched in layout
  assign scan_out = 21'd0;

endmodule
