// Scan shift through the warp lane's two chains, on its routed netlist
module scan_shift_lane_tb;

  logic       shift_clk = 1'b0;
  logic       report = 1'b0;
  logic [1:0] scan_in;
  logic [1:0] scan_out;
  int         cycles;

  always #25 shift_clk = ~shift_clk;

  wrp_lane dut (
    .clk             (shift_clk),
    .rst_n           (1'b1),
    .lane_id         (2'd0),
    .scan_en         (1'b1),
    .scan_mode       (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .cfg_valid       (1'b0),
    .cfg_write       (1'b0),
    .cfg_node        (10'd0),
    .cfg_wdata       (32'd0),
    .cfg_done        (),
    .cfg_rdata       (),
    .cfg_enable      (1'b0),
    .ln_start        (1'b0),
    .ln_line         (10'd0),
    .ln_frame        (1'b0),
    .ln_done         (),
    .ln_overrun      (),
    .ln_wr_frame     (1'b0),
    .ln_wr_rows      (10'd0),
    .ln_wr_last_rows (10'd0),
    .ln_wr_open      (4'd0),
    .gq_valid        (),
    .gq_row_valid    (),
    .gq_bank         (),
    .gq_addr         (),
    .gq_credit       (1'b0),
    .gr_valid        ('0),
    .gr_last         (1'b0),
    .gr_data         ('0),
    .px_valid        (),
    .px_data         (),
    .px_ready        (1'b0)
  );

  for (genvar chain = 0; chain < 2; chain++) begin : g_chain
    scan_chain_probe #(.CHAIN(chain)) u_probe (
      .shift_clk (shift_clk),
      .report    (report),
      .scan_in   (scan_in[chain]),
      .scan_out  (scan_out[chain])
    );
  end

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 3000;
    end
    $display("scan shift: wrp_lane, 2 chains, %0d cycles of 50 ns", cycles);
    repeat (cycles) @(posedge shift_clk);
    @(negedge shift_clk);
    report = 1'b1;
    #1;
    $display("scan shift: done");
    $finish;
  end

endmodule
