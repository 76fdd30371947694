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
  output logic        res_last,
  input  logic        scan_en
);

  localparam int PTR_BITS = $clog2(DEPTH);

  logic [63:0]            data_q [DEPTH];
  logic                   last_q [DEPTH];
  logic [PTR_BITS-1:0]    write_ptr_q;
  logic [PTR_BITS-1:0]    read_ptr_q;
  logic [PTR_BITS:0]      count_q;
  logic                   out_valid_q;
  logic [63:0]            out_data_q;
  logic                   out_last_q;
  logic                   out_clk;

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

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [63:0] entry_data;
    logic        entry_last;

    rssi_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (push & (write_ptr_q == PTR_BITS'(i))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= push_data;
      entry_last <= push_last;
    end

    assign data_q[i] = entry_data;
    assign last_q[i] = entry_last;
  end

  // output register at the result port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
    end else if (pop) begin
      out_valid_q <= 1'b1;
    end else if (res_ready) begin
      out_valid_q <= 1'b0;
    end
  end

  // gates of flops with a reset also open in reset, so that a reset held low from the start reaches them in simulation too
  rssi_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (pop | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_last_q <= 1'b0;
      out_data_q <= '0;
    end else begin
      out_last_q <= last_q[read_ptr_q];
      out_data_q <= data_q[read_ptr_q];
    end
  end

  assign res_valid = out_valid_q;
  assign res_data = out_data_q;
  assign res_last = out_last_q;

  buffer_room: assert property (@(posedge clk) disable iff (!rst_n)
    push |-> (count_q != (PTR_BITS + 1)'(DEPTH)) || pop);

endmodule
