module rssi_lane_rotate #(
  parameter int WIDTH = 19
) (
  input  logic [1:0]              turn,
  input  logic signed [WIDTH-1:0] in_real,
  input  logic signed [WIDTH-1:0] in_imag,
  output logic signed [WIDTH-1:0] out_real,
  output logic signed [WIDTH-1:0] out_imag
);

  // multiply by (-j)^turn
  always_comb begin
    case (turn)
      2'd0: begin
        out_real = in_real;
        out_imag = in_imag;
      end
      2'd1: begin
        out_real = in_imag;
        out_imag = -in_real;
      end
      2'd2: begin
        out_real = -in_real;
        out_imag = -in_imag;
      end
      2'd3: begin
        out_real = -in_imag;
        out_imag = in_real;
      end
    endcase
  end

endmodule
