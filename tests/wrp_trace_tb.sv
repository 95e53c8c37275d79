`timescale 1ns/1ps
// Grant trace of the bank field, for a decision-by-decision comparison with the gather cycle model
module wrp_trace_tb;

  localparam int LANES = 4;
  localparam int WORDS = wrp_pkg::WORDS;
  localparam int STAMP_BITS = wrp_pkg::STAMP_BITS;

  // the top-level testbench drives the run and checks every pixel
  wrp_tb bench ();

  // bank field signals, sampled at each edge before it acts
  logic                            field_rst_n;
  logic [LANES-1:0][WORDS-1:0]     granted;
  logic [LANES-1:0][WORDS*4-1:0]   head_bank;
  logic [LANES-1:0][WORDS*9-1:0]   head_addr;
  logic [LANES-1:0]                head_aged;
  logic [LANES-1:0]                head_leave;
  logic [STAMP_BITS-1:0]           now;
  logic [STAMP_BITS-1:0]           head_stamp [LANES];

  assign field_rst_n = bench.dut.u_bank_field.rst_n;
  assign granted = bench.dut.u_bank_field.granted;
  assign head_bank = bench.dut.u_bank_field.head_bank;
  assign head_addr = bench.dut.u_bank_field.head_addr;
  assign head_leave = bench.dut.u_bank_field.head_leave;
  assign now = bench.dut.u_bank_field.now;
  assign head_stamp[0] = bench.dut.u_bank_field.g_port[0].u_port.head_stamp;
  assign head_stamp[1] = bench.dut.u_bank_field.g_port[1].u_port.head_stamp;
  assign head_stamp[2] = bench.dut.u_bank_field.g_port[2].u_port.head_stamp;
  assign head_stamp[3] = bench.dut.u_bank_field.g_port[3].u_port.head_stamp;

  // the frozen grant order has no aged flag
  assign head_aged = '0;

  // Cycle c is the c-th core cycle after the reset, the count that the ports stamp
  // requests with. A request that enters its queue at the edge starting cycle c and
  // wins at once is granted in cycle c and leaves with wait 1.
  longint trace_cycle;

  always @(posedge bench.clk or negedge field_rst_n)
    if (!field_rst_n) trace_cycle <= 0;
    else trace_cycle <= trace_cycle + 1;

  string trace_path;
  int trace_file;

  initial begin
    trace_file = 0;
    if ($value$plusargs("grant_trace=%s", trace_path)) begin
      trace_file = $fopen(trace_path, "w");
      if (trace_file == 0) $fatal(1, "grant trace: cannot write %s", trace_path);
    end
  end

  // a leaving head's wait, as the port reports it to the counters
  always @(posedge bench.clk) begin
    if (trace_file != 0 && field_rst_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int k = 0; k < WORDS; k++) begin
          if (granted[lane][k])
            $fdisplay(trace_file, "%0d %0d %0d %0d %0d %0d", trace_cycle, head_bank[lane][4*k +: 4], lane, k,
                      head_addr[lane][9*k +: 9], head_aged[lane]);
        end
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (head_leave[lane])
          $fdisplay(trace_file, "leave %0d %0d %0d", trace_cycle, lane, STAMP_BITS'(now - head_stamp[lane]));
      end
    end
  end

  final begin
    if (trace_file != 0) $fclose(trace_file);
  end

endmodule
