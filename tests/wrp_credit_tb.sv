`timescale 1ns/1ps
// Gather credits at the four lanes' pins after every core reset
module wrp_credit_tb;

  localparam int LANES = 4;
  localparam int QUEUE_DEPTH = wrp_pkg::QUEUE_DEPTH;

  // the top-level testbench runs the test and gives the verdict
  wrp_tb bench ();

  // lane pins
  logic [LANES-1:0] lane_rst_n;
  logic [LANES-1:0] credit;
  logic [LANES-1:0] request;
  logic [LANES-1:0] line_done;

  assign lane_rst_n = {bench.dut.u_lane3.rst_n, bench.dut.u_lane2.rst_n,
                       bench.dut.u_lane1.rst_n, bench.dut.u_lane0.rst_n};
  assign credit = {bench.dut.u_lane3.gq_credit, bench.dut.u_lane2.gq_credit,
                   bench.dut.u_lane1.gq_credit, bench.dut.u_lane0.gq_credit};
  assign request = {bench.dut.u_lane3.gq_valid, bench.dut.u_lane2.gq_valid,
                    bench.dut.u_lane1.gq_valid, bench.dut.u_lane0.gq_valid};
  assign line_done = {bench.dut.u_lane3.ln_done, bench.dut.u_lane2.ln_done,
                      bench.dut.u_lane1.ln_done, bench.dut.u_lane0.ln_done};

  bit watching[LANES];
  bit requested[LANES];
  int credits_sent[LANES];
  int cycles_out[LANES];
  int credits_held[LANES];
  int resets_seen = 0;
  int first_requests = 0;

  // The lane's rst_n is the core reset after the top's synchronizer, and cycle 0
  // is the one that its releasing edge starts. A credit counts as held from its
  // gq_credit cycle until a gq_valid spends it, which includes a credit still in
  // the lane's input register.
  task automatic check_lane(int lane);
    int slot;
    bit credit_now;
    bit request_now;
    slot = cycles_out[lane];
    cycles_out[lane]++;
    credit_now = credit[lane] === 1'b1;
    request_now = request[lane] === 1'b1;

    // Q credits in cycles 1 to Q, before any request
    if (!requested[lane] && credit[lane] !== 1'(slot >= 1 && slot <= QUEUE_DEPTH))
      bench.fail($sformatf("lane %0d: gq_credit %b in cycle %0d after the core reset, where the top sends its %0d credits in cycles 1 to %0d",
                           lane, credit[lane], slot, QUEUE_DEPTH, QUEUE_DEPTH));
    if (request_now && !requested[lane]) begin
      if (credits_sent[lane] != QUEUE_DEPTH)
        bench.fail($sformatf("lane %0d: first request after the core reset came with %0d credits sent, not %0d",
                             lane, credits_sent[lane], QUEUE_DEPTH));
      requested[lane] = 1'b1;
      if (lane == 0) first_requests++;
    end

    // held credits
    if (credit_now) credits_sent[lane]++;
    credits_held[lane] = credits_held[lane] + int'(credit_now) - int'(request_now);
    if (credits_held[lane] > QUEUE_DEPTH)
      bench.fail($sformatf("lane %0d holds %0d credits, more than Q = %0d", lane, credits_held[lane], QUEUE_DEPTH));
    if (credits_held[lane] < 0)
      bench.fail($sformatf("lane %0d sent a request without a credit", lane));

    // every request of a line has left its queue before the line's last pixel
    if (line_done[lane] === 1'b1 && credits_held[lane] != QUEUE_DEPTH)
      bench.fail($sformatf("lane %0d ended a line holding %0d of its %0d credits", lane, credits_held[lane], QUEUE_DEPTH));
  endtask

  // An MCU reset does not reach the lanes, so the count runs on through it.
  always @(posedge bench.clk) begin
    if (lane_rst_n[0] === 1'b0 && (!watching[0] || cycles_out[0] > 0)) resets_seen++;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_rst_n[lane] === 1'b0) begin
        if (watching[lane] && credit[lane] !== 1'b0)
          bench.fail($sformatf("lane %0d: gq_credit %b while its rst_n is asserted", lane, credit[lane]));
        watching[lane] = 1'b1;
        requested[lane] = 1'b0;
        credits_sent[lane] = 0;
        cycles_out[lane] = 0;
        credits_held[lane] = 0;
      end else if (watching[lane]) begin
        check_lane(lane);
      end
    end
  end

  final
    $display("credits checked after %0d core resets, %0d of them followed by requests", resets_seen, first_requests);

endmodule
