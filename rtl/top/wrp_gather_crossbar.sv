// Return crossbar: the grant record follows the read through the SRAM and the
// bank read registers, then picks each lane's words from the 16 bank read
// registers into the lane's return register. A request's last words carry
// gr_last, and a lane's return data register is clocked only when words come.
module wrp_gather_crossbar
  import wrp_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic [3:0][WORDS-1:0]         granted,
  input  logic [3:0][WORDS*4-1:0]       head_bank,
  input  logic [3:0]                    head_leave,

  input  logic [BANKS-1:0][31:0]        read_data,

  output logic [3:0][WORDS-1:0]         gr_valid,
  output logic [3:0]                    gr_last,
  output logic [3:0][WORDS*32-1:0]      gr_data
);

  // grant record at the SRAM read, then beside the read registers
  logic [3:0][WORDS-1:0]   issue_valid;
  logic [3:0]              issue_last;
  logic [3:0][WORDS*4-1:0] issue_bank;
  logic [3:0][WORDS-1:0]   select_valid;
  logic [3:0]              select_last;
  logic [3:0][WORDS*4-1:0] select_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= '0;
      issue_last <= '0;
      select_valid <= '0;
      select_last <= '0;
      gr_valid <= '0;
      gr_last <= '0;
    end else begin
      issue_valid <= granted;
      issue_last <= head_leave;
      select_valid <= issue_valid;
      select_last <= issue_last;
      gr_valid <= select_valid;
      gr_last <= select_last;
    end
  end

  always_ff @(posedge clk) begin
    issue_bank <= head_bank;
    select_bank <= issue_bank;
  end

  for (genvar l = 0; l < 4; l++) begin : g_lane

    logic [WORDS*32-1:0] lane_data;
    logic                return_clk;

    // decoded select into an AND-OR, which maps smaller than a tree of 4:1 muxes
    always_comb begin
      lane_data = '0;
      for (int k = 0; k < WORDS; k++) begin
        for (int b = 0; b < BANKS; b++) begin
          lane_data[32*k +: 32] = lane_data[32*k +: 32] | (read_data[b] & {32{select_bank[l][4*k +: 4] == 4'(b)}});
        end
      end
    end

    wrp_clock_gate u_return_gate (
      .clk         (clk),
      .enable      (|select_valid[l]),
      .test_enable (scan_en),
      .gated_clk   (return_clk)
    );

    always_ff @(posedge return_clk) begin
      gr_data[l] <= lane_data;
    end

  end

endmodule
