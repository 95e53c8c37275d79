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

  // Lanes held for the writer's rows, one line per stretch. The cycle model keeps the
  // source ahead, so a comparison must leave out the lines that these cover.
  logic [LANES-1:0] writer_hold;
  longint           hold_first [LANES];

  assign writer_hold = {bench.dut.u_lane3.ln_hold, bench.dut.u_lane2.ln_hold,
                        bench.dut.u_lane1.ln_hold, bench.dut.u_lane0.ln_hold};

  always @(posedge bench.clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (!field_rst_n) begin
        hold_first[lane] = -1;
      end else if (writer_hold[lane] && hold_first[lane] < 0) begin
        hold_first[lane] = trace_cycle;
      end else if (!writer_hold[lane] && hold_first[lane] >= 0) begin
        if (trace_file != 0)
          $fdisplay(trace_file, "hold %0d %0d %0d", hold_first[lane], trace_cycle - 1, lane);
        hold_first[lane] = -1;
      end
    end
  end

  // Every bank's grant, recomputed from the heads by the rule: an aged head word
  // wins over every word that is not aged, the oldest aged head first with ties in
  // lane order, otherwise the lowest lane and then its lowest word, and every head
  // word naming the winner's address shares the read. With no aged flag this is
  // the frozen far-first order.
  longint decisions;
  longint order_decisions;
  longint mismatches;

  initial begin
    decisions = 0;
    order_decisions = 0;
    mismatches = 0;
  end

  logic [LANES-1:0][WORDS-1:0] head_pending;
  logic [LANES-1:0][STAMP_BITS-1:0] head_age;

  assign head_pending = bench.dut.u_bank_field.head_pending;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++)
      head_age[lane] = now - head_stamp[lane];
  end

  always @(posedge bench.clk) begin
    logic [LANES-1:0][WORDS-1:0] expected;
    int winner_lane;
    int winner_word;
    int lane_order_lane;
    int lane_order_word;
    bit aged_seen;
    if (field_rst_n) begin
      expected = '0;
      for (int b = 0; b < 16; b++) begin
        winner_lane = -1;
        winner_word = -1;
        lane_order_lane = -1;
        lane_order_word = -1;
        aged_seen = 1'b0;
        for (int lane = 0; lane < LANES; lane++) begin
          for (int k = 0; k < WORDS; k++) begin
            if (head_pending[lane][k] && head_bank[lane][4*k +: 4] == 4'(b)) begin
              if (head_aged[lane] && !aged_seen) begin
                aged_seen = 1'b1;
                winner_lane = lane;
                winner_word = k;
                lane_order_lane = lane;
                lane_order_word = k;
              end else if (head_aged[lane] && lane != winner_lane && head_age[lane] > head_age[winner_lane]) begin
                winner_lane = lane;
                winner_word = k;
              end else if (!aged_seen && winner_lane < 0) begin
                winner_lane = lane;
                winner_word = k;
              end
            end
          end
        end
        if (winner_lane >= 0) begin
          decisions++;
          if (aged_seen && head_addr[winner_lane][9*winner_word +: 9] != head_addr[lane_order_lane][9*lane_order_word +: 9])
            order_decisions++;
          for (int lane = 0; lane < LANES; lane++)
            for (int k = 0; k < WORDS; k++)
              if (head_pending[lane][k] && head_bank[lane][4*k +: 4] == 4'(b)
                  && head_addr[lane][9*k +: 9] == head_addr[winner_lane][9*winner_word +: 9])
                expected[lane][k] = 1'b1;
        end
      end
      if (expected != granted) begin
        mismatches++;
        if (mismatches <= 10)
          $error("TRACE FAIL cycle %0d: granted %b, the rule gives %b (aged %b, ages %0d %0d %0d %0d)", trace_cycle,
                 granted, expected, head_aged, head_age[0], head_age[1], head_age[2], head_age[3]);
      end
    end
  end

  final begin
    if (trace_file != 0) $fclose(trace_file);
    if (decisions == 0)
      $display("TRACE FAIL no grant decision was seen");
    else if (mismatches != 0)
      $display("TRACE FAIL %0d of %0d cycles granted otherwise than the rule", mismatches, trace_cycle);
    else
      $display("TRACE PASS %0d grant decisions by the rule, %0d of them where oldest first and lane order differ",
               decisions, order_decisions);
    $display("FIGURE order_decisions %0d", order_decisions);
  end

endmodule
