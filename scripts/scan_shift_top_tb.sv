// Scan shift through the sixteen chains of the top, lanes included, on the routed netlists
module scan_shift_top_tb;

  logic        shift_clk = 1'b0;
  logic        report = 1'b0;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  int          cycles;

  always #25 shift_clk = ~shift_clk;

  // The tester drives the one shift clock into both clock ports.
  wrp_top dut (
    .clk        (shift_clk),
    .rst_n      (1'b1),
    .mcu_clk    (shift_clk),
    .mcu_rst_n  (1'b1),
    .vin_valid  (1'b0),
    .vin_sof    (1'b0),
    .vin_eol    (1'b0),
    .vin_data   (16'd0),
    .vout_valid (),
    .vout_ready (1'b0),
    .vout_sof   (),
    .vout_eol   (),
    .vout_data  (),
    .reg_req    (1'b0),
    .reg_write  (1'b0),
    .reg_addr   (12'd0),
    .reg_wdata  (32'd0),
    .reg_ack    (),
    .reg_rdata  (),
    .scan_en    (1'b1),
    .scan_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  for (genvar chain = 0; chain < 16; chain++) begin : g_chain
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
    $display("scan shift: wrp_top, 16 chains, %0d cycles of 50 ns", cycles);
    repeat (cycles) @(posedge shift_clk);
    @(negedge shift_clk);
    report = 1'b1;
    #1;
    $display("scan shift: done");
    $finish;
  end

endmodule
