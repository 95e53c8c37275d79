// Source position and footprint of every output pixel of a line.
//
// A small engine reads the two mesh nodes of each mesh column, blends them
// vertically for the line's fy, and hands the next segment (the 16 pixels of
// this lane between two mesh columns) to the pixel generator as its left
// column and slope, so the horizontal blend is a running sum. Each
// position then has its offset removed, is clamped to the source and turned
// into a footprint descriptor, which waits in a small queue for the requester.
module wrp_lane_position
  import wrp_pkg::*;
(
  input  logic        clk,
  input  logic        gated_clk,
  input  logic        rst_n,

  // line
  input  logic        line_start,
  input  logic [9:0]  line_y,
  input  logic        far_plane,
  input  logic        parity,

  // mesh store
  output logic        fetch_valid,
  output logic [8:0]  fetch_address,
  input  logic [63:0] mesh_data,

  // footprint queue head
  output logic        desc_valid,
  input  logic        desc_pop,
  output logic [9:0]  desc_word,
  output logic [2:0]  desc_lead,
  output logic [4:0]  desc_phase_u,
  output logic [4:0]  desc_phase_v,
  output logic [1:0]  desc_edge,
  output logic [9:0]  desc_row,
  output logic [3:0]  desc_slot,
  output logic        desc_last
);

  localparam int DESC_DEPTH = 4;

  // The running sum starts with the rounding constant and less the mesh
  // offset, so its bits 27:10 are the source position with the offset removed.
  localparam logic signed [27:0] BIAS = 28'sd512 - 28'(MESH_OFFSET * 1024);
  localparam int U_MAX = SOURCE_WIDTH * 32 - 1;
  localparam int V_MAX = SOURCE_HEIGHT * 32 - 1;

  // footprint row cases, as the requester and the vertical filter decode them
  localparam logic [1:0] EDGE_NONE = 2'd0;
  localparam logic [1:0] EDGE_TOP = 2'd1;
  localparam logic [1:0] EDGE_LAST2 = 2'd2;
  localparam logic [1:0] EDGE_LAST1 = 2'd3;

  typedef enum logic [3:0] {
    ENGINE_IDLE,
    ENGINE_TOP,
    ENGINE_BOTTOM,
    ENGINE_CAPTURE,
    ENGINE_DIFF,
    ENGINE_SCALE,
    ENGINE_SUM,
    ENGINE_SLOPE,
    ENGINE_HOLD
  } engine_state_t;

  // x mod 10 for x below 1024, as 2 * ((x >> 1) mod 5) + x[0]
  function automatic logic [3:0] mod10(input logic [9:0] x);
    logic [4:0] sum;
    logic [4:0] partial;
    logic [2:0] rest;
    sum = {4'd0, x[1]} + {3'd0, x[2], 1'b0} + {2'd0, x[3], 2'd0} + {3'd0, x[4], x[4]}
        + {4'd0, x[5]} + {3'd0, x[6], 1'b0} + {2'd0, x[7], 2'd0} + {3'd0, x[8], x[8]}
        + {4'd0, x[9]};
    if (sum >= 5'd20) begin
      partial = sum - 5'd20;
    end else if (sum >= 5'd10) begin
      partial = sum - 5'd10;
    end else begin
      partial = sum;
    end
    if (partial >= 5'd5) begin
      rest = 3'(partial - 5'd5);
    end else begin
      rest = partial[2:0];
    end
    return {rest, x[0]};
  endfunction

  engine_state_t engine_state;
  logic [5:0]  column;
  logic [9:0]  top_node;
  logic [9:0]  bottom_node;
  logic        segment_ready;
  logic        segment_take;
  logic [5:0]  last_column;
  logic [5:0]  mesh_columns;
  logic [4:0]  mesh_row;
  logic [9:0]  row_base;
  logic [4:0]  fy;

  logic [31:0] node_word;
  logic [20:0] blend_u;
  logic [20:0] blend_v;
  logic signed [21:0] delta_u;
  logic signed [21:0] delta_v;
  logic [20:0] previous_u;
  logic [20:0] previous_v;
  logic signed [21:0] slope_u;
  logic signed [21:0] slope_v;

  logic        generator_busy;
  logic [3:0]  segment_count;
  logic [9:0]  pixel_count;
  logic        pixel_last;
  logic        emit;
  logic [2:0]  reserved;
  logic signed [27:0] sum_u;
  logic signed [27:0] sum_v;
  logic signed [22:0] step_u;
  logic signed [22:0] step_v;

  logic signed [17:0] position_u;
  logic signed [17:0] position_v;
  logic        clamp_valid;
  logic        clamp_last;
  logic [15:0] clamp_u;
  logic [14:0] clamp_v;

  logic [10:0] texel_u;
  logic [9:0]  texel_v;
  logic [10:0] left_column;
  logic        field_valid;
  logic        field_last;
  logic [9:0]  field_word;
  logic [2:0]  field_lead;
  logic [4:0]  field_phase_u;
  logic [4:0]  field_phase_v;
  logic [1:0]  field_edge;
  logic [9:0]  field_row;
  logic [3:0]  field_mod;
  logic [3:0]  field_slot;

  logic [9:0]  queue_word [DESC_DEPTH];
  logic [2:0]  queue_lead [DESC_DEPTH];
  logic [4:0]  queue_phase_u [DESC_DEPTH];
  logic [4:0]  queue_phase_v [DESC_DEPTH];
  logic [1:0]  queue_edge [DESC_DEPTH];
  logic [9:0]  queue_row [DESC_DEPTH];
  logic [3:0]  queue_slot [DESC_DEPTH];
  logic        queue_last [DESC_DEPTH];
  logic [1:0]  queue_write;
  logic [1:0]  queue_read;
  logic [2:0]  queue_count;

  // plane geometry
  assign mesh_columns = far_plane ? 6'(FAR_MESH_COLUMNS) : 6'(NEAR_MESH_COLUMNS);
  assign last_column = mesh_columns - 6'd1;
  assign mesh_row = line_y[9:5];
  assign fy = line_y[4:0];
  assign row_base = far_plane ? (10'(mesh_row) * 10'(FAR_MESH_COLUMNS))
                              : (10'(mesh_row) * 10'(NEAR_MESH_COLUMNS));

  // column engine
  assign fetch_valid = (engine_state == ENGINE_TOP) || (engine_state == ENGINE_BOTTOM);
  assign fetch_address = (engine_state == ENGINE_TOP) ? top_node[9:1] : bottom_node[9:1];
  assign segment_take = segment_ready & ~generator_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_state <= ENGINE_IDLE;
      column <= 6'd0;
      top_node <= 10'd0;
      bottom_node <= 10'd0;
      segment_ready <= 1'b0;
    end else if (line_start) begin
      engine_state <= ENGINE_TOP;
      column <= 6'd0;
      top_node <= row_base;
      bottom_node <= row_base + 10'(mesh_columns);
      segment_ready <= 1'b0;
    end else begin
      unique case (engine_state)
        ENGINE_IDLE: begin
          engine_state <= ENGINE_IDLE;
        end
        ENGINE_TOP: begin
          engine_state <= ENGINE_BOTTOM;
        end
        ENGINE_BOTTOM: begin
          engine_state <= ENGINE_CAPTURE;
        end
        ENGINE_CAPTURE: begin
          engine_state <= ENGINE_DIFF;
        end
        ENGINE_DIFF: begin
          engine_state <= ENGINE_SCALE;
        end
        ENGINE_SCALE: begin
          engine_state <= ENGINE_SUM;
        end
        ENGINE_SUM: begin
          engine_state <= ENGINE_SLOPE;
        end
        ENGINE_SLOPE: begin
          if (column == 6'd0) begin
            engine_state <= ENGINE_TOP;
            column <= column + 6'd1;
            top_node <= top_node + 10'd1;
            bottom_node <= bottom_node + 10'd1;
          end else begin
            engine_state <= ENGINE_HOLD;
            segment_ready <= 1'b1;
          end
        end
        ENGINE_HOLD: begin
          if (segment_take) begin
            segment_ready <= 1'b0;
            if (column == last_column) begin
              engine_state <= ENGINE_IDLE;
            end else begin
              engine_state <= ENGINE_TOP;
              column <= column + 6'd1;
              top_node <= top_node + 10'd1;
              bottom_node <= bottom_node + 10'd1;
            end
          end
        end
        default: begin
          engine_state <= ENGINE_IDLE;
        end
      endcase
    end
  end

  // Vertical blend of one mesh column, 32 top + fy (bottom - top), built up in
  // the blend register: top node, then the blend. The slope to the previous
  // column waits for the generator, and the blend becomes the previous column
  // when it is taken.
  assign node_word = (engine_state == ENGINE_CAPTURE) ? (top_node[0] ? mesh_data[63:32] : mesh_data[31:0])
                                                      : (bottom_node[0] ? mesh_data[63:32] : mesh_data[31:0]);

  always_ff @(posedge gated_clk) begin
    if (engine_state == ENGINE_CAPTURE) begin
      blend_u <= 21'(node_word[15:0]);
      blend_v <= 21'(node_word[31:16]);
    end
    if (engine_state == ENGINE_DIFF) begin
      delta_u <= 22'($signed({1'b0, node_word[15:0]}) - $signed({1'b0, blend_u[15:0]}));
      delta_v <= 22'($signed({1'b0, node_word[31:16]}) - $signed({1'b0, blend_v[15:0]}));
    end
    if (engine_state == ENGINE_SCALE) begin
      delta_u <= 22'($signed({1'b0, fy}) * $signed(delta_u[16:0]));
      delta_v <= 22'($signed({1'b0, fy}) * $signed(delta_v[16:0]));
    end
    if (engine_state == ENGINE_SUM) begin
      blend_u <= 21'($signed({1'b0, blend_u[15:0], 5'd0}) + delta_u);
      blend_v <= 21'($signed({1'b0, blend_v[15:0], 5'd0}) + delta_v);
    end
    if ((engine_state == ENGINE_SLOPE && column == 6'd0) || (engine_state == ENGINE_HOLD && segment_take)) begin
      previous_u <= blend_u;
      previous_v <= blend_v;
    end
    if (engine_state == ENGINE_SLOPE) begin
      slope_u <= $signed({1'b0, blend_u}) - $signed({1'b0, previous_u});
      slope_v <= $signed({1'b0, blend_v}) - $signed({1'b0, previous_v});
    end
  end

  // pixel generator, one position a cycle while the queue has room
  assign pixel_last = far_plane ? (pixel_count == 10'(FAR_WIDTH / 2 - 1))
                                : (pixel_count == 10'(NEAR_WIDTH / 2 - 1));
  assign emit = generator_busy && (reserved != 3'(DESC_DEPTH));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      generator_busy <= 1'b0;
      segment_count <= 4'd0;
      pixel_count <= 10'd0;
    end else if (line_start) begin
      generator_busy <= 1'b0;
      segment_count <= 4'd0;
      pixel_count <= 10'd0;
    end else if (segment_take) begin
      generator_busy <= 1'b1;
      segment_count <= 4'd0;
    end else if (emit) begin
      segment_count <= segment_count + 4'd1;
      pixel_count <= pixel_count + 10'd1;
      if (segment_count == 4'd15 || pixel_last) begin
        generator_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (segment_take) begin
      sum_u <= $signed({2'b00, previous_u, 5'd0}) + (parity ? 28'(slope_u) : 28'sd0) + BIAS;
      sum_v <= $signed({2'b00, previous_v, 5'd0}) + (parity ? 28'(slope_v) : 28'sd0) + BIAS;
      step_u <= {slope_u, 1'b0};
      step_v <= {slope_v, 1'b0};
    end else if (emit) begin
      sum_u <= sum_u + 28'(step_u);
      sum_v <= sum_v + 28'(step_v);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved <= 3'd0;
    end else begin
      reserved <= reserved + 3'(emit) - 3'(desc_pop);
    end
  end

  // offset removal and clamp to the source frame
  assign position_u = sum_u[27:10];
  assign position_v = sum_v[27:10];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clamp_valid <= 1'b0;
    end else begin
      clamp_valid <= emit;
    end
  end

  always_ff @(posedge gated_clk) begin
    clamp_last <= pixel_last;
    if (position_u < 18'sd0) begin
      clamp_u <= 16'd0;
    end else if (position_u > 18'(U_MAX)) begin
      clamp_u <= 16'(U_MAX);
    end else begin
      clamp_u <= position_u[15:0];
    end
    if (position_v < 18'sd0) begin
      clamp_v <= 15'd0;
    end else if (position_v > 18'(V_MAX)) begin
      clamp_v <= 15'(V_MAX);
    end else begin
      clamp_v <= position_v[14:0];
    end
  end

  // footprint: start word, first texel within the run, first distinct row
  assign texel_u = clamp_u[15:5];
  assign texel_v = clamp_v[14:5];
  assign left_column = texel_u - 11'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      field_valid <= 1'b0;
    end else begin
      field_valid <= clamp_valid;
    end
  end

  // The run of three words starts at most at word 797, so near the right edge
  // the first texel sits further into the run (lead 3 to 5), and at the left
  // edge texels 0 and 1 both take column 0 (lead 0).
  always_ff @(posedge gated_clk) begin
    field_last <= clamp_last;
    field_phase_u <= clamp_u[4:0];
    field_phase_v <= clamp_v[4:0];
    if (texel_u == 11'd0) begin
      field_word <= 10'd0;
      field_lead <= 3'd0;
    end else if (left_column[10:1] > 10'(LINE_WORDS - 3)) begin
      field_word <= 10'(LINE_WORDS - 3);
      field_lead <= 3'(left_column - 11'(2 * (LINE_WORDS - 3)) + 11'd1);
    end else begin
      field_word <= left_column[10:1];
      field_lead <= {2'b00, left_column[0]} + 3'd1;
    end
    if (texel_v == 10'd0) begin
      field_edge <= EDGE_TOP;
      field_row <= 10'd0;
    end else begin
      field_row <= texel_v - 10'd1;
      if (texel_v == 10'(SOURCE_HEIGHT - 2)) begin
        field_edge <= EDGE_LAST2;
      end else if (texel_v == 10'(SOURCE_HEIGHT - 1)) begin
        field_edge <= EDGE_LAST1;
      end else begin
        field_edge <= EDGE_NONE;
      end
    end
    field_mod <= mod10(texel_v);
  end

  // ring slot of the first distinct row
  always_comb begin
    if (field_edge == EDGE_TOP) begin
      field_slot = 4'd0;
    end else if (field_mod == 4'd0) begin
      field_slot = 4'd9;
    end else begin
      field_slot = field_mod - 4'd1;
    end
  end

  // footprint queue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= 2'd0;
      queue_read <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (field_valid) begin
        queue_write <= queue_write + 2'd1;
      end
      if (desc_pop) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_count <= queue_count + 3'(field_valid) - 3'(desc_pop);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (field_valid) begin
      queue_word[queue_write] <= field_word;
      queue_lead[queue_write] <= field_lead;
      queue_phase_u[queue_write] <= field_phase_u;
      queue_phase_v[queue_write] <= field_phase_v;
      queue_edge[queue_write] <= field_edge;
      queue_row[queue_write] <= field_row;
      queue_slot[queue_write] <= field_slot;
      queue_last[queue_write] <= field_last;
    end
  end

  assign desc_valid = queue_count != 3'd0;
  assign desc_word = queue_word[queue_read];
  assign desc_lead = queue_lead[queue_read];
  assign desc_phase_u = queue_phase_u[queue_read];
  assign desc_phase_v = queue_phase_v[queue_read];
  assign desc_edge = queue_edge[queue_read];
  assign desc_row = queue_row[queue_read];
  assign desc_slot = queue_slot[queue_read];
  assign desc_last = queue_last[queue_read];

endmodule
