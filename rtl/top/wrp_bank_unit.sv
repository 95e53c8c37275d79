// One source bank with its port-B arbitration, address mux and read register
module wrp_bank_unit
  import wrp_pkg::*;
#(
  parameter int BANK = 0,
  parameter int CANDIDATES = 4 * WORDS
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic                      write_valid,
  input  logic [3:0]                write_bank,
  input  logic [8:0]                write_addr,
  input  logic [31:0]               write_data,

  input  logic [CANDIDATES-1:0]     request,
  input  logic [CANDIDATES*9-1:0]   addr,
  output logic [CANDIDATES-1:0]     winner,

  output logic [31:0]               read_data
);

  wrp_bank_arbiter u_arbiter (
    .request (request),
    .grant   (winner)
  );

  // winner's address onto port B
  logic       read_enable;
  logic [8:0] read_addr;

  assign read_enable = |request;

  always_comb begin
    read_addr = '0;
    for (int c = 0; c < CANDIDATES; c++) begin
      read_addr = read_addr | (addr[9*c +: 9] & {9{winner[c]}});
    end
  end

  logic       write_enable;
  logic [31:0] bank_data;

  assign write_enable = write_valid & (write_bank == 4'(BANK));

  // The macro does not resolve a read and a write of one address in the same
  // cycle. Only a source overrun can cause that, so no logic guards it.
  wrp_sram_2p u_sram (
    .clk          (clk),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .write_data   (write_data),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .read_data    (bank_data)
  );

  // read register at DOUT, clocked only after a read
  logic read_done;
  logic read_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= read_enable;
    end
  end

  wrp_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_done),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= bank_data;
  end

endmodule
