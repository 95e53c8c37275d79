`timescale 1ns/1ps
// Gather path probe: lane rates and gather waits seen at the four lanes' pins
module wrp_probe_tb;

  localparam int LANES = 4;

  // the top-level testbench drives the workload and checks every pixel
  wrp_tb bench ();

  // Lane pins, the only points probed. A request is pulsed on gq_valid in cycle c
  // and enters its gather port queue at edge c+1; a word granted at edge G returns
  // on gr_* in cycle G+2, so gr_last in cycle d marks the last grant at edge d-2.
  logic [LANES-1:0] gq_valid;
  logic [LANES-1:0] gr_last;
  logic [LANES-1:0] px_valid;
  logic [LANES-1:0] px_ready;
  logic [LANES-1:0] ln_start;
  logic [LANES-1:0] ln_done;
  logic [LANES-1:0] ln_hold;
  logic [9:0] ln_line[LANES];

  assign gq_valid = {bench.dut.u_lane3.gq_valid, bench.dut.u_lane2.gq_valid,
                     bench.dut.u_lane1.gq_valid, bench.dut.u_lane0.gq_valid};
  assign gr_last = {bench.dut.u_lane3.gr_last, bench.dut.u_lane2.gr_last,
                    bench.dut.u_lane1.gr_last, bench.dut.u_lane0.gr_last};
  assign px_valid = {bench.dut.u_lane3.px_valid, bench.dut.u_lane2.px_valid,
                     bench.dut.u_lane1.px_valid, bench.dut.u_lane0.px_valid};
  assign px_ready = {bench.dut.u_lane3.px_ready, bench.dut.u_lane2.px_ready,
                     bench.dut.u_lane1.px_ready, bench.dut.u_lane0.px_ready};
  assign ln_start = {bench.dut.u_lane3.ln_start, bench.dut.u_lane2.ln_start,
                     bench.dut.u_lane1.ln_start, bench.dut.u_lane0.ln_start};
  assign ln_done = {bench.dut.u_lane3.ln_done, bench.dut.u_lane2.ln_done,
                    bench.dut.u_lane1.ln_done, bench.dut.u_lane0.ln_done};
  assign ln_hold = {bench.dut.u_lane3.ln_hold, bench.dut.u_lane2.ln_hold,
                    bench.dut.u_lane1.ln_hold, bench.dut.u_lane0.ln_hold};
  assign ln_line[0] = bench.dut.u_lane0.ln_line;
  assign ln_line[1] = bench.dut.u_lane1.ln_line;
  assign ln_line[2] = bench.dut.u_lane2.ln_line;
  assign ln_line[3] = bench.dut.u_lane3.ln_line;

  // A lane's filter only runs while its line is active, which keeps its clock gate
  // open; the surviving mutant of sum_line_end's load condition relies on that.
  logic [LANES-1:0] filter_running;
  logic [LANES-1:0] line_active;
  int filter_outside_line;

  assign filter_running = {bench.dut.u_lane3.u_vertical.product_valid, bench.dut.u_lane2.u_vertical.product_valid,
                           bench.dut.u_lane1.u_vertical.product_valid, bench.dut.u_lane0.u_vertical.product_valid};
  assign line_active = {bench.dut.u_lane3.line_active, bench.dut.u_lane2.line_active,
                        bench.dut.u_lane1.line_active, bench.dut.u_lane0.line_active};

  always @(posedge bench.clk)
    if (bench.rst_n && (filter_running & ~line_active) != '0) filter_outside_line++;

  // measured lines, as in the workload run
  int first_line;
  bit line_trace;
  bit pixel_seen[LANES];
  int last_line;
  int wait_limit;
  int rate_limit;

  // per-lane state
  int current_line[LANES];
  bit on_line[LANES];
  bit working[LANES];
  logic [LANES-1:0] ready_seen;
  longint pixels[LANES];
  longint cycles[LANES];
  longint entry_edge[LANES][$];

  // the same lines under the performance counters' rule: every cycle from the
  // one after ln_start to ln_done, less those held by ln_hold or held for
  // px_ready with no request sent
  bit counted_line[LANES];
  longint rule_pixels[LANES];
  longint rule_cycles[LANES];
  int longest_wait;
  int longest_wait_lane;
  longint edge_count;
  longint requests;

  initial begin
    if (!$value$plusargs("probe_first=%d", first_line)) first_line = 6;
    if (!$value$plusargs("probe_count=%d", last_line)) last_line = 4;
    last_line = first_line + last_line - 1;
    if (!$value$plusargs("max_gather_wait=%d", wait_limit)) wait_limit = 0;
    rate_limit = 85;
    line_trace = $test$plusargs("line_trace");
    edge_count = 0;
    longest_wait = 0;
    longest_wait_lane = -1;
    requests = 0;
    filter_outside_line = 0;
    ready_seen = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      current_line[lane] = -1;
      on_line[lane] = 1'b0;
      working[lane] = 1'b0;
      pixels[lane] = 0;
      cycles[lane] = 0;
      counted_line[lane] = 1'b0;
      rule_pixels[lane] = 0;
      rule_cycles[lane] = 0;
    end
  end

  always @(posedge bench.clk) begin
    edge_count++;
    if (!bench.rst_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        on_line[lane] = 1'b0;
        working[lane] = 1'b0;
        entry_edge[lane].delete();
      end
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        // A lane has work from its line's first request (its rows are released)
        // to its last pixel. It lacks room when it holds a pixel that the top does
        // not take and sends no request either; while it still sends requests it
        // is filling its own pipeline, so that cycle counts.
        if (on_line[lane] && working[lane] && current_line[lane] >= first_line
            && current_line[lane] <= last_line
            && !(px_valid[lane] && !ready_seen[lane] && !gq_valid[lane])) begin
          cycles[lane]++;
          if (px_valid[lane] && ready_seen[lane]) pixels[lane]++;
        end

        if (counted_line[lane]) begin
          if (!(px_valid[lane] && !ready_seen[lane] && !gq_valid[lane]) && !ln_hold[lane]) rule_cycles[lane]++;
          if (px_valid[lane] && ready_seen[lane]) rule_pixels[lane]++;
        end

        if (gq_valid[lane]) begin
          if (line_trace && !working[lane] && on_line[lane])
            $display("LINE lane %0d line %0d first_request %0d", lane, current_line[lane], edge_count);
          entry_edge[lane].push_back(edge_count + 1);
          working[lane] = on_line[lane];
          requests++;
        end
        if (gr_last[lane]) begin
          if (entry_edge[lane].size() == 0)
            $display("PROBE FAIL lane %0d: a request returned that was never sent", lane);
          else begin
            int waited;
            waited = int'(edge_count - 2 - entry_edge[lane].pop_front());
            if (waited > longest_wait) begin
              longest_wait = waited;
              longest_wait_lane = lane;
            end
          end
        end

        if (line_trace && px_valid[lane] && ready_seen[lane] && !pixel_seen[lane]) begin
          $display("LINE lane %0d line %0d first_pixel %0d", lane, current_line[lane], edge_count);
          pixel_seen[lane] = 1'b1;
        end
        if (line_trace && ln_done[lane])
          $display("LINE lane %0d line %0d done %0d", lane, current_line[lane], edge_count);
        if (line_trace && ln_start[lane])
          $display("LINE lane %0d line %0d start %0d", lane, ln_line[lane], edge_count);
        if (ln_done[lane]) begin
          on_line[lane] = 1'b0;
          working[lane] = 1'b0;
          counted_line[lane] = 1'b0;
        end
        if (ln_start[lane]) begin
          pixel_seen[lane] = 1'b0;
          on_line[lane] = 1'b1;
          working[lane] = 1'b0;
          current_line[lane] = ln_line[lane];
          counted_line[lane] = ln_line[lane] >= first_line && ln_line[lane] <= last_line;
        end
      end
    end
    ready_seen = px_ready;
    if (line_trace && bench.rst_n && bench.dut.vout_valid && bench.dut.vout_ready && bench.dut.vout_eol)
      $display("LINE eol %0d", edge_count);
  end

  final begin
    int rate;
    int worst;
    bit failed;
    worst = 1000000;
    failed = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      rate = (cycles[lane] > 0) ? int'(100 * 4 * pixels[lane] / cycles[lane]) : 0;
      $display("lane %0d: %0d pixels in %0d cycles with work and room over lines %0d to %0d, %0d%% of one pixel per 4 cycles",
               lane, pixels[lane], cycles[lane], first_line, last_line, rate);
      if (rate < worst) worst = rate;
      if (pixels[lane] == 0) begin
        $display("PROBE FAIL lane %0d made no pixel in the measured lines", lane);
        failed = 1'b1;
      end
    end
    if (filter_outside_line > 0) begin
      $display("PROBE FAIL a lane's filter ran outside its line in %0d cycles", filter_outside_line);
      failed = 1'b1;
    end
    $display("FIGURE probe_worst_lane_rate_pct %0d", worst);
    $display("FIGURE probe_max_gather_wait %0d", longest_wait);

    // The bench reads the counters over the same lines. Their rule starts each
    // line at ln_start rather than at its first request, so the near lanes read
    // lower; at the pins that rule must give the counters' exact counts.
    if (bench.test_name != "workload" || first_line != 6 || last_line != 9) begin
      $display("counters not compared: they count output lines 6 to 9 of the workload");
    end else if (bench.perf_read_done) begin
      for (int lane = 0; lane < LANES; lane++) begin
        rate = (cycles[lane] > 0) ? int'(100 * 4 * pixels[lane] / cycles[lane]) : 0;
        $display("lane %0d: counters %0d pixels in %0d cycles, %0d%%; pins under the counters' rule %0d in %0d",
                 lane, bench.perf_pixels[lane], bench.perf_cycles[lane], bench.perf_rate[lane],
                 rule_pixels[lane], rule_cycles[lane]);
        if (rule_pixels[lane] != bench.perf_pixels[lane] || rule_cycles[lane] != bench.perf_cycles[lane]) begin
          $display("PROBE FAIL lane %0d: the counters differ from the lane's pins", lane);
          failed = 1'b1;
        end
        if (rate - bench.perf_rate[lane] > 2 || bench.perf_rate[lane] - rate > 2) begin
          $display("PROBE FAIL lane %0d: probe %0d%% and counters %0d%% differ by more than two points",
                   lane, rate, bench.perf_rate[lane]);
          failed = 1'b1;
        end
      end
    end else begin
      $display("PROBE FAIL the bench read no counters in the workload");
      failed = 1'b1;
    end
    $display("%0d gather requests, longest wait in lane %0d", requests, longest_wait_lane);
    if (worst < rate_limit) begin
      $display("PROBE FAIL lowest lane rate %0d%% is under %0d%%", worst, rate_limit);
      failed = 1'b1;
    end
    if (wait_limit > 0 && longest_wait > wait_limit) begin
      $display("PROBE FAIL longest gather wait %0d cycles is over %0d", longest_wait, wait_limit);
      failed = 1'b1;
    end
    if (failed)
      $display("PROBE FAIL");
    else
      $display("PROBE PASS");
  end

endmodule
