module rssi_csr_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        increment,
  output logic [31:0] count
);

  // a clear keeps the event of its own cycle, so no event is lost
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 32'd0;
    end else if (clear) begin
      count <= {31'd0, increment};
    end else if (increment) begin
      count <= count + 32'd1;
    end
  end

endmodule
