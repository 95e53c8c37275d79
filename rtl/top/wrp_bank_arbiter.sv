// Grant order of one bank: the lowest candidate index (lowest lane, then lowest word) wins
module wrp_bank_arbiter #(
  parameter int CANDIDATES = 24
) (
  input  logic [CANDIDATES-1:0] request,
  output logic [CANDIDATES-1:0] grant
);

  // each candidate loses to any request below it
  logic [CANDIDATES-1:0] lower_request;

  always_comb begin
    for (int c = 0; c < CANDIDATES; c++) begin
      lower_request[c] = |(request & ((CANDIDATES'(1) << c) - CANDIDATES'(1)));
    end
  end

  assign grant = request & ~lower_request;

endmodule
