// Four-state run of the RTL: no control output of the top or of a lane may be unknown after reset
`timescale 1ns / 1ps

module four_state_tb;
  import wrp_pkg::*;

  localparam real CLK_PERIOD = 7.81;
  localparam real MCU_PERIOD = 20.83;
  localparam real RESET_NS = 170.0;
  localparam int SOURCE_LINES = 6;
  localparam int OUTPUT_PIXELS = 1600;

  logic        clk = 1'b0;
  logic        mcu_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        mcu_rst_n = 1'b0;
  logic        vin_valid = 1'b0;
  logic        vin_sof = 1'b0;
  logic        vin_eol = 1'b0;
  logic [15:0] vin_data = '0;
  logic        vout_valid;
  logic        vout_sof;
  logic        vout_eol;
  logic [23:0] vout_data;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [15:0] scan_out;

  bit checking = 1'b0;
  int checks = 0;
  int unknowns = 0;
  int pixels = 0;

  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #(MCU_PERIOD / 3);
    forever #(MCU_PERIOD / 2) mcu_clk = ~mcu_clk;
  end

  // Functional mode: scan shift and the reset bypass are off.
  wrp_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .mcu_clk    (mcu_clk),
    .mcu_rst_n  (mcu_rst_n),
    .vin_valid  (vin_valid),
    .vin_sof    (vin_sof),
    .vin_eol    (vin_eol),
    .vin_data   (vin_data),
    .vout_valid (vout_valid),
    .vout_ready (1'b1),
    .vout_sof   (vout_sof),
    .vout_eol   (vout_eol),
    .vout_data  (vout_data),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    (16'd0),
    .scan_out   (scan_out)
  );

  // Control outputs
  // Sampled at the falling edge of their own clock, where every register output has settled.
  task automatic expect_known(string name, logic [15:0] value);
    checks++;
    if ($isunknown(value)) begin
      unknowns++;
      if (unknowns <= 20) begin
        $error("%0.2f ns: %s is %0b after reset", $realtime, name, value);
      end
    end
  endtask

  task automatic expect_lane(int lane, logic gq_valid, logic cfg_done, logic ln_done, logic ln_overrun,
                             logic px_valid, logic [1:0] lane_scan_out);
    string name = $sformatf("u_lane%0d", lane);
    expect_known({name, ".gq_valid"}, gq_valid);
    expect_known({name, ".cfg_done"}, cfg_done);
    expect_known({name, ".ln_done"}, ln_done);
    expect_known({name, ".ln_overrun"}, ln_overrun);
    expect_known({name, ".px_valid"}, px_valid);
    expect_known({name, ".scan_out"}, lane_scan_out);
  endtask

  always @(negedge clk) begin
    if (checking) begin
      expect_known("vout_valid", vout_valid);
      expect_known("vout_sof", vout_sof);
      expect_known("vout_eol", vout_eol);
      expect_known("scan_out", scan_out);
      expect_lane(0, dut.u_lane0.gq_valid, dut.u_lane0.cfg_done, dut.u_lane0.ln_done, dut.u_lane0.ln_overrun,
                  dut.u_lane0.px_valid, dut.u_lane0.scan_out);
      expect_lane(1, dut.u_lane1.gq_valid, dut.u_lane1.cfg_done, dut.u_lane1.ln_done, dut.u_lane1.ln_overrun,
                  dut.u_lane1.px_valid, dut.u_lane1.scan_out);
      expect_lane(2, dut.u_lane2.gq_valid, dut.u_lane2.cfg_done, dut.u_lane2.ln_done, dut.u_lane2.ln_overrun,
                  dut.u_lane2.px_valid, dut.u_lane2.scan_out);
      expect_lane(3, dut.u_lane3.gq_valid, dut.u_lane3.cfg_done, dut.u_lane3.ln_done, dut.u_lane3.ln_overrun,
                  dut.u_lane3.px_valid, dut.u_lane3.scan_out);
      if (vout_valid === 1'b1) begin
        pixels++;
      end
    end
  end

  always @(negedge mcu_clk) begin
    if (checking) begin
      expect_known("reg_ack", reg_ack);
    end
  end

  // Register port, four-phase
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    @(posedge mcu_clk);
    #1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    for (int cycle = 0; reg_ack !== 1'b1; cycle++) begin
      if (cycle == 64) begin
        $fatal(1, "%0.2f ns: no reg_ack for address %h", $realtime, address);
      end
      @(posedge mcu_clk);
      #1;
    end
    read_data = reg_rdata;
    reg_req = 1'b0;
    for (int cycle = 0; reg_ack !== 1'b0; cycle++) begin
      if (cycle == 16) begin
        $fatal(1, "%0.2f ns: reg_ack stays high after address %h", $realtime, address);
      end
      @(posedge mcu_clk);
      #1;
    end
  endtask

  // Identity mesh: node (i, j) at u = 32 i, v = 32 j, with the near plane's first column at 1200.
  task automatic load_mesh(input logic [11:0] base, input int columns, input int shift);
    logic [31:0] unused;
    for (int j = 0; j < MESH_ROWS; j++) begin
      for (int i = 0; i < columns; i++) begin
        logic [15:0] u = 16'((32 * i + shift + 256) * 32);
        logic [15:0] v = 16'((32 * j + 256) * 32);
        access(1'b1, base + 12'(j * columns + i), {v, u}, unused);
      end
    end
  endtask

  initial begin
    logic [31:0] value;

    // both resets for the specification's minimum length
    #(RESET_NS);
    rst_n = 1'b1;
    mcu_rst_n = 1'b1;
    checking = 1'b1;

    access(1'b0, 12'h003, '0, value);
    if (value !== (32'h5752_5000 | ROWS)) begin
      $error("ID reads %h", value);
    end
    load_mesh(12'h400, FAR_MESH_COLUMNS, 0);
    load_mesh(12'h800, NEAR_MESH_COLUMNS, FAR_WIDTH);
    access(1'b1, 12'h000, 32'd1, value);

    // the first source lines of a frame, then idle input
    @(posedge clk);
    #1;
    for (int line = 0; line < SOURCE_LINES; line++) begin
      for (int column = 0; column < SOURCE_WIDTH; column++) begin
        vin_valid = 1'b1;
        vin_sof = line == 0 && column == 0;
        vin_eol = column == SOURCE_WIDTH - 1;
        vin_data = 16'(line * 131 + column * 7);
        @(posedge clk);
        #1;
      end
    end
    vin_valid = 1'b0;
    vin_sof = 1'b0;
    vin_eol = 1'b0;

    for (int cycle = 0; cycle < 20000 && pixels < OUTPUT_PIXELS; cycle++) begin
      @(posedge clk);
    end
    repeat (100) @(posedge clk);

    $display("four-state: %0d checks of control outputs, %0d unknown, %0d output pixels", checks, unknowns,
             pixels);
    if (pixels < OUTPUT_PIXELS) begin
      $error("only %0d output pixels, so the lanes ran less than one line", pixels);
    end
    if (unknowns == 0 && pixels >= OUTPUT_PIXELS) begin
      $display("FOUR-STATE PASS");
    end else begin
      $display("FOUR-STATE FAIL");
    end
    $finish;
  end

endmodule
