// Texel alignment and horizontal filter of returned gather words.
//
// Words of a request land straight in the four texel registers of their row,
// placed by the alignment taken at issue, so a request may arrive over several
// cycles. Once its last word is in, the horizontal 4-tap filter runs on all its
// rows in three stages and hands one result per row and channel to the return
// buffer.
module wrp_lane_horizontal
  import wrp_pkg::*;
#(
  parameter int PLACES = 12
) (
  input  logic                     clk,
  input  logic                     gated_clk,
  input  logic                     rst_n,

  // issued requests
  input  logic                     issue,
  input  logic [2:0]               issue_lead,
  input  logic [4:0]               issue_phase_u,

  // gather return, registered at the lane pins
  input  logic [WORDS-1:0]         gr_valid_q,
  input  logic                     gr_last_q,
  input  logic [WORDS*32-1:0]      gr_data_q,

  // filtered rows, channel c of row j at bits (3j+c)*11
  output logic                     filtered_valid,
  output logic [ROWS*3*11-1:0]     filtered
);

  localparam int POINTER_BITS = $clog2(PLACES);

  function automatic logic [POINTER_BITS-1:0] next_place(input logic [POINTER_BITS-1:0] place);
    return (place == POINTER_BITS'(PLACES - 1)) ? '0 : place + 1'b1;
  endfunction

  // 8-bit channel c (0 red, 1 green, 2 blue) of an RGB565 texel
  function automatic logic [7:0] channel(input logic [15:0] texel, input int c);
    if (c == 0) begin
      return {texel[15:11], texel[15:13]};
    end else if (c == 1) begin
      return {texel[10:5], texel[10:9]};
    end else begin
      return {texel[4:0], texel[4:2]};
    end
  endfunction

  logic [2:0]  queue_lead [PLACES];
  logic [4:0]  queue_phase [PLACES];
  logic [POINTER_BITS-1:0] write_place;
  logic [POINTER_BITS-1:0] read_place;
  logic [POINTER_BITS-1:0] read_next;
  logic [2:0]  current_lead;
  logic [4:0]  current_phase;
  logic [2:0]  select [4];

  logic [15:0] texel [ROWS][4];
  logic        aligned_valid;
  logic signed [8:0] coef [4];
  logic signed [8:0] tap [4];

  logic        product_valid;
  logic signed [16:0] product [ROWS][3][4];
  logic        pair_valid;
  logic signed [17:0] pair_low [ROWS][3];
  logic signed [17:0] pair_high [ROWS][3];

  // alignment and phase of each outstanding request, in issue order
  assign read_next = next_place(read_place);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_place <= '0;
      read_place <= '0;
    end else begin
      if (issue) begin
        write_place <= next_place(write_place);
      end
      if (gr_last_q) begin
        read_place <= read_next;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (issue) begin
      queue_lead[write_place] <= issue_lead;
      queue_phase[write_place] <= issue_phase_u;
    end
  end

  // The head is fetched a cycle ahead and refreshed every cycle, so it is
  // correct even when the request was issued after the previous one returned.
  always_ff @(posedge gated_clk) begin
    if (gr_last_q) begin
      current_lead <= queue_lead[read_next];
      current_phase <= queue_phase[read_next];
    end else begin
      current_lead <= queue_lead[read_place];
      current_phase <= queue_phase[read_place];
    end
  end

  // texel k is half (lead + k - 1) of the run, limited to 0..5
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [3:0] position;
      position = 4'(current_lead) + 4'(k);
      if (position == 4'd0) begin
        select[k] = 3'd0;
      end else if (position >= 4'd6) begin
        select[k] = 3'd5;
      end else begin
        select[k] = 3'(position - 4'd1);
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int j = 0; j < ROWS; j++) begin
      for (int k = 0; k < 4; k++) begin
        if (gr_valid_q[3 * j + 32'(select[k][2:1])]) begin
          texel[j][k] <= gr_data_q[32 * (3 * j + 32'(select[k][2:1])) + 16 * 32'(select[k][0]) +: 16];
        end
      end
    end
  end

  wrp_lane_coef u_coef (
    .phase (current_phase),
    .tap0  (coef[0]),
    .tap1  (coef[1]),
    .tap2  (coef[2]),
    .tap3  (coef[3])
  );

  always_ff @(posedge gated_clk) begin
    if (gr_last_q) begin
      tap <= coef;
    end
  end

  // products, pair sums, then the rounded sum
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned_valid <= 1'b0;
      product_valid <= 1'b0;
      pair_valid <= 1'b0;
    end else begin
      aligned_valid <= gr_last_q;
      product_valid <= aligned_valid;
      pair_valid <= product_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int j = 0; j < ROWS; j++) begin
      for (int c = 0; c < 3; c++) begin
        for (int m = 0; m < 4; m++) begin
          product[j][c][m] <= 17'(tap[m] * $signed({1'b0, channel(texel[j][m], c)}));
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int j = 0; j < ROWS; j++) begin
      for (int c = 0; c < 3; c++) begin
        pair_low[j][c] <= 18'(product[j][c][0]) + 18'(product[j][c][1]);
        pair_high[j][c] <= 18'(product[j][c][2]) + 18'(product[j][c][3]);
      end
    end
  end

  assign filtered_valid = pair_valid;

  always_comb begin
    for (int j = 0; j < ROWS; j++) begin
      for (int c = 0; c < 3; c++) begin
        logic signed [18:0] total;
        total = 19'(pair_low[j][c]) + 19'(pair_high[j][c]) + 19'sd64;
        filtered[(3 * j + c) * 11 +: 11] = 11'(total >>> 7);
      end
    end
  end

endmodule
