// Bank field: the four lanes' gather ports, the 16 source banks with their
// arbiters, and the return crossbar. Each bank grants its lowest pending head
// word (lowest lane, then lowest word) and every head word naming the same
// bank and address shares that read. A request that meets no contention
// returns five cycles after the lane registered it.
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

  // gather waits of the heads that leave
  output logic [3:0]                    wait_valid,
  output logic [3:0][STAMP_BITS-1:0]    wait_cycles
);

  localparam int CANDIDATES = 4 * WORDS;

  // entry stamps count core cycles
  logic [STAMP_BITS-1:0] now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      now <= '0;
    end else begin
      now <= now + 1'b1;
    end
  end

  // heads of the four queues, lane-major, so the index is the grant order
  logic [3:0][WORDS-1:0]     head_pending;
  logic [3:0][WORDS*BANKS-1:0] head_select;
  logic [3:0][WORDS*4-1:0]   head_bank;
  logic [3:0][WORDS*9-1:0]   head_addr;
  logic [3:0]                head_valid;
  logic [3:0]                head_load;
  logic [3:0][STAMP_BITS-1:0] head_stamp;
  logic [3:0][STAMP_BITS-1:0] next_stamp;
  logic [3:0]                buffer_empty;
  logic [3:0]                head_leave;
  logic [3:0][WORDS-1:0]     granted;

  for (genvar l = 0; l < 4; l++) begin : g_port
    wrp_gather_port u_port (
      .clk               (clk),
      .rst_n             (rst_n),
      .scan_en           (scan_en),
      .now               (now),
      .request_valid     (gq_valid[l]),
      .request_row_valid (gq_row_valid[l]),
      .request_bank      (gq_bank[l]),
      .request_addr      (gq_addr[l]),
      .granted           (granted[l]),
      .head_pending      (head_pending[l]),
      .head_select       (head_select[l]),
      .head_bank         (head_bank[l]),
      .head_addr         (head_addr[l]),
      .head_valid        (head_valid[l]),
      .head_load         (head_load[l]),
      .head_stamp        (head_stamp[l]),
      .next_stamp        (next_stamp[l]),
      .buffer_empty      (buffer_empty[l]),
      .head_leave        (head_leave[l]),
      .credit            (gq_credit[l]),
      .wait_valid        (wait_valid[l]),
      .wait_cycles       (wait_cycles[l])
    );
  end

  // pending head words naming each bank
  logic [BANKS-1:0][CANDIDATES-1:0] bank_request;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int c = 0; c < CANDIDATES; c++) begin
        bank_request[b][c] = head_pending[c / WORDS][c % WORDS] & head_select[c / WORDS][BANKS * (c % WORDS) + b];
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
      .addr        (head_addr),
      .winner      (bank_winner[b]),
      .read_data   (read_data[b])
    );
  end

  // merged grants back to the heads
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
    .pending (head_pending),
    .bank    (head_bank),
    .addr    (head_addr),
    .winner  (winner),
    .granted (granted)
  );

  wrp_gather_crossbar u_crossbar (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .granted    (granted),
    .head_bank  (head_bank),
    .head_leave (head_leave),
    .read_data  (read_data),
    .gr_valid   (gr_valid),
    .gr_last    (gr_last),
    .gr_data    (gr_data)
  );

endmodule
