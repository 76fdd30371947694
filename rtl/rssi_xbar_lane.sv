module rssi_xbar_lane #(
  parameter int OPEN_WINDOWS = 4,
  parameter int WAIT_DEPTH = 2
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         enable,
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
  localparam int PACE = W + 1;
  localparam int PTR_BITS = $clog2(WAIT_DEPTH);

  logic                         receive_valid_q;
  logic [5:0]                   receive_pair_q;
  logic [43:0]                  receive_power_q;

  logic [WAIT_DEPTH-1:0][5:0]   wait_pair_q;
  logic [WAIT_DEPTH-1:0][43:0]  wait_power_q;
  logic [PTR_BITS:0]            wait_count_q;
  logic [PTR_BITS-1:0]          wait_head_q;
  logic [PTR_BITS-1:0]          wait_tail_q;

  logic                         tags_held_q;
  logic [W-1:0]                 tags_valid_q;
  logic [W-1:0][3:0]            tags_cell_q;
  logic [2:0]                   pace_q;

  logic                         queued;
  logic                         head_valid;
  logic [5:0]                   head_pair;
  logic [43:0]                  head_power;
  logic                         head_first;
  logic                         pace_ok;
  logic                         release_head;
  logic                         drop_head;
  logic                         pop;
  logic                         push;

  // E1: receive register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      receive_valid_q <= 1'b0;
    end else begin
      receive_valid_q <= upd_valid & enable;
    end
  end

  always_ff @(posedge clk) begin
    receive_pair_q <= upd_pair;
    receive_power_q <= upd_power;
  end

  // head of the lane's stream: the wait queue, else the receive register
  assign queued = wait_count_q != '0;
  assign head_valid = queued | receive_valid_q;
  assign head_pair = queued ? wait_pair_q[wait_head_q] : receive_pair_q;
  assign head_power = queued ? wait_power_q[wait_head_q] : receive_power_q;
  assign head_first = head_pair == 6'd0;
  assign pace_ok = pace_q == 3'(PACE);

  // pair 0 waits for the frame's tags; a pair with no tags of its frame (lane enabled mid-frame) is dropped
  assign release_head = head_valid & pace_ok & (head_first ? tag_ready : tags_held_q);
  assign drop_head = head_valid & ~head_first & ~tags_held_q;
  assign pop = queued & (release_head | drop_head);
  assign push = receive_valid_q & (queued | ~(release_head | drop_head));

  assign out_valid = release_head;
  assign out_pair = head_pair;
  assign out_power = head_power;
  assign out_tag_valid = head_first ? tag_valid : tags_valid_q;
  assign out_tag_cell = head_first ? tag_cell : tags_cell_q;

  // wait queue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_count_q <= '0;
      wait_head_q <= '0;
      wait_tail_q <= '0;
    end else if (!enable) begin
      wait_count_q <= '0;
      wait_head_q <= '0;
      wait_tail_q <= '0;
    end else begin
      if (pop) begin
        wait_head_q <= wait_head_q + 1'b1;
      end
      if (push) begin
        wait_tail_q <= wait_tail_q + 1'b1;
      end
      if (push & ~pop) begin
        wait_count_q <= wait_count_q + 1'b1;
      end else if (pop & ~push) begin
        wait_count_q <= wait_count_q - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      wait_pair_q[wait_tail_q] <= receive_pair_q;
      wait_power_q[wait_tail_q] <= receive_power_q;
    end
  end

  // frame tags, taken with pair 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tags_held_q <= 1'b0;
    end else if (!enable) begin
      tags_held_q <= 1'b0;
    end else if (release_head & head_first) begin
      tags_held_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (release_head & head_first) begin
      tags_valid_q <= tag_valid;
      tags_cell_q <= tag_cell;
    end
  end

  // release pacing, so that a queued frame keeps the lane's spacing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pace_q <= 3'(PACE);
    end else if (release_head) begin
      pace_q <= 3'd1;
    end else if (!pace_ok) begin
      pace_q <= pace_q + 1'b1;
    end
  end

  wait_queue_room: assert property (@(posedge clk) disable iff (!rst_n)
    push |-> (wait_count_q != (PTR_BITS + 1)'(WAIT_DEPTH)) || pop);

endmodule
