// Catmull-Rom filter taps for one of 32 phases
module wrp_lane_coef (
  input  logic [4:0]        phase,
  output logic signed [8:0] tap0,
  output logic signed [8:0] tap1,
  output logic signed [8:0] tap2,
  output logic signed [8:0] tap3
);

  // Taps at t = phase/32 with a = -0.5, scaled by 128. Taps 0, 2 and 3 are
  // rounded half away from zero and tap 1 takes the remainder, so every row sums
  // to 128 exactly.
  always_comb begin
    case (phase)
      5'd0 : begin tap0 =  9'sd0; tap1 =  9'sd128; tap2 =  9'sd0; tap3 =  9'sd0; end
      5'd1 : begin tap0 = -9'sd2; tap1 =  9'sd128; tap2 =  9'sd2; tap3 =  9'sd0; end
      5'd2 : begin tap0 = -9'sd4; tap1 =  9'sd127; tap2 =  9'sd5; tap3 =  9'sd0; end
      5'd3 : begin tap0 = -9'sd5; tap1 =  9'sd126; tap2 =  9'sd8; tap3 = -9'sd1; end
      5'd4 : begin tap0 = -9'sd6; tap1 =  9'sd123; tap2 =  9'sd12; tap3 = -9'sd1; end
      5'd5 : begin tap0 = -9'sd7; tap1 =  9'sd120; tap2 =  9'sd16; tap3 = -9'sd1; end
      5'd6 : begin tap0 = -9'sd8; tap1 =  9'sd118; tap2 =  9'sd20; tap3 = -9'sd2; end
      5'd7 : begin tap0 = -9'sd9; tap1 =  9'sd115; tap2 =  9'sd24; tap3 = -9'sd2; end
      5'd8 : begin tap0 = -9'sd9; tap1 =  9'sd111; tap2 =  9'sd29; tap3 = -9'sd3; end
      5'd9 : begin tap0 = -9'sd9; tap1 =  9'sd107; tap2 =  9'sd34; tap3 = -9'sd4; end
      5'd10: begin tap0 = -9'sd9; tap1 =  9'sd102; tap2 =  9'sd39; tap3 = -9'sd4; end
      5'd11: begin tap0 = -9'sd9; tap1 =  9'sd98; tap2 =  9'sd44; tap3 = -9'sd5; end
      5'd12: begin tap0 = -9'sd9; tap1 =  9'sd93; tap2 =  9'sd50; tap3 = -9'sd6; end
      5'd13: begin tap0 = -9'sd9; tap1 =  9'sd88; tap2 =  9'sd55; tap3 = -9'sd6; end
      5'd14: begin tap0 = -9'sd9; tap1 =  9'sd83; tap2 =  9'sd61; tap3 = -9'sd7; end
      5'd15: begin tap0 = -9'sd8; tap1 =  9'sd77; tap2 =  9'sd66; tap3 = -9'sd7; end
      5'd16: begin tap0 = -9'sd8; tap1 =  9'sd72; tap2 =  9'sd72; tap3 = -9'sd8; end
      5'd17: begin tap0 = -9'sd7; tap1 =  9'sd66; tap2 =  9'sd77; tap3 = -9'sd8; end
      5'd18: begin tap0 = -9'sd7; tap1 =  9'sd61; tap2 =  9'sd83; tap3 = -9'sd9; end
      5'd19: begin tap0 = -9'sd6; tap1 =  9'sd55; tap2 =  9'sd88; tap3 = -9'sd9; end
      5'd20: begin tap0 = -9'sd6; tap1 =  9'sd50; tap2 =  9'sd93; tap3 = -9'sd9; end
      5'd21: begin tap0 = -9'sd5; tap1 =  9'sd44; tap2 =  9'sd98; tap3 = -9'sd9; end
      5'd22: begin tap0 = -9'sd4; tap1 =  9'sd38; tap2 =  9'sd103; tap3 = -9'sd9; end
      5'd23: begin tap0 = -9'sd4; tap1 =  9'sd34; tap2 =  9'sd107; tap3 = -9'sd9; end
      5'd24: begin tap0 = -9'sd3; tap1 =  9'sd29; tap2 =  9'sd111; tap3 = -9'sd9; end
      5'd25: begin tap0 = -9'sd2; tap1 =  9'sd24; tap2 =  9'sd115; tap3 = -9'sd9; end
      5'd26: begin tap0 = -9'sd2; tap1 =  9'sd20; tap2 =  9'sd118; tap3 = -9'sd8; end
      5'd27: begin tap0 = -9'sd1; tap1 =  9'sd15; tap2 =  9'sd121; tap3 = -9'sd7; end
      5'd28: begin tap0 = -9'sd1; tap1 =  9'sd12; tap2 =  9'sd123; tap3 = -9'sd6; end
      5'd29: begin tap0 = -9'sd1; tap1 =  9'sd9; tap2 =  9'sd125; tap3 = -9'sd5; end
      5'd30: begin tap0 =  9'sd0; tap1 =  9'sd5; tap2 =  9'sd127; tap3 = -9'sd4; end
      5'd31: begin tap0 =  9'sd0; tap1 =  9'sd2; tap2 =  9'sd128; tap3 = -9'sd2; end
    endcase
  end

endmodule
