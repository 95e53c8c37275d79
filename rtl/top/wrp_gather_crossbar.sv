// Return crossbar: the grant record follows the read through the SRAM and the
// bank read registers, then picks each lane's words from the 16 bank read
// registers. Words of the request that the lane expects next go straight into
// the lane's return register. In the near lanes, words of a later request,
// granted while an older one still waited, are kept in that request's return
// place and sent in the cycle after the older request's last words, so the
// lane gets its requests in order. A request's last words carry gr_last.
module wrp_gather_crossbar
  import wrp_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // grants of each lane's window, head first
  input  logic [3:0][1:0][WORDS-1:0]          granted,
  input  logic [3:0][1:0][WORDS*4-1:0]        candidate_bank,
  input  logic [3:0][1:0][SEQUENCE_BITS-1:0]  candidate_sequence,
  input  logic [3:0][1:0]                     leave,

  input  logic [BANKS-1:0][31:0]              read_data,

  output logic [3:0][SEQUENCE_BITS-1:0]       delivered_next,

  output logic [3:0][WORDS-1:0]               gr_valid,
  output logic [3:0]                          gr_last,
  output logic [3:0][WORDS*32-1:0]            gr_data
);

  localparam int TAG_BITS = $clog2(RETURN_PLACES);

  // Grant record per word position: the two window requests never take the
  // same position in one cycle, so a position has one bank and one tag.
  logic [3:0][WORDS-1:0]          grant_valid;
  logic [3:0][WORDS*4-1:0]        grant_bank;
  logic [3:0][WORDS*TAG_BITS-1:0] grant_tag;
  logic [3:0][RETURN_PLACES-1:0]  grant_complete;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      grant_valid[l] = granted[l][0] | granted[l][1];
      grant_complete[l] = '0;
      for (int k = 0; k < WORDS; k++) begin
        if (granted[l][0][k]) begin
          grant_bank[l][4*k +: 4] = candidate_bank[l][0][4*k +: 4];
          grant_tag[l][TAG_BITS*k +: TAG_BITS] = candidate_sequence[l][0][TAG_BITS-1:0];
        end else begin
          grant_bank[l][4*k +: 4] = candidate_bank[l][1][4*k +: 4];
          grant_tag[l][TAG_BITS*k +: TAG_BITS] = candidate_sequence[l][1][TAG_BITS-1:0];
        end
      end
      for (int r = 0; r < 2; r++) begin
        if (leave[l][r]) begin
          grant_complete[l][candidate_sequence[l][r][TAG_BITS-1:0]] = 1'b1;
        end
      end
    end
  end

  // grant record at the SRAM read, then beside the read registers
  logic [3:0][WORDS-1:0]          issue_valid;
  logic [3:0][WORDS*4-1:0]        issue_bank;
  logic [3:0][WORDS*TAG_BITS-1:0] issue_tag;
  logic [3:0][RETURN_PLACES-1:0]  issue_complete;
  logic [3:0][WORDS-1:0]          select_valid;
  logic [3:0][WORDS*4-1:0]        select_bank;
  logic [3:0][WORDS*TAG_BITS-1:0] select_tag;
  logic [3:0][RETURN_PLACES-1:0]  select_complete;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= '0;
      issue_complete <= '0;
      select_valid <= '0;
      select_complete <= '0;
    end else begin
      issue_valid <= grant_valid;
      issue_complete <= grant_complete;
      select_valid <= issue_valid;
      select_complete <= issue_complete;
    end
  end

  always_ff @(posedge clk) begin
    issue_bank <= grant_bank;
    issue_tag <= grant_tag;
    select_bank <= issue_bank;
    select_tag <= issue_tag;
  end

  for (genvar l = 0; l < 4; l++) begin : g_lane

    logic [WORDS*32-1:0]       lane_data;
    logic [WORDS-1:0]          out_valid;
    logic [WORDS*32-1:0]       out_data;
    logic                      out_last;
    logic                      return_clk;

    // decoded select into an AND-OR, which maps smaller than a tree of 4:1 muxes
    always_comb begin
      lane_data = '0;
      for (int k = 0; k < WORDS; k++) begin
        for (int b = 0; b < BANKS; b++) begin
          lane_data[32*k +: 32] = lane_data[32*k +: 32] | (read_data[b] & {32{select_bank[l][4*k +: 4] == 4'(b)}});
        end
      end
    end

    if (l < 2 || NEAR_WINDOW == 1) begin : g_in_order

      // a head-only port completes its requests in order
      assign out_valid = select_valid[l];
      assign out_data = lane_data;
      assign out_last = |select_complete[l];

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          gr_valid[l] <= '0;
          gr_last[l] <= 1'b0;
        end else begin
          gr_valid[l] <= out_valid;
          gr_last[l] <= out_last;
        end
      end

      assign delivered_next[l] = '0;

    end else begin : g_reordered

      logic [SEQUENCE_BITS-1:0]  expected;
      logic [TAG_BITS-1:0]       current;
      logic [WORDS-1:0]          direct;
      logic [WORDS-1:0]          place_valid [RETURN_PLACES];
      logic                      place_complete [RETURN_PLACES];
      logic [WORDS*32-1:0]       place_data [RETURN_PLACES];

      assign current = expected[TAG_BITS-1:0];

      // words of the expected request, arriving now or kept in its place
      always_comb begin
        for (int k = 0; k < WORDS; k++) begin
          direct[k] = select_valid[l][k] & (select_tag[l][TAG_BITS*k +: TAG_BITS] == current);
          out_valid[k] = direct[k] | place_valid[current][k];
          out_data[32*k +: 32] = direct[k] ? lane_data[32*k +: 32] : place_data[current][32*k +: 32];
        end
        out_last = select_complete[l][current] | place_complete[current];
      end

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          expected <= '0;
          gr_valid[l] <= '0;
          gr_last[l] <= 1'b0;
          for (int p = 0; p < RETURN_PLACES; p++) begin
            place_valid[p] <= '0;
            place_complete[p] <= 1'b0;
          end
        end else begin
          gr_valid[l] <= out_valid;
          gr_last[l] <= out_last;
          if (out_last) begin
            expected <= expected + 1'b1;
          end
          for (int p = 0; p < RETURN_PLACES; p++) begin
            if (TAG_BITS'(p) == current) begin
              place_valid[p] <= '0;
              place_complete[p] <= 1'b0;
            end else begin
              for (int k = 0; k < WORDS; k++) begin
                if (select_valid[l][k] & (select_tag[l][TAG_BITS*k +: TAG_BITS] == TAG_BITS'(p))) begin
                  place_valid[p][k] <= 1'b1;
                end
              end
              if (select_complete[l][p]) begin
                place_complete[p] <= 1'b1;
              end
            end
          end
        end
      end

      // place data, each word clocked only when a later request's word comes
      for (genvar p = 0; p < RETURN_PLACES; p++) begin : g_place
        for (genvar k = 0; k < WORDS; k++) begin : g_word

          logic keep;
          logic place_clk;

          assign keep = select_valid[l][k] & (select_tag[l][TAG_BITS*k +: TAG_BITS] == TAG_BITS'(p)) & (TAG_BITS'(p) != current);

          wrp_clock_gate u_place_gate (
            .clk         (clk),
            .enable      (keep),
            .test_enable (scan_en),
            .gated_clk   (place_clk)
          );

          always_ff @(posedge place_clk) begin
            place_data[p][32*k +: 32] <= lane_data[32*k +: 32];
          end

          place_free : assert property (@(posedge clk) disable iff (!rst_n) !(keep & place_valid[p][k]));

        end
      end

      assign delivered_next[l] = expected + SEQUENCE_BITS'(out_last);

    end

    wrp_clock_gate u_return_gate (
      .clk         (clk),
      .enable      (|out_valid),
      .test_enable (scan_en),
      .gated_clk   (return_clk)
    );

    always_ff @(posedge return_clk) begin
      gr_data[l] <= out_data;
    end

  end

endmodule
