module rssi_xbar #(
  parameter int OPEN_WINDOWS = 4
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,
  input  logic [3:0]                             upd_valid,
  input  logic [3:0][5:0]                        upd_pair,
  input  logic [3:0][43:0]                       upd_power,
  input  logic                                   tag_ready,
  input  logic [3:0][OPEN_WINDOWS-1:0]           tag_valid,
  input  logic [3:0][OPEN_WINDOWS-1:0][3:0]      tag_cell,
  output logic [7:0]                             req_valid,
  output logic [7:0][1:0]                        req_lane,
  output logic [7:0][5:0]                        req_pair,
  output logic [7:0][43:0]                       req_power,
  output logic [7:0][OPEN_WINDOWS-1:0]           req_tag_valid,
  output logic [7:0][OPEN_WINDOWS-1:0][3:0]      req_tag_cell
);

  localparam int W = OPEN_WINDOWS;

  logic [3:0]                lane_valid;
  logic [3:0][5:0]           lane_pair;
  logic [3:0][43:0]          lane_power;
  logic [3:0][W-1:0]         lane_tag_valid;
  logic [3:0][W-1:0][3:0]    lane_tag_cell;
  logic [3:0][2:0]           lane_bank;
  logic [7:0][3:0]           hit;

  logic [7:0]                transit_valid_q;
  logic [7:0][1:0]           transit_lane_q;
  logic [7:0][5:0]           transit_pair_q;
  logic [7:0][43:0]          transit_power_q;
  logic [7:0][W-1:0]         transit_tag_valid_q;
  logic [7:0][W-1:0][3:0]    transit_tag_cell_q;

  // E1 and frame tags of each lane
  for (genvar l = 0; l < 4; l++) begin : g_lane
    rssi_xbar_lane #(
      .OPEN_WINDOWS (W)
    ) u_lane (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .upd_valid     (upd_valid[l]),
      .upd_pair      (upd_pair[l]),
      .upd_power     (upd_power[l]),
      .tag_ready     (tag_ready),
      .tag_valid     (tag_valid[l]),
      .tag_cell      (tag_cell[l]),
      .out_valid     (lane_valid[l]),
      .out_pair      (lane_pair[l]),
      .out_power     (lane_power[l]),
      .out_tag_valid (lane_tag_valid[l]),
      .out_tag_cell  (lane_tag_cell[l])
    );

    // lane L sends pair p to bank (p + 2L) mod 8
    assign lane_bank[l] = lane_pair[l][2:0] + 3'(2 * l);
  end

  // a pair with no open window of its carrier needs no bank cycle
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      for (int l = 0; l < 4; l++) begin
        hit[b][l] = lane_valid[l] & (|lane_tag_valid[l]) & (lane_bank[l] == 3'(b));
      end
    end
  end

  // E2: transit register of each bank
  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic [1:0]         select_lane;
    logic [5:0]         select_pair;
    logic [43:0]        select_power;
    logic [W-1:0]       select_tag_valid;
    logic [W-1:0][3:0]  select_tag_cell;
    logic               transit_clk;

    always_comb begin
      select_lane = '0;
      select_pair = '0;
      select_power = '0;
      select_tag_valid = '0;
      select_tag_cell = '0;
      for (int l = 0; l < 4; l++) begin
        select_lane = select_lane | (2'(l) & {2{hit[b][l]}});
        select_pair = select_pair | (lane_pair[l] & {6{hit[b][l]}});
        select_power = select_power | (lane_power[l] & {44{hit[b][l]}});
        select_tag_valid = select_tag_valid | (lane_tag_valid[l] & {W{hit[b][l]}});
        select_tag_cell = select_tag_cell | (lane_tag_cell[l] & {(4 * W){hit[b][l]}});
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        transit_valid_q[b] <= 1'b0;
      end else begin
        transit_valid_q[b] <= |hit[b];
      end
    end

    rssi_clock_gate u_transit_gate (
      .clk       (clk),
      .enable    (|hit[b]),
      .scan_en   (scan_en),
      .gated_clk (transit_clk)
    );

    always_ff @(posedge transit_clk) begin
      transit_lane_q[b] <= select_lane;
      transit_pair_q[b] <= select_pair;
      transit_power_q[b] <= select_power;
      transit_tag_valid_q[b] <= select_tag_valid;
      transit_tag_cell_q[b] <= select_tag_cell;
    end

    one_lane_per_bank: assert property (@(posedge clk) disable iff (!rst_n)
      $onehot0(hit[b]));
  end

  assign req_valid = transit_valid_q;
  assign req_lane = transit_lane_q;
  assign req_pair = transit_pair_q;
  assign req_power = transit_power_q;
  assign req_tag_valid = transit_tag_valid_q;
  assign req_tag_cell = transit_tag_cell_q;

endmodule
