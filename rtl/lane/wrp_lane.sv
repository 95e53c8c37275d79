// Warp lane: PORT LIST FIXED BY THE INTEGRATION CONTRACT, body to be written
module wrp_lane
  import wrp_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [1:0]            lane_id,

  // scan
  input  logic                  scan_en,
  input  logic                  scan_mode,
  input  logic [1:0]            scan_in,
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
  input  logic                  ln_wr_frame,
  input  logic [9:0]            ln_wr_rows,
  input  logic [9:0]            ln_wr_last_rows,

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

endmodule
