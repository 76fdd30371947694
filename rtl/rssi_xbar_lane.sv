module rssi_xbar_lane #(
  parameter int OPEN_WINDOWS = 4
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         upd_valid,
  input  logic [5:0]                   upd_pair,
  input  logic [43:0]                  upd_power,
  input  logic                         tag_ready,
  input  logic [OPEN_WINDOWS-1:0]      tag_valid,
  input  logic [OPEN_WINDOWS-1:0][3:0] tag_cell,
  output logic                         out_valid,
  output logic [5:0]                   out_pair,
  output logic [43:0]                  out_power,
  output logic [OPEN_WINDOWS-1:0]      out_tag_valid,
  output logic [OPEN_WINDOWS-1:0][3:0] out_tag_cell
);

  localparam int W = OPEN_WINDOWS;

  logic                         receive_valid_q;
  logic [5:0]                   receive_pair_q;
  logic [43:0]                  receive_power_q;

  logic [W-1:0]                 tags_valid_q;
  logic [W-1:0][3:0]            tags_cell_q;

  logic                         first;
  logic                         receive_clk;
  logic                         tags_clk;

  // E1: receive register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      receive_valid_q <= 1'b0;
    end else begin
      receive_valid_q <= upd_valid;
    end
  end

  // held while no update arrives, since every reader qualifies it with the valid
  rssi_clock_gate u_receive_gate (
    .clk       (clk),
    .enable    (upd_valid),
    .scan_en   (scan_en),
    .gated_clk (receive_clk)
  );

  always_ff @(posedge receive_clk) begin
    receive_pair_q <= upd_pair;
    receive_power_q <= upd_power;
  end

  // pair 0 takes the tags as it arrives, since the gate decides a frame long before the lane sends that frame's pair 0;
  // a lane sends whole frames only, so every other pair finds its frame's tags held
  assign first = receive_pair_q == 6'd0;

  assign out_valid = receive_valid_q;
  assign out_pair = receive_pair_q;
  assign out_power = receive_power_q;
  assign out_tag_valid = first ? tag_valid : tags_valid_q;
  assign out_tag_cell = first ? tag_cell : tags_cell_q;

  // frame tags, taken with pair 0
  rssi_clock_gate u_tags_gate (
    .clk       (clk),
    .enable    (receive_valid_q & first),
    .scan_en   (scan_en),
    .gated_clk (tags_clk)
  );

  always_ff @(posedge tags_clk) begin
    tags_valid_q <= tag_valid;
    tags_cell_q <= tag_cell;
  end

  pair_zero_tags_ready: assert property (@(posedge clk) disable iff (!rst_n)
    (receive_valid_q & first) |-> tag_ready);

endmodule
