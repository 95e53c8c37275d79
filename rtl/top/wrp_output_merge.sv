// Output merge. Each output line takes columns 0 to 1199 from the far FIFOs,
// lane 0 and lane 1 in turn, then columns 1200 to 1599 from the near line
// buffer once that line is complete. The output register has a skid stage so
// that vout_ready only steers the last flops.
module wrp_output_merge (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             flush,

  // lane pixel ports
  input  logic [3:0]       px_valid,
  input  logic [3:0][23:0] px_data,
  output logic [3:0]       px_ready,

  // near buffer allocation
  input  logic             alloc,
  input  logic             alloc_buffer,
  output logic [1:0]       buffer_free,
  output logic             idle,

  // video out
  output logic             vout_valid,
  input  logic             vout_ready,
  output logic             vout_sof,
  output logic             vout_eol,
  output logic [23:0]      vout_data,
  output logic             line_sent
);

  localparam int FAR_COLUMNS = 1200;
  localparam int COLUMNS = 1600;
  localparam int LINES = 600;

  logic [1:0]       far_valid;
  logic [1:0][23:0] far_data;
  logic [1:0]       far_pop;
  logic [1:0]       far_idle;
  logic             write_idle;
  logic             near_valid;
  logic [23:0]      near_data;
  logic             near_pop;

  logic [10:0]      column;
  logic [9:0]       line;
  logic             in_far;
  logic             at_last;
  logic             at_frame_start;

  logic             up_valid;
  logic [23:0]      up_data;
  logic             up_ready;
  logic             advance;

  logic             skid_valid;
  logic [23:0]      skid_data;
  logic             skid_sof;
  logic             skid_eol;
  logic             out_load;

  // far lanes
  for (genvar p = 0; p < 2; p++) begin : g_far
    wrp_pixel_fifo #(
      .DEPTH (8)
    ) u_fifo (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .px_valid  (px_valid[p]),
      .px_data   (px_data[p]),
      .px_ready  (px_ready[p]),
      .out_valid (far_valid[p]),
      .out_data  (far_data[p]),
      .out_pop   (far_pop[p]),
      .idle      (far_idle[p])
    );
  end

  // near lanes
  wrp_line_buffer u_line_buffer (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .flush        (flush),
    .px_valid     (px_valid[3:2]),
    .px_data      (px_data[3:2]),
    .px_ready     (px_ready[3:2]),
    .alloc        (alloc),
    .alloc_buffer (alloc_buffer),
    .buffer_free  (buffer_free),
    .write_idle   (write_idle),
    .out_valid    (near_valid),
    .out_data     (near_data),
    .out_pop      (near_pop)
  );

  assign idle = &far_idle & write_idle;

  // source select
  assign up_valid = in_far ? far_valid[column[0]] : near_valid;
  assign up_data = in_far ? far_data[column[0]] : near_data;
  assign up_ready = ~skid_valid;
  assign advance = up_valid & up_ready;
  assign far_pop[0] = advance & in_far & ~column[0];
  assign far_pop[1] = advance & in_far & column[0];
  assign near_pop = advance & ~in_far;

  // column and line position
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column <= '0;
      line <= '0;
      in_far <= 1'b1;
      at_last <= 1'b0;
      at_frame_start <= 1'b1;
    end else if (flush) begin
      column <= '0;
      line <= '0;
      in_far <= 1'b1;
      at_last <= 1'b0;
      at_frame_start <= 1'b1;
    end else if (advance) begin
      at_last <= column == 11'(COLUMNS - 2);
      at_frame_start <= at_last & (line == 10'(LINES - 1));
      if (at_last) begin
        column <= '0;
        in_far <= 1'b1;
        if (line == 10'(LINES - 1)) begin
          line <= '0;
        end else begin
          line <= line + 1'b1;
        end
      end else begin
        column <= column + 1'b1;
        if (column == 11'(FAR_COLUMNS - 1)) begin
          in_far <= 1'b0;
        end
      end
    end
  end

  // output register with skid stage
  assign out_load = ~vout_valid | vout_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vout_valid <= 1'b0;
      skid_valid <= 1'b0;
      line_sent <= 1'b0;
    end else begin
      line_sent <= vout_valid & vout_ready & vout_eol;
      if (out_load) begin
        vout_valid <= skid_valid | advance;
        skid_valid <= 1'b0;
      end else if (advance) begin
        skid_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vout_sof <= 1'b0;
      vout_eol <= 1'b0;
    end else if (out_load) begin
      vout_sof <= skid_valid ? skid_sof : advance & at_frame_start;
      vout_eol <= skid_valid ? skid_eol : advance & at_last;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      vout_data <= skid_valid ? skid_data : up_data;
    end
    if (~out_load & advance) begin
      skid_data <= up_data;
    end
  end

  always_ff @(posedge clk) begin
    if (~out_load & advance) begin
      skid_sof <= at_frame_start;
      skid_eol <= at_last;
    end
  end

endmodule
