// function of the kit's sg13g2_slgcp_1: a latch open while CLK is low holds GATE or SCE, and
// GCLK is CLK and the latch; the kit's own model uses a primitive that yosys cannot read
module sg13g2_slgcp_1 (
  output GCLK,
  input  GATE,
  input  CLK,
  input  SCE
);

  reg enable_latched;

  always @* begin
    if (!CLK) begin
      enable_latched = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
