module rssi_lane_twiddle (
  input  logic [5:0]         index,
  output logic signed [16:0] real_part,
  output logic signed [16:0] imag_part
);

  // T(128, n) for n = 0..63
  always_comb begin
    case (index)
      6'd0: begin
        real_part = 17'sd32768;
        imag_part = 17'sd0;
      end
      6'd1: begin
        real_part = 17'sd32729;
        imag_part = -17'sd1608;
      end
      6'd2: begin
        real_part = 17'sd32610;
        imag_part = -17'sd3212;
      end
      6'd3: begin
        real_part = 17'sd32413;
        imag_part = -17'sd4808;
      end
      6'd4: begin
        real_part = 17'sd32138;
        imag_part = -17'sd6393;
      end
      6'd5: begin
        real_part = 17'sd31786;
        imag_part = -17'sd7962;
      end
      6'd6: begin
        real_part = 17'sd31357;
        imag_part = -17'sd9512;
      end
      6'd7: begin
        real_part = 17'sd30853;
        imag_part = -17'sd11039;
      end
      6'd8: begin
        real_part = 17'sd30274;
        imag_part = -17'sd12540;
      end
      6'd9: begin
        real_part = 17'sd29622;
        imag_part = -17'sd14010;
      end
      6'd10: begin
        real_part = 17'sd28899;
        imag_part = -17'sd15447;
      end
      6'd11: begin
        real_part = 17'sd28106;
        imag_part = -17'sd16846;
      end
      6'd12: begin
        real_part = 17'sd27246;
        imag_part = -17'sd18205;
      end
      6'd13: begin
        real_part = 17'sd26320;
        imag_part = -17'sd19520;
      end
      6'd14: begin
        real_part = 17'sd25330;
        imag_part = -17'sd20788;
      end
      6'd15: begin
        real_part = 17'sd24279;
        imag_part = -17'sd22006;
      end
      6'd16: begin
        real_part = 17'sd23170;
        imag_part = -17'sd23170;
      end
      6'd17: begin
        real_part = 17'sd22006;
        imag_part = -17'sd24279;
      end
      6'd18: begin
        real_part = 17'sd20788;
        imag_part = -17'sd25330;
      end
      6'd19: begin
        real_part = 17'sd19520;
        imag_part = -17'sd26320;
      end
      6'd20: begin
        real_part = 17'sd18205;
        imag_part = -17'sd27246;
      end
      6'd21: begin
        real_part = 17'sd16846;
        imag_part = -17'sd28106;
      end
      6'd22: begin
        real_part = 17'sd15447;
        imag_part = -17'sd28899;
      end
      6'd23: begin
        real_part = 17'sd14010;
        imag_part = -17'sd29622;
      end
      6'd24: begin
        real_part = 17'sd12540;
        imag_part = -17'sd30274;
      end
      6'd25: begin
        real_part = 17'sd11039;
        imag_part = -17'sd30853;
      end
      6'd26: begin
        real_part = 17'sd9512;
        imag_part = -17'sd31357;
      end
      6'd27: begin
        real_part = 17'sd7962;
        imag_part = -17'sd31786;
      end
      6'd28: begin
        real_part = 17'sd6393;
        imag_part = -17'sd32138;
      end
      6'd29: begin
        real_part = 17'sd4808;
        imag_part = -17'sd32413;
      end
      6'd30: begin
        real_part = 17'sd3212;
        imag_part = -17'sd32610;
      end
      6'd31: begin
        real_part = 17'sd1608;
        imag_part = -17'sd32729;
      end
      6'd32: begin
        real_part = 17'sd0;
        imag_part = -17'sd32768;
      end
      6'd33: begin
        real_part = -17'sd1608;
        imag_part = -17'sd32729;
      end
      6'd34: begin
        real_part = -17'sd3212;
        imag_part = -17'sd32610;
      end
      6'd35: begin
        real_part = -17'sd4808;
        imag_part = -17'sd32413;
      end
      6'd36: begin
        real_part = -17'sd6393;
        imag_part = -17'sd32138;
      end
      6'd37: begin
        real_part = -17'sd7962;
        imag_part = -17'sd31786;
      end
      6'd38: begin
        real_part = -17'sd9512;
        imag_part = -17'sd31357;
      end
      6'd39: begin
        real_part = -17'sd11039;
        imag_part = -17'sd30853;
      end
      6'd40: begin
        real_part = -17'sd12540;
        imag_part = -17'sd30274;
      end
      6'd41: begin
        real_part = -17'sd14010;
        imag_part = -17'sd29622;
      end
      6'd42: begin
        real_part = -17'sd15447;
        imag_part = -17'sd28899;
      end
      6'd43: begin
        real_part = -17'sd16846;
        imag_part = -17'sd28106;
      end
      6'd44: begin
        real_part = -17'sd18205;
        imag_part = -17'sd27246;
      end
      6'd45: begin
        real_part = -17'sd19520;
        imag_part = -17'sd26320;
      end
      6'd46: begin
        real_part = -17'sd20788;
        imag_part = -17'sd25330;
      end
      6'd47: begin
        real_part = -17'sd22006;
        imag_part = -17'sd24279;
      end
      6'd48: begin
        real_part = -17'sd23170;
        imag_part = -17'sd23170;
      end
      6'd49: begin
        real_part = -17'sd24279;
        imag_part = -17'sd22006;
      end
      6'd50: begin
        real_part = -17'sd25330;
        imag_part = -17'sd20788;
      end
      6'd51: begin
        real_part = -17'sd26320;
        imag_part = -17'sd19520;
      end
      6'd52: begin
        real_part = -17'sd27246;
        imag_part = -17'sd18205;
      end
      6'd53: begin
        real_part = -17'sd28106;
        imag_part = -17'sd16846;
      end
      6'd54: begin
        real_part = -17'sd28899;
        imag_part = -17'sd15447;
      end
      6'd55: begin
        real_part = -17'sd29622;
        imag_part = -17'sd14010;
      end
      6'd56: begin
        real_part = -17'sd30274;
        imag_part = -17'sd12540;
      end
      6'd57: begin
        real_part = -17'sd30853;
        imag_part = -17'sd11039;
      end
      6'd58: begin
        real_part = -17'sd31357;
        imag_part = -17'sd9512;
      end
      6'd59: begin
        real_part = -17'sd31786;
        imag_part = -17'sd7962;
      end
      6'd60: begin
        real_part = -17'sd32138;
        imag_part = -17'sd6393;
      end
      6'd61: begin
        real_part = -17'sd32413;
        imag_part = -17'sd4808;
      end
      6'd62: begin
        real_part = -17'sd32610;
        imag_part = -17'sd3212;
      end
      6'd63: begin
        real_part = -17'sd32729;
        imag_part = -17'sd1608;
      end
    endcase
  end

endmodule
