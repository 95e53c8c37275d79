// Return crossbar: the grant record follows the read through the SRAM and the
// bank read registers, then picks each lane's words from the 16 bank read
// registers into the lane's return register. Held words are taken from the
// lane's history, which keeps every returned word of its last four requests.
// A request's last words carry gr_last, and a lane's return data register is
// clocked only when words come.
module wrp_gather_crossbar
  import wrp_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic [3:0][WORDS-1:0]         granted,
  input  logic [3:0][WORDS*4-1:0]       head_bank,
  input  logic [3:0]                    head_leave,
  input  logic [3:0][WORDS-1:0]         head_held,
  input  logic [3:0][WORDS*HISTORY_INDEX_BITS-1:0] head_source,
  input  logic [3:0][HISTORY_SLOT_BITS-1:0] head_slot,

  input  logic [BANKS-1:0][31:0]        read_data,

  output logic [3:0][WORDS-1:0]         gr_valid,
  output logic [3:0]                    gr_last,
  output logic [3:0][WORDS*32-1:0]      gr_data
);

  // grant record at the SRAM read, then beside the read registers
  logic [3:0][WORDS-1:0]   issue_valid;
  logic [3:0][WORDS-1:0]   issue_held;
  logic [3:0]              issue_last;
  logic [3:0][WORDS*4-1:0] issue_bank;
  logic [3:0][WORDS*HISTORY_INDEX_BITS-1:0] issue_source;
  logic [3:0][HISTORY_SLOT_BITS-1:0] issue_slot;
  logic [3:0][WORDS-1:0]   select_valid;
  logic [3:0][WORDS-1:0]   select_held;
  logic [3:0]              select_last;
  logic [3:0][WORDS*4-1:0] select_bank;
  logic [3:0][WORDS*HISTORY_INDEX_BITS-1:0] select_source;
  logic [3:0][HISTORY_SLOT_BITS-1:0] select_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= '0;
      issue_held <= '0;
      issue_last <= '0;
      select_valid <= '0;
      select_held <= '0;
      select_last <= '0;
      gr_valid <= '0;
      gr_last <= '0;
    end else begin
      issue_valid <= granted;
      issue_held <= head_held;
      issue_last <= head_leave;
      select_valid <= issue_valid;
      select_held <= issue_held;
      select_last <= issue_last;
      gr_valid <= select_valid | select_held;
      gr_last <= select_last;
    end
  end

  always_ff @(posedge clk) begin
    issue_bank <= head_bank;
    issue_source <= head_source;
    issue_slot <= head_slot;
    select_bank <= issue_bank;
    select_source <= issue_source;
    select_slot <= issue_slot;
  end

  for (genvar l = 0; l < 4; l++) begin : g_lane

    logic [WORDS*32-1:0] bank_data;
    logic [WORDS*32-1:0] lane_data;
    logic [WORDS-1:0]    returning;
    logic                return_clk;
    logic [HISTORY_SLOTS*WORDS-1:0][31:0] history;

    // decoded select into an AND-OR, which maps smaller than a tree of 4:1 muxes
    always_comb begin
      bank_data = '0;
      for (int k = 0; k < WORDS; k++) begin
        for (int b = 0; b < BANKS; b++) begin
          bank_data[32*k +: 32] = bank_data[32*k +: 32] | (read_data[b] & {32{select_bank[l][4*k +: 4] == 4'(b)}});
        end
      end
    end

    // held words from the history, whose select is registered a cycle ahead
    always_comb begin
      for (int k = 0; k < WORDS; k++) begin
        if (select_held[l][k]) begin
          lane_data[32*k +: 32] = history[select_source[l][HISTORY_INDEX_BITS*k +: HISTORY_INDEX_BITS]];
        end else begin
          lane_data[32*k +: 32] = bank_data[32*k +: 32];
        end
      end
    end

    assign returning = select_valid[l] | select_held[l];

    wrp_clock_gate u_return_gate (
      .clk         (clk),
      .enable      (|returning),
      .test_enable (scan_en),
      .gated_clk   (return_clk)
    );

    always_ff @(posedge return_clk) begin
      gr_data[l] <= lane_data;
    end

    // history: each returned word, held ones too, into its request's slot
    for (genvar s = 0; s < HISTORY_SLOTS; s++) begin : g_slot
      for (genvar k = 0; k < WORDS; k++) begin : g_word

        logic        history_clk;
        logic [31:0] word;

        wrp_clock_gate u_history_gate (
          .clk         (clk),
          .enable      (returning[k] & (select_slot[l] == HISTORY_SLOT_BITS'(s))),
          .test_enable (scan_en),
          .gated_clk   (history_clk)
        );

        always_ff @(posedge history_clk) begin
          word <= lane_data[32*k +: 32];
        end

        assign history[WORDS*s + k] = word;

      end
    end

  end

endmodule
