// rssi_sram_sp512x64 and its mutant history_read_always on the kit's memory model, with the
// same requests: the read data differ only from a write up to the next read (dirty), as
// lane_history.sv takes it. Both memories start alike (all zero; the model's behavior does
// not depend on the data). NO_CONDITION asserts equal read data at all times.
module lane_memory (
  input logic        request,
  input logic        write,
  input logic [8:0]  address,
  input logic [63:0] write_data
);

  logic clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

  always @* begin
    assume (address < 9'd4);
  end

  logic [63:0] read_data_original;
  logic [63:0] read_data_mutant;

  rssi_sram_sp512x64 u_original (
    .clk   (clk),
    .req   (request),
    .write (write),
    .addr  (address),
    .wdata (write_data),
    .rdata (read_data_original)
  );

  rssi_sram_sp512x64_mutant u_mutant (
    .clk   (clk),
    .req   (request),
    .write (write),
    .addr  (address),
    .wdata (write_data),
    .rdata (read_data_mutant)
  );

  logic dirty = 1'b0;

  always_ff @(posedge clk) begin
    if (request && write) begin
      dirty <= 1'b1;
    end else if (request) begin
      dirty <= 1'b0;
    end
  end

  always @* begin
`ifdef NO_CONDITION
    a_read_data: assert (read_data_mutant == read_data_original);
`else
    a_read_data: assert (dirty || read_data_mutant == read_data_original);
`endif
  end

endmodule
