// One scan chain's tester: a pseudo-random stream in, whatever comes out recorded
module scan_chain_probe #(
  parameter int CHAIN = 0
) (
  input  logic shift_clk,
  input  logic report,
  output logic scan_in,
  input  logic scan_out
);

  localparam int MAX_CYCLES = 8192;

  logic [31:0] lfsr;
  logic        sent [MAX_CYCLES];
  logic        seen [MAX_CYCLES];
  int          cycle;

  initial begin
    lfsr = 32'h1234_5678 ^ (32'h9e37_79b9 * (CHAIN + 1));
    scan_in = 1'b0;
    cycle = 0;
  end

  // Sample the chain's output, then drive the next bit, both half a period after the
  // capturing edge, so that neither races the flops.
  always @(negedge shift_clk) begin
    if (cycle < MAX_CYCLES) begin
      seen[cycle] = scan_out;
      lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
      sent[cycle] = lfsr[0];
      scan_in = lfsr[0];
      cycle = cycle + 1;
    end
  end

  always @(posedge report) begin
    $write("chain %0d sent ", CHAIN);
    for (int i = 0; i < cycle; i++) begin
      $write("%b", sent[i]);
    end
    $write("\nchain %0d seen ", CHAIN);
    for (int i = 0; i < cycle; i++) begin
      $write("%b", seen[i]);
    end
    $write("\n");
  end

endmodule
