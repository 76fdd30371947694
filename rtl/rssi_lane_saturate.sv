module rssi_lane_saturate #(
  parameter int WIDTH = 20
) (
  input  logic signed [WIDTH-1:0] value,
  output logic signed [15:0]      result
);

  logic high;
  logic low;

  assign high = ~value[WIDTH-1] & (|value[WIDTH-2:15]);
  assign low = value[WIDTH-1] & ~(&value[WIDTH-2:15]);

  always_comb begin
    if (high) begin
      result = 16'sh7fff;
    end else if (low) begin
      result = 16'sh8000;
    end else begin
      result = value[15:0];
    end
  end

endmodule
