// Vertical filter and pixel output.
//
// The filter multiplies and accumulates one returned request a cycle, weighting
// each distinct row with the sum of the taps that fall on it after row
// clamping, and a pixel is complete after its last request. Every pixel has its
// queue entry reserved when its first request is issued, so nothing after the
// gather return ever stalls.
module wrp_lane_vertical
  import wrp_pkg::*;
#(
  parameter int PIXEL_SLOTS = 10
) (
  input  logic                     clk,
  input  logic                     gated_clk,
  input  logic                     rst_n,

  // returned request
  input  logic                     aligned_valid,
  input  logic [4:0]               aligned_phase_v,
  input  logic [1:0]               aligned_edge,
  input  logic [1:0]               aligned_first_row,
  input  logic                     aligned_pixel_end,
  input  logic                     aligned_line_end,
  input  logic [ROWS*3*11-1:0]     filtered,

  // pixels
  input  logic                     px_ready_q,
  output logic                     px_valid,
  output logic [23:0]              px_data,
  output logic                     pixel_taken,
  output logic                     ln_done
);

  localparam int SLOT_BITS = $clog2(PIXEL_SLOTS);
  localparam logic [1:0] EDGE_NONE = 2'd0;
  localparam logic [1:0] EDGE_TOP = 2'd1;
  localparam logic [1:0] EDGE_LAST2 = 2'd2;

  function automatic logic [SLOT_BITS-1:0] next_slot(input logic [SLOT_BITS-1:0] slot);
    return (slot == SLOT_BITS'(PIXEL_SLOTS - 1)) ? '0 : slot + 1'b1;
  endfunction

  // Slot values past the last slot never occur, but a read there would be
  // unknown, so it is steered to slot 0 to keep the netlist comparable.
  function automatic logic [SLOT_BITS-1:0] in_range(input logic [SLOT_BITS-1:0] slot);
    return (int'(slot) < PIXEL_SLOTS) ? slot : '0;
  endfunction

  logic signed [8:0] coef [4];
  logic signed [8:0] weight_next [ROWS];
  logic [2:0]  row_count;
  logic        row_used_next [ROWS];

  logic        weight_valid;
  logic signed [8:0] weight [ROWS];
  logic        weight_first;
  logic        weight_pixel_end;
  logic        weight_line_end;

  logic        filtered_valid;
  logic signed [8:0] filtered_weight [ROWS];
  logic        filtered_first;
  logic        filtered_pixel_end;
  logic        filtered_line_end;

  logic        product_valid;
  logic signed [19:0] product [ROWS][3];
  logic        product_first;
  logic        product_pixel_end;
  logic        product_line_end;

  logic        sum_valid;
  logic signed [21:0] sum [3];
  logic        sum_line_end;
  logic [23:0] pixel;

  logic [23:0] queue_data [PIXEL_SLOTS];
  logic        queue_last [PIXEL_SLOTS];
  logic [SLOT_BITS-1:0] queue_write;
  logic [SLOT_BITS-1:0] queue_read;
  logic [SLOT_BITS:0] queue_count;
  logic        px_last;
  logic        px_load;

  // weight of each distinct row of the request
  wrp_lane_coef u_coef (
    .phase (aligned_phase_v),
    .tap0  (coef[0]),
    .tap1  (coef[1]),
    .tap2  (coef[2]),
    .tap3  (coef[3])
  );

  always_comb begin
    unique case (aligned_edge)
      EDGE_NONE: row_count = 3'd4;
      EDGE_TOP: row_count = 3'd3;
      EDGE_LAST2: row_count = 3'd3;
      default: row_count = 3'd2;
    endcase
    for (int j = 0; j < ROWS; j++) begin
      logic [2:0] row;
      row = 3'(aligned_first_row) + 3'(j);
      row_used_next[j] = row < row_count;
      weight_next[j] = 9'sd0;
      unique case (aligned_edge)
        EDGE_NONE: begin
          weight_next[j] = coef[row[1:0]];
        end
        EDGE_TOP: begin
          if (row == 3'd0) begin
            weight_next[j] = coef[0] + coef[1];
          end else begin
            weight_next[j] = coef[row[1:0] + 2'd1];
          end
        end
        EDGE_LAST2: begin
          if (row == 3'd2) begin
            weight_next[j] = coef[2] + coef[3];
          end else begin
            weight_next[j] = coef[row[1:0]];
          end
        end
        default: begin
          if (row == 3'd1) begin
            weight_next[j] = coef[1] + coef[2] + coef[3];
          end else begin
            weight_next[j] = coef[0];
          end
        end
      endcase
    end
  end

  // two stages of delay to meet the filtered rows
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_valid <= 1'b0;
      filtered_valid <= 1'b0;
      product_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      weight_valid <= aligned_valid;
      filtered_valid <= weight_valid;
      product_valid <= filtered_valid;
      sum_valid <= product_valid & product_pixel_end;
    end
  end

  always_ff @(posedge gated_clk) begin
    // An unused row of a request holds the texels of an earlier one, so it
    // gets weight zero.
    for (int j = 0; j < ROWS; j++) begin
      weight[j] <= row_used_next[j] ? weight_next[j] : 9'sd0;
    end
    weight_first <= aligned_first_row == 2'd0;
    weight_pixel_end <= aligned_pixel_end;
    weight_line_end <= aligned_line_end;
    filtered_weight <= weight;
    filtered_first <= weight_first;
    filtered_pixel_end <= weight_pixel_end;
    filtered_line_end <= weight_line_end;
  end

  always_ff @(posedge gated_clk) begin
    for (int j = 0; j < ROWS; j++) begin
      for (int c = 0; c < 3; c++) begin
        product[j][c] <= 20'(filtered_weight[j] * $signed(filtered[(3 * j + c) * 11 +: 11]));
      end
    end
    product_first <= filtered_first;
    product_pixel_end <= filtered_pixel_end;
    product_line_end <= filtered_line_end;
  end

  // accumulate the requests of one pixel
  always_ff @(posedge gated_clk) begin
    if (product_valid) begin
      for (int c = 0; c < 3; c++) begin
        logic signed [21:0] total;
        total = product_first ? 22'sd0 : sum[c];
        for (int j = 0; j < ROWS; j++) begin
          total = total + 22'(product[j][c]);
        end
        sum[c] <= total;
      end
      sum_line_end <= product_line_end;
    end
  end

  // round and clamp to 8 bits
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      logic signed [21:0] rounded;
      rounded = (sum[c] + 22'sd64) >>> 7;
      if (rounded < 22'sd0) begin
        pixel[8 * (2 - c) +: 8] = 8'd0;
      end else if (rounded > 22'sd255) begin
        pixel[8 * (2 - c) +: 8] = 8'd255;
      end else begin
        pixel[8 * (2 - c) +: 8] = rounded[7:0];
      end
    end
  end

  // pixel queue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      if (sum_valid) begin
        queue_write <= next_slot(queue_write);
      end
      if (px_load) begin
        queue_read <= next_slot(queue_read);
      end
      queue_count <= queue_count + (SLOT_BITS + 1)'(sum_valid) - (SLOT_BITS + 1)'(px_load);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (sum_valid) begin
      queue_data[queue_write] <= pixel;
      queue_last[queue_write] <= sum_line_end;
    end
  end

  // The ready input is registered, so a pixel is taken in a cycle in which
  // px_valid is high and px_ready was high in the cycle before.
  assign pixel_taken = px_valid & px_ready_q;
  assign px_load = (queue_count != '0) & (~px_valid | pixel_taken);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      px_valid <= 1'b0;
      px_data <= 24'd0;
      px_last <= 1'b0;
      ln_done <= 1'b0;
    end else begin
      ln_done <= pixel_taken & px_last;
      if (px_load) begin
        px_valid <= 1'b1;
        px_data <= queue_data[in_range(queue_read)];
        px_last <= queue_last[in_range(queue_read)];
      end else if (pixel_taken) begin
        px_valid <= 1'b0;
      end
    end
  end

endmodule
