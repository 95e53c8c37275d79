// Bank field: the four lanes' gather ports, the 16 source banks with their
// arbiters, and the return crossbar. The far lanes offer their heads and the
// near lanes their heads and successors. Each bank grants the lowest of the
// pending words that name it (lane first, head before successor, then word),
// and every candidate word naming the same bank and address shares that read.
// A request that meets no contention returns five cycles after the lane
// registered it.
module wrp_bank_field
  import wrp_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic                          wr_valid,
  input  logic [3:0]                    wr_bank,
  input  logic [8:0]                    wr_addr,
  input  logic [31:0]                   wr_data,

  input  logic [3:0]                    gq_valid,
  input  logic [3:0][ROWS-1:0]          gq_row_valid,
  input  logic [3:0][WORDS*4-1:0]       gq_bank,
  input  logic [3:0][WORDS*9-1:0]       gq_addr,
  output logic [3:0]                    gq_credit,

  output logic [3:0][WORDS-1:0]         gr_valid,
  output logic [3:0]                    gr_last,
  output logic [3:0][WORDS*32-1:0]      gr_data,

  // gather waits of the requests that leave, head and successor
  output logic [3:0][1:0]               wait_valid,
  output logic [3:0][1:0][STAMP_BITS-1:0] wait_cycles
);

  // far lanes 0 and 1 offer their heads, near lanes 2 and 3 NEAR_WINDOW requests
  localparam int CANDIDATES = (2 + 2 * NEAR_WINDOW) * WORDS;

  // candidate index of word k of window request r of lane l, -1 if none
  function automatic int candidate_index(input int l, input int r, input int k);
    if (l < 2) begin
      return (r == 0) ? WORDS * l + k : -1;
    end
    return (r < NEAR_WINDOW) ? 2 * WORDS + NEAR_WINDOW * WORDS * (l - 2) + WORDS * r + k : -1;
  endfunction

  // entry stamps count core cycles
  logic [STAMP_BITS-1:0] now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      now <= '0;
    end else begin
      now <= now + 1'b1;
    end
  end

  // windows of the four ports, lane-major and head first, so the index is the grant order
  logic [3:0][1:0][WORDS-1:0]          candidate;
  logic [3:0][1:0][WORDS*4-1:0]        candidate_bank;
  logic [3:0][1:0][WORDS*9-1:0]        candidate_addr;
  logic [3:0][1:0][SEQUENCE_BITS-1:0]  candidate_sequence;
  logic [3:0][1:0][WORDS-1:0]          granted;
  logic [3:0][1:0]                     leave;
  logic [3:0][SEQUENCE_BITS-1:0]       delivered_next;

  for (genvar l = 0; l < 4; l++) begin : g_port
    wrp_gather_port #(
      .WINDOW (l < 2 ? 1 : NEAR_WINDOW)
    ) u_port (
      .clk                (clk),
      .rst_n              (rst_n),
      .scan_en            (scan_en),
      .now                (now),
      .request_valid      (gq_valid[l]),
      .request_row_valid  (gq_row_valid[l]),
      .request_bank       (gq_bank[l]),
      .request_addr       (gq_addr[l]),
      .delivered_next     (delivered_next[l]),
      .candidate          (candidate[l]),
      .candidate_bank     (candidate_bank[l]),
      .candidate_addr     (candidate_addr[l]),
      .candidate_sequence (candidate_sequence[l]),
      .granted            (granted[l]),
      .leave              (leave[l]),
      .credit             (gq_credit[l]),
      .wait_valid         (wait_valid[l]),
      .wait_cycles        (wait_cycles[l])
    );
  end

  // candidates in grant order
  logic [CANDIDATES-1:0]               flat_candidate;
  logic [CANDIDATES*4-1:0]             flat_bank;
  logic [CANDIDATES*9-1:0]             flat_addr;
  logic [CANDIDATES-1:0]               flat_granted;

  for (genvar l = 0; l < 4; l++) begin : g_lane_candidates
    for (genvar r = 0; r < 2; r++) begin : g_request
      for (genvar k = 0; k < WORDS; k++) begin : g_word
        if (candidate_index(l, r, k) >= 0) begin : g_offered
          localparam int C = candidate_index(l, r, k);
          assign flat_candidate[C] = candidate[l][r][k];
          assign flat_bank[4*C +: 4] = candidate_bank[l][r][4*k +: 4];
          assign flat_addr[9*C +: 9] = candidate_addr[l][r][9*k +: 9];
          assign granted[l][r][k] = flat_granted[C];
        end else begin : g_not_offered
          assign granted[l][r][k] = 1'b0;
        end
      end
    end
  end

  // Candidate words naming each bank. Each bank decodes the 4-bit bank
  // numbers itself, so only those cross the macro rows, not a select line
  // per bank.
  logic [BANKS-1:0][CANDIDATES-1:0] bank_request;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int c = 0; c < CANDIDATES; c++) begin
        bank_request[b][c] = flat_candidate[c] & (flat_bank[4*c +: 4] == 4'(b));
      end
    end
  end

  // banks
  logic [BANKS-1:0][CANDIDATES-1:0] bank_winner;
  logic [BANKS-1:0][31:0]           read_data;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    wrp_bank_unit #(
      .BANK       (b),
      .CANDIDATES (CANDIDATES)
    ) u_bank (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .write_valid (wr_valid),
      .write_bank  (wr_bank),
      .write_addr  (wr_addr),
      .write_data  (wr_data),
      .request     (bank_request[b]),
      .addr        (flat_addr),
      .winner      (bank_winner[b]),
      .read_data   (read_data[b])
    );
  end

  // merged grants back to the windows
  logic [CANDIDATES-1:0] winner;

  always_comb begin
    winner = '0;
    for (int b = 0; b < BANKS; b++) begin
      winner = winner | bank_winner[b];
    end
  end

  wrp_gather_merge #(
    .CANDIDATES (CANDIDATES)
  ) u_merge (
    .pending (flat_candidate),
    .bank    (flat_bank),
    .addr    (flat_addr),
    .winner  (winner),
    .granted (flat_granted)
  );

  wrp_gather_crossbar u_crossbar (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .granted            (granted),
    .candidate_bank     (candidate_bank),
    .candidate_sequence (candidate_sequence),
    .leave              (leave),
    .read_data          (read_data),
    .delivered_next     (delivered_next),
    .gr_valid           (gr_valid),
    .gr_last            (gr_last),
    .gr_data            (gr_data)
  );

endmodule
