// Merged grant: a pending head word is granted with its bank's winner when it names the same address
module wrp_gather_merge
  import wrp_pkg::*;
#(
  parameter int CANDIDATES = 4 * WORDS
) (
  input  logic [CANDIDATES-1:0]   pending,
  input  logic [CANDIDATES*4-1:0] bank,
  input  logic [CANDIDATES*9-1:0] addr,
  input  logic [CANDIDATES-1:0]   winner,
  output logic [CANDIDATES-1:0]   granted
);

  // pairwise bank and address match, formed from the head registers in
  // parallel with the arbitration so that only an AND-OR follows the winners
  logic [CANDIDATES-1:0][CANDIDATES-1:0] same_word;

  for (genvar i = 0; i < CANDIDATES; i++) begin : g_row
    for (genvar j = 0; j < CANDIDATES; j++) begin : g_column
      if (i == j) begin : g_self
        assign same_word[i][j] = 1'b1;
      end else if (i < j) begin : g_compare
        assign same_word[i][j] = (bank[4*i +: 4] == bank[4*j +: 4]) & (addr[9*i +: 9] == addr[9*j +: 9]);
      end else begin : g_mirror
        assign same_word[i][j] = same_word[j][i];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < CANDIDATES; i++) begin
      granted[i] = pending[i] & (|(same_word[i] & winner));
    end
  end

endmodule
