module rssi_csr_counter #(
  parameter bit SATURATE = 1'b1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        increment,
  input  logic        scan_en,
  output logic [31:0] count
);

  logic count_clk;
  logic held;

  // a saturating counter at its top value takes no further increment
  assign held = SATURATE & (&count);

  rssi_clock_gate u_count_gate (
    .clk       (clk),
    .enable    (clear | (increment & ~held) | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  // a clear keeps the event of its own cycle, so no event is lost
  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 32'd0;
    end else if (clear) begin
      count <= {31'd0, increment};
    end else begin
      count <= count + 32'd1;
    end
  end

endmodule
