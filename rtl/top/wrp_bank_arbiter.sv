// Grant order of one bank: the lowest lane wins, then its lowest word
module wrp_bank_arbiter
  import wrp_pkg::*;
(
  input  logic [4*WORDS-1:0] request,
  output logic [4*WORDS-1:0] grant
);

  // requests per lane and from the lanes before it
  logic [3:0] lane_request;
  logic [3:0] earlier_lane;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      lane_request[l] = |request[WORDS*l +: WORDS];
    end
    for (int l = 0; l < 4; l++) begin
      earlier_lane[l] = |(lane_request & ((4'(1) << l) - 4'(1)));
    end
  end

  // each word loses to an earlier lane or to a lower word of its own lane
  logic [4*WORDS-1:0] lower_request;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      for (int k = 0; k < WORDS; k++) begin
        lower_request[WORDS*l + k] = earlier_lane[l] | (|(request[WORDS*l +: WORDS] & ((WORDS'(1) << k) - WORDS'(1))));
      end
    end
  end

  assign grant = request & ~lower_request;

endmodule
