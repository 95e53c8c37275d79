// Grant order of one bank: the lowest candidate index wins. Candidates are
// ordered lane first, then the head before the successor, then word.
module wrp_bank_arbiter #(
  parameter int CANDIDATES = 18
) (
  input  logic [CANDIDATES-1:0] request,
  output logic [CANDIDATES-1:0] grant
);

  logic [CANDIDATES-1:0] earlier;

  always_comb begin
    for (int c = 0; c < CANDIDATES; c++) begin
      earlier[c] = |(request & ((CANDIDATES'(1) << c) - CANDIDATES'(1)));
    end
  end

  assign grant = request & ~earlier;

endmodule
