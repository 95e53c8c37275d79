// Arboga-WRP top: PORT LIST FIXED BY THE INTEGRATION CONTRACT, body to be written
module wrp_top
  import wrp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mcu_clk,
  input  logic        mcu_rst_n,

  // video in
  input  logic        vin_valid,
  input  logic        vin_sof,
  input  logic        vin_eol,
  input  logic [15:0] vin_data,

  // video out
  output logic        vout_valid,
  input  logic        vout_ready,
  output logic        vout_sof,
  output logic        vout_eol,
  output logic [23:0] vout_data,

  // register port
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // test
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

endmodule
