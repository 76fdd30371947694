module rssi_readout_fifo #(
  parameter int DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        push,
  input  logic [63:0] push_data,
  input  logic        push_last,
  output logic        pop,
  output logic        res_valid,
  input  logic        res_ready,
  output logic [63:0] res_data,
  output logic        res_last
);

  localparam int PTR_BITS = $clog2(DEPTH);

  logic [DEPTH-1:0][63:0] data_q;
  logic [DEPTH-1:0]       last_q;
  logic [PTR_BITS-1:0]    write_ptr_q;
  logic [PTR_BITS-1:0]    read_ptr_q;
  logic [PTR_BITS:0]      count_q;
  logic                   out_valid_q;
  logic [63:0]            out_data_q;
  logic                   out_last_q;

  // the output register refills whenever it is empty or its beat is taken
  assign pop = (count_q != '0) & (~out_valid_q | res_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr_q <= '0;
      read_ptr_q <= '0;
      count_q <= '0;
    end else begin
      if (push) begin
        write_ptr_q <= write_ptr_q + 1'b1;
      end
      if (pop) begin
        read_ptr_q <= read_ptr_q + 1'b1;
      end
      if (push & ~pop) begin
        count_q <= count_q + 1'b1;
      end else if (pop & ~push) begin
        count_q <= count_q - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      data_q[write_ptr_q] <= push_data;
      last_q[write_ptr_q] <= push_last;
    end
  end

  // output register at the result port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      out_last_q <= 1'b0;
      out_data_q <= '0;
    end else if (pop) begin
      out_valid_q <= 1'b1;
      out_last_q <= last_q[read_ptr_q];
      out_data_q <= data_q[read_ptr_q];
    end else if (res_ready) begin
      out_valid_q <= 1'b0;
    end
  end

  assign res_valid = out_valid_q;
  assign res_data = out_data_q;
  assign res_last = out_last_q;

  buffer_room: assert property (@(posedge clk) disable iff (!rst_n)
    push |-> (count_q != (PTR_BITS + 1)'(DEPTH)) || pop);

endmodule
