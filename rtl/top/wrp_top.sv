// Arboga-WRP top level: source buffer, gather, output merge and register port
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

  logic                      core_rst_n;
  logic                      mcu_reset_n;

  logic                      wr_valid;
  logic [3:0]                wr_bank;
  logic [8:0]                wr_addr;
  logic [31:0]               wr_data;
  logic                      wr_sof;
  logic                      wr_frame;
  logic [9:0]                wr_rows;
  logic [3:0]                wr_open;
  logic [9:0]                wr_last_rows;
  logic [3:0]                wr_last_open;
  logic                      long_line;
  logic                      short_line;
  logic                      long_frame;

  logic                      far_wr_frame;
  logic [9:0]                far_wr_rows;
  logic [9:0]                far_wr_last_rows;
  logic [3:0]                far_wr_open;
  logic                      near_wr_frame;
  logic [9:0]                near_wr_rows;
  logic [9:0]                near_wr_last_rows;
  logic [3:0]                near_wr_open;

  logic [3:0]                gq_valid;
  logic [3:0][ROWS-1:0]      gq_row_valid;
  logic [3:0][WORDS*4-1:0]   gq_bank;
  logic [3:0][WORDS*9-1:0]   gq_addr;
  logic [3:0]                gq_credit;
  logic [3:0][WORDS-1:0]     gr_valid;
  logic [3:0]                gr_last;
  logic [3:0][WORDS*32-1:0]  gr_data;
  logic [3:0]                wait_valid;
  logic [3:0][STAMP_BITS-1:0] wait_cycles;

  logic                      mcu_request;
  logic                      mcu_write;
  logic [11:0]               mcu_addr;
  logic [31:0]               mcu_wdata;
  logic                      core_ack;
  logic [31:0]               core_rdata;
  logic                      access_start;
  logic                      access_write;
  logic [11:0]               access_addr;
  logic [31:0]               access_wdata;
  logic                      access_done;
  logic                      enable;
  logic                      lane_enable;
  logic [3:0]                cfg_valid;
  logic [3:0]                cfg_done;
  // mesh reads come from lanes 0 and 2 only
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0][31:0]          cfg_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [3:0]                ln_done;
  logic [3:0]                ln_overrun;
  logic [3:0]                ln_hold;
  logic [3:0]                overrun_seen;
  logic                      far_start;
  logic [9:0]                far_line;
  logic                      far_frame;
  logic                      near_start;
  logic [9:0]                near_line;
  logic                      near_frame;
  logic                      frame_start;

  logic [3:0]                px_valid;
  logic [3:0][23:0]          px_data;
  logic [3:0]                px_ready;
  logic                      alloc;
  logic                      alloc_buffer;
  logic [1:0]                buffer_free;
  logic                      merge_idle;
  logic                      line_sent;
  logic                      flush;

  // resets
  wrp_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_n)
  );

  wrp_reset_sync u_mcu_reset (
    .clk       (mcu_clk),
    .rst_in_n  (mcu_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (mcu_reset_n)
  );

  // source writer and bank field
  wrp_source_writer u_source_writer (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .vin_valid    (vin_valid),
    .vin_sof      (vin_sof),
    .vin_eol      (vin_eol),
    .vin_data     (vin_data),
    .wr_valid     (wr_valid),
    .wr_bank      (wr_bank),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .wr_sof       (wr_sof),
    .wr_frame     (wr_frame),
    .wr_rows      (wr_rows),
    .wr_open      (wr_open),
    .wr_last_rows (wr_last_rows),
    .wr_last_open (wr_last_open),
    .long_line    (long_line),
    .short_line   (short_line),
    .long_frame   (long_frame)
  );

  wrp_bank_field u_bank_field (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .wr_valid     (wr_valid),
    .wr_bank      (wr_bank),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .gq_valid     (gq_valid),
    .gq_row_valid (gq_row_valid),
    .gq_bank      (gq_bank),
    .gq_addr      (gq_addr),
    .gq_credit    (gq_credit),
    .gr_valid     (gr_valid),
    .gr_last      (gr_last),
    .gr_data      (gr_data),
    .wait_valid   (wait_valid),
    .wait_cycles  (wait_cycles)
  );

  // writer state for each plane's lanes
  wrp_writer_status u_far_writer_status (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .wr_sof          (wr_sof),
    .wr_rows         (wr_rows),
    .wr_open         (wr_open),
    .wr_last_rows    (wr_last_rows),
    .wr_last_open    (wr_last_open),
    .frame_start     (frame_start),
    .line_start      (far_start),
    .line            (far_line),
    .line_frame      (far_frame),
    .ln_wr_frame     (far_wr_frame),
    .ln_wr_rows      (far_wr_rows),
    .ln_wr_last_rows (far_wr_last_rows),
    .ln_wr_open      (far_wr_open)
  );

  wrp_writer_status u_near_writer_status (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .wr_sof          (wr_sof),
    .wr_rows         (wr_rows),
    .wr_open         (wr_open),
    .wr_last_rows    (wr_last_rows),
    .wr_last_open    (wr_last_open),
    .frame_start     (frame_start),
    .line_start      (near_start),
    .line            (near_line),
    .line_frame      (near_frame),
    .ln_wr_frame     (near_wr_frame),
    .ln_wr_rows      (near_wr_rows),
    .ln_wr_last_rows (near_wr_last_rows),
    .ln_wr_open      (near_wr_open)
  );

  // register port
  wrp_reg_mcu u_reg_mcu (
    .mcu_clk    (mcu_clk),
    .mcu_rst_n  (mcu_reset_n),
    .scan_en    (scan_en),
    .core_rst_n (core_rst_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .request    (mcu_request),
    .held_write (mcu_write),
    .held_addr  (mcu_addr),
    .held_wdata (mcu_wdata),
    .core_ack   (core_ack),
    .core_rdata (core_rdata)
  );

  wrp_reg_core u_reg_core (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .mcu_rst_n  (mcu_reset_n),
    .request    (mcu_request),
    .held_write (mcu_write),
    .held_addr  (mcu_addr),
    .held_wdata (mcu_wdata),
    .ack        (core_ack),
    .start      (access_start),
    .write      (access_write),
    .addr       (access_addr),
    .wdata      (access_wdata),
    .done       (access_done)
  );

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      overrun_seen <= 4'b0000;
    end else begin
      overrun_seen <= ln_overrun;
    end
  end

  wrp_reg_block u_reg_block (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .start      (access_start),
    .write      (access_write),
    .addr       (access_addr),
    .wdata      (access_wdata[8:0]),
    .done       (access_done),
    .rdata      (core_rdata),
    .long_line  (long_line),
    .short_line (short_line),
    .long_frame (long_frame),
    .overrun    (|overrun_seen),
    .wr_frame   (wr_frame),
    .wr_rows    (wr_rows),
    .enable     (enable),
    .cfg_valid  (cfg_valid),
    .cfg_done   (cfg_done),
    .far_rdata  (cfg_rdata[0]),
    .near_rdata (cfg_rdata[2]),
    .lane_start    ({near_start, near_start, far_start, far_start}),
    .lane_done     (ln_done),
    .lane_px_valid (px_valid),
    .lane_px_ready (px_ready),
    .lane_hold     (ln_hold),
    .lane_request  (gq_valid),
    .wait_valid    (wait_valid),
    .wait_cycles   (wait_cycles)
  );

  // line sequencing and output
  wrp_line_sequencer u_line_sequencer (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .enable       (enable),
    .wr_sof       (wr_sof),
    .wr_frame     (wr_frame),
    .lane_enable  (lane_enable),
    .ln_done      (ln_done),
    .far_start    (far_start),
    .far_line     (far_line),
    .far_frame    (far_frame),
    .near_start   (near_start),
    .near_line    (near_line),
    .near_frame   (near_frame),
    .frame_start  (frame_start),
    .buffer_free  (buffer_free),
    .merge_idle   (merge_idle),
    .line_sent    (line_sent),
    .alloc        (alloc),
    .alloc_buffer (alloc_buffer),
    .flush        (flush)
  );

  wrp_output_merge u_output_merge (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .flush        (flush),
    .px_valid     (px_valid),
    .px_data      (px_data),
    .px_ready     (px_ready),
    .alloc        (alloc),
    .alloc_buffer (alloc_buffer),
    .buffer_free  (buffer_free),
    .idle         (merge_idle),
    .vout_valid   (vout_valid),
    .vout_ready   (vout_ready),
    .vout_sof     (vout_sof),
    .vout_eol     (vout_eol),
    .vout_data    (vout_data),
    .line_sent    (line_sent)
  );

  // lanes

  wrp_lane u_lane0 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .lane_id         (2'd0),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[1:0]),
    .scan_out        (scan_out[1:0]),
    .cfg_valid       (cfg_valid[0]),
    .cfg_write       (access_write),
    .cfg_node        (access_addr[9:0]),
    .cfg_wdata       (access_wdata),
    .cfg_done        (cfg_done[0]),
    .cfg_rdata       (cfg_rdata[0]),
    .cfg_enable      (lane_enable),
    .ln_start        (far_start),
    .ln_line         (far_line),
    .ln_frame        (far_frame),
    .ln_done         (ln_done[0]),
    .ln_hold         (ln_hold[0]),
    .ln_overrun      (ln_overrun[0]),
    .ln_wr_frame     (far_wr_frame),
    .ln_wr_rows      (far_wr_rows),
    .ln_wr_last_rows (far_wr_last_rows),
    .ln_wr_open      (far_wr_open),
    .gq_valid        (gq_valid[0]),
    .gq_row_valid    (gq_row_valid[0]),
    .gq_bank         (gq_bank[0]),
    .gq_addr         (gq_addr[0]),
    .gq_credit       (gq_credit[0]),
    .gr_valid        (gr_valid[0]),
    .gr_last         (gr_last[0]),
    .gr_data         (gr_data[0]),
    .px_valid        (px_valid[0]),
    .px_data         (px_data[0]),
    .px_ready        (px_ready[0])
  );

  wrp_lane u_lane1 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .lane_id         (2'd1),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[3:2]),
    .scan_out        (scan_out[3:2]),
    .cfg_valid       (cfg_valid[1]),
    .cfg_write       (access_write),
    .cfg_node        (access_addr[9:0]),
    .cfg_wdata       (access_wdata),
    .cfg_done        (cfg_done[1]),
    .cfg_rdata       (cfg_rdata[1]),
    .cfg_enable      (lane_enable),
    .ln_start        (far_start),
    .ln_line         (far_line),
    .ln_frame        (far_frame),
    .ln_done         (ln_done[1]),
    .ln_hold         (ln_hold[1]),
    .ln_overrun      (ln_overrun[1]),
    .ln_wr_frame     (far_wr_frame),
    .ln_wr_rows      (far_wr_rows),
    .ln_wr_last_rows (far_wr_last_rows),
    .ln_wr_open      (far_wr_open),
    .gq_valid        (gq_valid[1]),
    .gq_row_valid    (gq_row_valid[1]),
    .gq_bank         (gq_bank[1]),
    .gq_addr         (gq_addr[1]),
    .gq_credit       (gq_credit[1]),
    .gr_valid        (gr_valid[1]),
    .gr_last         (gr_last[1]),
    .gr_data         (gr_data[1]),
    .px_valid        (px_valid[1]),
    .px_data         (px_data[1]),
    .px_ready        (px_ready[1])
  );

  wrp_lane u_lane2 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .lane_id         (2'd2),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[5:4]),
    .scan_out        (scan_out[5:4]),
    .cfg_valid       (cfg_valid[2]),
    .cfg_write       (access_write),
    .cfg_node        (access_addr[9:0]),
    .cfg_wdata       (access_wdata),
    .cfg_done        (cfg_done[2]),
    .cfg_rdata       (cfg_rdata[2]),
    .cfg_enable      (lane_enable),
    .ln_start        (near_start),
    .ln_line         (near_line),
    .ln_frame        (near_frame),
    .ln_done         (ln_done[2]),
    .ln_hold         (ln_hold[2]),
    .ln_overrun      (ln_overrun[2]),
    .ln_wr_frame     (near_wr_frame),
    .ln_wr_rows      (near_wr_rows),
    .ln_wr_last_rows (near_wr_last_rows),
    .ln_wr_open      (near_wr_open),
    .gq_valid        (gq_valid[2]),
    .gq_row_valid    (gq_row_valid[2]),
    .gq_bank         (gq_bank[2]),
    .gq_addr         (gq_addr[2]),
    .gq_credit       (gq_credit[2]),
    .gr_valid        (gr_valid[2]),
    .gr_last         (gr_last[2]),
    .gr_data         (gr_data[2]),
    .px_valid        (px_valid[2]),
    .px_data         (px_data[2]),
    .px_ready        (px_ready[2])
  );

  wrp_lane u_lane3 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .lane_id         (2'd3),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[7:6]),
    .scan_out        (scan_out[7:6]),
    .cfg_valid       (cfg_valid[3]),
    .cfg_write       (access_write),
    .cfg_node        (access_addr[9:0]),
    .cfg_wdata       (access_wdata),
    .cfg_done        (cfg_done[3]),
    .cfg_rdata       (cfg_rdata[3]),
    .cfg_enable      (lane_enable),
    .ln_start        (near_start),
    .ln_line         (near_line),
    .ln_frame        (near_frame),
    .ln_done         (ln_done[3]),
    .ln_hold         (ln_hold[3]),
    .ln_overrun      (ln_overrun[3]),
    .ln_wr_frame     (near_wr_frame),
    .ln_wr_rows      (near_wr_rows),
    .ln_wr_last_rows (near_wr_last_rows),
    .ln_wr_open      (near_wr_open),
    .gq_valid        (gq_valid[3]),
    .gq_row_valid    (gq_row_valid[3]),
    .gq_bank         (gq_bank[3]),
    .gq_addr         (gq_addr[3]),
    .gq_credit       (gq_credit[3]),
    .gr_valid        (gr_valid[3]),
    .gr_last         (gr_last[3]),
    .gr_data         (gr_data[3]),
    .px_valid        (px_valid[3]),
    .px_data         (px_data[3]),
    .px_ready        (px_ready[3])
  );

  // The top's own chains are stitched in layout, so their outputs are tied here.
  assign scan_out[15:8] = 8'h00;

endmodule
