// Texel alignment and horizontal filter of returned gather words.
//
// Words of a request land straight in the four texel registers of their row,
// placed by the alignment kept since issue, so a request may arrive over
// several cycles. Once its last word is in, the 4-tap filter runs on all its
// rows in two stages. The request's vertical fields leave with the texels, two
// cycles ahead of the filtered rows.
module wrp_lane_horizontal
  import wrp_pkg::*;
#(
  parameter int PLACES = 10
) (
  input  logic                     clk,
  input  logic                     gated_clk,
  input  logic                     rst_n,

  // issued requests
  input  logic                     issue,
  input  logic [2:0]               issue_lead,
  input  logic [4:0]               issue_phase_u,
  input  logic [4:0]               issue_phase_v,
  input  logic [1:0]               issue_edge,
  input  logic [1:0]               issue_first_row,
  input  logic                     issue_pixel_end,
  input  logic                     issue_line_end,

  // gather return, registered at the lane pins
  input  logic [WORDS-1:0]         gr_valid_q,
  input  logic                     gr_last_q,
  input  logic [WORDS*32-1:0]      gr_data_q,

  // returned request, with its vertical fields
  output logic                     aligned_valid,
  output logic [4:0]               aligned_phase_v,
  output logic [1:0]               aligned_edge,
  output logic [1:0]               aligned_first_row,
  output logic                     aligned_pixel_end,
  output logic                     aligned_line_end,

  // filtered rows two cycles later, channel c of row j at bits (3j+c)*11
  output logic [ROWS*3*11-1:0]     filtered
);

  localparam int POINTER_BITS = $clog2(PLACES);

  function automatic logic [POINTER_BITS-1:0] next_place(input logic [POINTER_BITS-1:0] place);
    return (place == POINTER_BITS'(PLACES - 1)) ? '0 : place + 1'b1;
  endfunction

  // Pointer values past the last place never occur, but a read there would be
  // unknown, so it is steered to place 0 to keep the netlist comparable.
  function automatic logic [POINTER_BITS-1:0] in_range(input logic [POINTER_BITS-1:0] place);
    return (int'(place) < PLACES) ? place : '0;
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
  logic [4:0]  queue_phase_u [PLACES];
  logic [4:0]  queue_phase_v [PLACES];
  logic [1:0]  queue_edge [PLACES];
  logic [1:0]  queue_first_row [PLACES];
  logic        queue_pixel_end [PLACES];
  logic        queue_line_end [PLACES];
  logic [POINTER_BITS-1:0] write_place;
  logic [POINTER_BITS-1:0] read_place;
  logic [POINTER_BITS-1:0] head_place;
  logic [2:0]  head_lead;
  logic [4:0]  head_phase_u;
  logic [4:0]  head_phase_v;
  logic [1:0]  head_edge;
  logic [1:0]  head_first_row;
  logic        head_pixel_end;
  logic        head_line_end;
  logic [2:0]  select [4];

  logic [15:0] texel [ROWS][4];
  logic signed [8:0] coef [4];
  logic [3:0]  outer_low;
  logic [7:0]  inner_low;
  logic [7:0]  inner_high;
  logic [3:0]  outer_high;

  logic [11:0] product_outer_low [ROWS][3];
  logic [15:0] product_inner_low [ROWS][3];
  logic [15:0] product_inner_high [ROWS][3];
  logic [11:0] product_outer_high [ROWS][3];

  // fields of each outstanding request, in issue order
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_place <= '0;
      read_place <= '0;
    end else begin
      if (issue) begin
        write_place <= next_place(write_place);
      end
      if (gr_last_q) begin
        read_place <= next_place(read_place);
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (issue) begin
      queue_lead[write_place] <= issue_lead;
      queue_phase_u[write_place] <= issue_phase_u;
      queue_phase_v[write_place] <= issue_phase_v;
      queue_edge[write_place] <= issue_edge;
      queue_first_row[write_place] <= issue_first_row;
      queue_pixel_end[write_place] <= issue_pixel_end;
      queue_line_end[write_place] <= issue_line_end;
    end
  end

  // The head is fetched a cycle ahead and refreshed every cycle, so it is
  // right even for a request issued after the previous one returned.
  assign head_place = in_range(gr_last_q ? next_place(read_place) : read_place);

  always_ff @(posedge gated_clk) begin
    head_lead <= queue_lead[head_place];
    head_phase_u <= queue_phase_u[head_place];
    head_phase_v <= queue_phase_v[head_place];
    head_edge <= queue_edge[head_place];
    head_first_row <= queue_first_row[head_place];
    head_pixel_end <= queue_pixel_end[head_place];
    head_line_end <= queue_line_end[head_place];
  end

  // texel k is half (lead + k - 1) of the run, limited to 0..5
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [3:0] position;
      position = 4'(head_lead) + 4'(k);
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
        logic        arrived;
        logic [15:0] half;
        unique case (select[k])
          3'd0: begin
            arrived = gr_valid_q[3 * j];
            half = gr_data_q[96 * j +: 16];
          end
          3'd1: begin
            arrived = gr_valid_q[3 * j];
            half = gr_data_q[96 * j + 16 +: 16];
          end
          3'd2: begin
            arrived = gr_valid_q[3 * j + 1];
            half = gr_data_q[96 * j + 32 +: 16];
          end
          3'd3: begin
            arrived = gr_valid_q[3 * j + 1];
            half = gr_data_q[96 * j + 48 +: 16];
          end
          3'd4: begin
            arrived = gr_valid_q[3 * j + 2];
            half = gr_data_q[96 * j + 64 +: 16];
          end
          default: begin
            arrived = gr_valid_q[3 * j + 2];
            half = gr_data_q[96 * j + 80 +: 16];
          end
        endcase
        if (arrived) begin
          texel[j][k] <= half;
        end
      end
    end
  end

  // Outer taps are never positive and inner taps never negative, so the
  // products are formed on magnitudes and the outer ones subtracted.
  wrp_lane_coef u_coef (
    .phase (head_phase_u),
    .tap0  (coef[0]),
    .tap1  (coef[1]),
    .tap2  (coef[2]),
    .tap3  (coef[3])
  );

  always_ff @(posedge gated_clk) begin
    if (gr_last_q) begin
      outer_low <= 4'(-coef[0]);
      inner_low <= coef[1][7:0];
      inner_high <= coef[2][7:0];
      outer_high <= 4'(-coef[3]);
      aligned_phase_v <= head_phase_v;
      aligned_edge <= head_edge;
      aligned_first_row <= head_first_row;
      aligned_pixel_end <= head_pixel_end;
      aligned_line_end <= head_line_end;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned_valid <= 1'b0;
    end else begin
      aligned_valid <= gr_last_q;
    end
  end

  // products
  always_ff @(posedge gated_clk) begin
    for (int j = 0; j < ROWS; j++) begin
      for (int c = 0; c < 3; c++) begin
        product_outer_low[j][c] <= outer_low * channel(texel[j][0], c);
        product_inner_low[j][c] <= inner_low * channel(texel[j][1], c);
        product_inner_high[j][c] <= inner_high * channel(texel[j][2], c);
        product_outer_high[j][c] <= outer_high * channel(texel[j][3], c);
      end
    end
  end

  // rounded sum, kept as 11-bit signed
  always_ff @(posedge gated_clk) begin
    for (int j = 0; j < ROWS; j++) begin
      for (int c = 0; c < 3; c++) begin
        logic signed [18:0] total;
        total = 19'(product_inner_low[j][c]) + 19'(product_inner_high[j][c])
              - 19'(product_outer_low[j][c]) - 19'(product_outer_high[j][c]) + 19'sd64;
        filtered[(3 * j + c) * 11 +: 11] <= 11'(total >>> 7);
      end
    end
  end

endmodule
