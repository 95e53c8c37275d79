// Return buffer, vertical filter and pixel output.
//
// Each place of the buffer holds one request's horizontally filtered rows with
// the vertical phase and row position taken at issue. The vertical filter
// multiplies and accumulates one request a cycle, weighting each distinct row
// with the sum of the taps that fall on it, and a pixel is complete after its
// last request. A request is read only when the pixel queue can take its pixel,
// so the stages after the buffer never stall.
module wrp_lane_vertical
  import wrp_pkg::*;
#(
  parameter int PLACES = 12
) (
  input  logic                     clk,
  input  logic                     gated_clk,
  input  logic                     rst_n,

  // issued requests
  input  logic                     issue,
  input  logic [4:0]               issue_phase_v,
  input  logic [1:0]               issue_edge,
  input  logic [1:0]               issue_first_row,
  input  logic                     issue_pixel_end,
  input  logic                     issue_line_end,

  // horizontally filtered rows
  input  logic                     filtered_valid,
  input  logic [ROWS*3*11-1:0]     filtered,

  // a place is free again
  output logic                     place_release,

  // pixels
  input  logic                     px_ready_q,
  output logic                     px_valid,
  output logic [23:0]              px_data,
  output logic                     ln_done
);

  localparam int POINTER_BITS = $clog2(PLACES);
  localparam int OUTPUT_DEPTH = 4;
  localparam logic [1:0] EDGE_NONE = 2'd0;
  localparam logic [1:0] EDGE_TOP = 2'd1;
  localparam logic [1:0] EDGE_LAST2 = 2'd2;

  function automatic logic [POINTER_BITS-1:0] next_place(input logic [POINTER_BITS-1:0] place);
    return (place == POINTER_BITS'(PLACES - 1)) ? '0 : place + 1'b1;
  endfunction

  // return buffer
  logic [4:0]  place_phase [PLACES];
  logic [1:0]  place_edge [PLACES];
  logic [1:0]  place_first_row [PLACES];
  logic        place_pixel_end [PLACES];
  logic        place_line_end [PLACES];
  logic [ROWS*3*11-1:0] place_rows [PLACES];
  logic [PLACES-1:0] place_full;
  logic [POINTER_BITS-1:0] issue_place;
  logic [POINTER_BITS-1:0] fill_place;
  logic [POINTER_BITS-1:0] read_place;
  logic        read;

  // filter stages
  logic        fetch_valid;
  logic [ROWS*3*11-1:0] fetch_rows;
  logic [4:0]  fetch_phase;
  logic [1:0]  fetch_edge;
  logic [1:0]  fetch_first_row;
  logic        fetch_pixel_end;
  logic        fetch_line_end;

  logic signed [8:0] coef [4];
  logic signed [8:0] weight_next [ROWS];
  logic        row_used [ROWS];
  logic        weight_valid;
  logic signed [8:0] weight [ROWS];
  logic signed [10:0] weight_rows [ROWS][3];
  logic        weight_first;
  logic        weight_pixel_end;
  logic        weight_line_end;

  logic        product_valid;
  logic signed [19:0] product [ROWS][3];
  logic        product_first;
  logic        product_pixel_end;
  logic        product_line_end;

  logic        sum_valid;
  logic signed [21:0] sum [3];
  logic        sum_line_end;
  logic [23:0] pixel;

  // pixel queue
  logic [23:0] queue_data [OUTPUT_DEPTH];
  logic        queue_last [OUTPUT_DEPTH];
  logic [1:0]  queue_write;
  logic [1:0]  queue_read;
  logic [2:0]  queue_count;
  logic [2:0]  reserved;
  logic        px_last;
  logic        accept;
  logic        px_load;

  // places are filled in issue order by two writers: the request's own fields
  // at issue, its filtered rows when they return
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_place <= '0;
      fill_place <= '0;
      read_place <= '0;
      place_full <= '0;
    end else begin
      if (issue) begin
        issue_place <= next_place(issue_place);
      end
      if (filtered_valid) begin
        fill_place <= next_place(fill_place);
      end
      if (read) begin
        read_place <= next_place(read_place);
      end
      for (int p = 0; p < PLACES; p++) begin
        if (filtered_valid && fill_place == POINTER_BITS'(p)) begin
          place_full[p] <= 1'b1;
        end else if (read && read_place == POINTER_BITS'(p)) begin
          place_full[p] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (issue) begin
      place_phase[issue_place] <= issue_phase_v;
      place_edge[issue_place] <= issue_edge;
      place_first_row[issue_place] <= issue_first_row;
      place_pixel_end[issue_place] <= issue_pixel_end;
      place_line_end[issue_place] <= issue_line_end;
    end
    if (filtered_valid) begin
      place_rows[fill_place] <= filtered;
    end
  end

  // read when the pixel this request may finish has a reserved queue entry
  assign read = place_full[read_place] && (reserved != 3'(OUTPUT_DEPTH));
  assign place_release = read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      weight_valid <= 1'b0;
      product_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      fetch_valid <= read;
      weight_valid <= fetch_valid;
      product_valid <= weight_valid;
      sum_valid <= product_valid & product_pixel_end;
    end
  end

  always_ff @(posedge gated_clk) begin
    fetch_rows <= place_rows[read_place];
    fetch_phase <= place_phase[read_place];
    fetch_edge <= place_edge[read_place];
    fetch_first_row <= place_first_row[read_place];
    fetch_pixel_end <= place_pixel_end[read_place];
    fetch_line_end <= place_line_end[read_place];
  end

  // weight of each distinct row: the taps that fall on it after row clamping
  wrp_lane_coef u_coef (
    .phase (fetch_phase),
    .tap0  (coef[0]),
    .tap1  (coef[1]),
    .tap2  (coef[2]),
    .tap3  (coef[3])
  );

  always_comb begin
    for (int j = 0; j < ROWS; j++) begin
      logic [2:0] row;
      row = 3'(fetch_first_row) + 3'(j);
      weight_next[j] = 9'sd0;
      unique case (fetch_edge)
        EDGE_NONE: begin
          if (row < 3'd4) begin
            weight_next[j] = coef[row[1:0]];
          end
        end
        EDGE_TOP: begin
          if (row == 3'd0) begin
            weight_next[j] = coef[0] + coef[1];
          end else if (row < 3'd3) begin
            weight_next[j] = coef[row[1:0] + 2'd1];
          end
        end
        EDGE_LAST2: begin
          if (row < 3'd2) begin
            weight_next[j] = coef[row[1:0]];
          end else if (row == 3'd2) begin
            weight_next[j] = coef[2] + coef[3];
          end
        end
        default: begin
          if (row == 3'd0) begin
            weight_next[j] = coef[0];
          end else if (row == 3'd1) begin
            weight_next[j] = coef[1] + coef[2] + coef[3];
          end
        end
      endcase
    end
  end

  // An unused row of a request carries stale texels, so it is forced to zero
  // rather than only weighted by zero.
  always_comb begin
    logic [2:0] row_count;
    unique case (fetch_edge)
      EDGE_NONE: row_count = 3'd4;
      EDGE_TOP: row_count = 3'd3;
      EDGE_LAST2: row_count = 3'd3;
      default: row_count = 3'd2;
    endcase
    for (int j = 0; j < ROWS; j++) begin
      row_used[j] = (3'(fetch_first_row) + 3'(j)) < row_count;
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int j = 0; j < ROWS; j++) begin
      weight[j] <= weight_next[j];
      for (int c = 0; c < 3; c++) begin
        if (!row_used[j]) begin
          weight_rows[j][c] <= 11'sd0;
        end else begin
          weight_rows[j][c] <= fetch_rows[(3 * j + c) * 11 +: 11];
        end
      end
    end
    weight_first <= fetch_first_row == 2'd0;
    weight_pixel_end <= fetch_pixel_end;
    weight_line_end <= fetch_line_end;
  end

  always_ff @(posedge gated_clk) begin
    for (int j = 0; j < ROWS; j++) begin
      for (int c = 0; c < 3; c++) begin
        product[j][c] <= 20'(weight[j] * weight_rows[j][c]);
      end
    end
    product_first <= weight_first;
    product_pixel_end <= weight_pixel_end;
    product_line_end <= weight_line_end;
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

  // pixel queue, one entry reserved per pixel from the read of its last request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= 2'd0;
      queue_read <= 2'd0;
      queue_count <= 3'd0;
      reserved <= 3'd0;
    end else begin
      if (sum_valid) begin
        queue_write <= queue_write + 2'd1;
      end
      if (px_load) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_count <= queue_count + 3'(sum_valid) - 3'(px_load);
      reserved <= reserved + 3'(read & place_pixel_end[read_place]) - 3'(accept);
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
  assign accept = px_valid & px_ready_q;
  assign px_load = (queue_count != 3'd0) & (~px_valid | accept);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      px_valid <= 1'b0;
      px_data <= 24'd0;
      px_last <= 1'b0;
      ln_done <= 1'b0;
    end else begin
      ln_done <= accept & px_last;
      if (px_load) begin
        px_valid <= 1'b1;
        px_data <= queue_data[queue_read];
        px_last <= queue_last[queue_read];
      end else if (accept) begin
        px_valid <= 1'b0;
      end
    end
  end

endmodule
