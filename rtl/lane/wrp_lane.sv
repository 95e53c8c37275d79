// Warp lane: one output column phase of one plane, from mesh to RGB888 pixels.
//
// For each pixel of a line the lane interpolates its source position from the
// mesh, gathers the distinct rows of its 4x4 footprint from the source banks
// and filters them, horizontally as each request returns, then vertically.
// Every port is registered inside the lane, and the datapath runs on a clock
// that is gated off between lines.
module wrp_lane
  import wrp_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [1:0]            lane_id,

  // scan
  input  logic                  scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                  scan_mode,
  input  logic [1:0]            scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]            scan_out,

  // mesh and control access
  input  logic                  cfg_valid,
  input  logic                  cfg_write,
  input  logic [9:0]            cfg_node,
  input  logic [31:0]           cfg_wdata,
  output logic                  cfg_done,
  output logic [31:0]           cfg_rdata,
  input  logic                  cfg_enable,

  // line and frame sequencing
  input  logic                  ln_start,
  input  logic [9:0]            ln_line,
  input  logic                  ln_frame,
  output logic                  ln_done,
  output logic                  ln_overrun,
  output logic                  ln_hold,
  input  logic                  ln_wr_frame,
  input  logic [9:0]            ln_wr_rows,
  input  logic [9:0]            ln_wr_last_rows,
  input  logic [3:0]            ln_wr_open,

  // gather request
  output logic                  gq_valid,
  output logic [ROWS-1:0]       gq_row_valid,
  output logic [WORDS*4-1:0]    gq_bank,
  output logic [WORDS*9-1:0]    gq_addr,
  input  logic                  gq_credit,

  // gather return
  input  logic [WORDS-1:0]      gr_valid,
  input  logic                  gr_last,
  input  logic [WORDS*32-1:0]   gr_data,

  // pixels
  output logic                  px_valid,
  output logic [23:0]           px_data,
  input  logic                  px_ready
);

  // Places and pixel queue entries cover the loop from issue back to issue at
  // full rate with a round trip of up to 7 cycles.
  localparam int PLACES = 10;
  localparam int PIXEL_SLOTS = 4 * ROWS + 2;

  // port registers
  logic [1:0]        lane_q;
  logic              cfg_valid_q;
  logic              cfg_write_q;
  logic [9:0]        cfg_node_q;
  logic [31:0]       cfg_wdata_q;
  logic              cfg_enable_q;
  logic              ln_start_q;
  logic [9:0]        ln_line_q;
  logic              ln_frame_q;
  logic              ln_wr_frame_q;
  logic [9:0]        ln_wr_rows_q;
  logic [9:0]        ln_wr_last_rows_q;
  logic [3:0]        ln_wr_open_q;
  logic              gq_credit_q;
  logic [WORDS-1:0]  gr_valid_q;
  logic              gr_last_q;
  logic [WORDS*32-1:0] gr_data_q;
  logic              px_ready_q;

  // line control
  logic              line_active;
  logic              line_start;
  logic [9:0]        line_y;
  logic              line_frame;
  logic              gated_clk;

  // between units
  logic              fetch_valid;
  logic [8:0]        fetch_address;
  logic [63:0]       mesh_data;
  logic              desc_valid;
  logic              desc_pop;
  logic [9:0]        desc_word;
  logic [2:0]        desc_lead;
  logic [4:0]        desc_phase_u;
  logic [4:0]        desc_phase_v;
  logic [1:0]        desc_edge;
  logic [9:0]        desc_row;
  logic [3:0]        desc_slot;
  logic              desc_last;
  logic              issue;
  logic [2:0]        issue_lead;
  logic [4:0]        issue_phase_u;
  logic [4:0]        issue_phase_v;
  logic [1:0]        issue_edge;
  logic [1:0]        issue_first_row;
  logic              issue_pixel_end;
  logic              issue_line_end;
  logic              pixel_taken;
  logic              aligned_valid;
  logic [4:0]        aligned_phase_v;
  logic [1:0]        aligned_edge;
  logic [1:0]        aligned_first_row;
  logic              aligned_pixel_end;
  logic              aligned_line_end;
  logic [ROWS*3*11-1:0] filtered;

  // Chains are stitched in the layout flow, which replaces this tie.
  assign scan_out = 2'b00;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_q <= 2'd0;
      cfg_valid_q <= 1'b0;
      cfg_enable_q <= 1'b0;
      ln_start_q <= 1'b0;
      gq_credit_q <= 1'b0;
      gr_valid_q <= '0;
      gr_last_q <= 1'b0;
      px_ready_q <= 1'b0;
    end else begin
      lane_q <= lane_id;
      cfg_valid_q <= cfg_valid;
      cfg_enable_q <= cfg_enable;
      ln_start_q <= ln_start;
      gq_credit_q <= gq_credit;
      gr_valid_q <= gr_valid;
      gr_last_q <= gr_last;
      px_ready_q <= px_ready;
    end
  end

  always_ff @(posedge clk) begin
    cfg_write_q <= cfg_write;
    cfg_node_q <= cfg_node;
    cfg_wdata_q <= cfg_wdata;
    ln_line_q <= ln_line;
    ln_frame_q <= ln_frame;
    ln_wr_frame_q <= ln_wr_frame;
    ln_wr_rows_q <= ln_wr_rows;
    ln_wr_last_rows_q <= ln_wr_last_rows;
    ln_wr_open_q <= ln_wr_open;
  end

  // Returned words only arrive while a line runs.
  always_ff @(posedge gated_clk) begin
    gr_data_q <= gr_data;
  end

  // A start while ENABLE is low, or while a line is running, is ignored and
  // gives no ln_done. A line that has started runs to its end.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_active <= 1'b0;
      line_start <= 1'b0;
      line_y <= 10'd0;
      line_frame <= 1'b0;
    end else begin
      line_start <= ln_start_q & cfg_enable_q & ~line_active;
      if (ln_start_q && cfg_enable_q && !line_active) begin
        line_active <= 1'b1;
        line_y <= ln_line_q;
        line_frame <= ln_frame_q;
      end else if (ln_done) begin
        line_active <= 1'b0;
      end
    end
  end

  // datapath clock, running only while a line is active
  wrp_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (line_active),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  wrp_lane_mesh u_mesh (
    .clk         (clk),
    .rst_n       (rst_n),
    .fetch_valid (fetch_valid),
    .fetch_address (fetch_address),
    .mesh_data   (mesh_data),
    .cfg_valid_q (cfg_valid_q),
    .cfg_write_q (cfg_write_q),
    .cfg_node_q  (cfg_node_q),
    .cfg_wdata_q (cfg_wdata_q),
    .cfg_done    (cfg_done),
    .cfg_rdata   (cfg_rdata)
  );

  wrp_lane_position u_position (
    .clk          (clk),
    .gated_clk    (gated_clk),
    .rst_n        (rst_n),
    .line_start   (line_start),
    .line_y       (line_y),
    .far_plane    (~lane_q[1]),
    .parity       (lane_q[0]),
    .fetch_valid  (fetch_valid),
    .fetch_address (fetch_address),
    .mesh_data    (mesh_data),
    .desc_valid   (desc_valid),
    .desc_pop     (desc_pop),
    .desc_word    (desc_word),
    .desc_lead    (desc_lead),
    .desc_phase_u (desc_phase_u),
    .desc_phase_v (desc_phase_v),
    .desc_edge    (desc_edge),
    .desc_row     (desc_row),
    .desc_slot    (desc_slot),
    .desc_last    (desc_last)
  );

  wrp_lane_request #(
    .PLACES      (PLACES),
    .PIXEL_SLOTS (PIXEL_SLOTS)
  ) u_request (
    .clk              (clk),
    .gated_clk        (gated_clk),
    .rst_n            (rst_n),
    .line_frame       (line_frame),
    .writer_frame     (ln_wr_frame_q),
    .writer_rows      (ln_wr_rows_q),
    .writer_last_rows (ln_wr_last_rows_q),
    .writer_open      (ln_wr_open_q),
    .desc_valid       (desc_valid),
    .desc_pop         (desc_pop),
    .desc_word        (desc_word),
    .desc_lead        (desc_lead),
    .desc_phase_u     (desc_phase_u),
    .desc_phase_v     (desc_phase_v),
    .desc_edge        (desc_edge),
    .desc_row         (desc_row),
    .desc_slot        (desc_slot),
    .desc_last        (desc_last),
    .credit_q         (gq_credit_q),
    .returned         (gr_last_q),
    .pixel_taken      (pixel_taken),
    .issue            (issue),
    .issue_lead       (issue_lead),
    .issue_phase_u    (issue_phase_u),
    .issue_phase_v    (issue_phase_v),
    .issue_edge       (issue_edge),
    .issue_first_row  (issue_first_row),
    .issue_pixel_end  (issue_pixel_end),
    .issue_line_end   (issue_line_end),
    .gq_valid         (gq_valid),
    .gq_row_valid     (gq_row_valid),
    .gq_bank          (gq_bank),
    .gq_addr          (gq_addr),
    .ln_overrun       (ln_overrun),
    .ln_hold          (ln_hold)
  );

  wrp_lane_horizontal #(
    .PLACES (PLACES)
  ) u_horizontal (
    .clk               (clk),
    .gated_clk         (gated_clk),
    .rst_n             (rst_n),
    .issue             (issue),
    .issue_lead        (issue_lead),
    .issue_phase_u     (issue_phase_u),
    .issue_phase_v     (issue_phase_v),
    .issue_edge        (issue_edge),
    .issue_first_row   (issue_first_row),
    .issue_pixel_end   (issue_pixel_end),
    .issue_line_end    (issue_line_end),
    .gr_valid_q        (gr_valid_q),
    .gr_last_q         (gr_last_q),
    .gr_data_q         (gr_data_q),
    .aligned_valid     (aligned_valid),
    .aligned_phase_v   (aligned_phase_v),
    .aligned_edge      (aligned_edge),
    .aligned_first_row (aligned_first_row),
    .aligned_pixel_end (aligned_pixel_end),
    .aligned_line_end  (aligned_line_end),
    .filtered          (filtered)
  );

  wrp_lane_vertical #(
    .PIXEL_SLOTS (PIXEL_SLOTS)
  ) u_vertical (
    .clk               (clk),
    .gated_clk         (gated_clk),
    .rst_n             (rst_n),
    .aligned_valid     (aligned_valid),
    .aligned_phase_v   (aligned_phase_v),
    .aligned_edge      (aligned_edge),
    .aligned_first_row (aligned_first_row),
    .aligned_pixel_end (aligned_pixel_end),
    .aligned_line_end  (aligned_line_end),
    .filtered          (filtered),
    .px_ready_q        (px_ready_q),
    .px_valid          (px_valid),
    .px_data           (px_data),
    .pixel_taken       (pixel_taken),
    .ln_done           (ln_done)
  );

endmodule
