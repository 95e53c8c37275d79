--- a/rtl/top/wrp_bank_arbiter.sv
+++ b/rtl/top/wrp_bank_arbiter.sv
@@ -1,12 +1,14 @@
-// Grant order of one bank: the lowest lane wins, then its lowest word
+// Grant order of one bank: the first lane in the order that lane_ahead gives,
+// then its lowest word
 module wrp_bank_arbiter
   import wrp_pkg::*;
 (
   input  logic [4*WORDS-1:0] request,
+  input  logic [3:0][3:0]    lane_ahead,
   output logic [4*WORDS-1:0] grant
 );
 
-  // requests per lane and from the lanes before it
+  // requests per lane and from the lanes that go before it
   logic [3:0] lane_request;
   logic [3:0] earlier_lane;
 
@@ -15,7 +17,7 @@
       lane_request[l] = |request[WORDS*l +: WORDS];
     end
     for (int l = 0; l < 4; l++) begin
-      earlier_lane[l] = |(lane_request & ((4'(1) << l) - 4'(1)));
+      earlier_lane[l] = |(lane_request & lane_ahead[l]);
     end
   end
 
--- a/rtl/top/wrp_bank_field.sv
+++ b/rtl/top/wrp_bank_field.sv
@@ -1,7 +1,8 @@
 // Bank field: the four lanes' gather ports, the 16 source banks with their
-// arbiters, and the return crossbar. Each bank grants its lowest pending head
-// word (lowest lane, then lowest word) and every head word naming the same
-// bank and address shares that read. A request that meets no contention
+// arbiters, and the return crossbar. Each bank grants an aged head word if any
+// names the bank, the oldest aged head's first, and otherwise its lowest
+// pending head word (lowest lane, then lowest word). Every head word naming the
+// same bank and address shares that read. A request that meets no contention
 // returns five cycles after the lane registered it.
 module wrp_bank_field
   import wrp_pkg::*;
@@ -83,6 +84,125 @@
     );
   end
 
+  // Aged flag of each port's head. A request is aged in every arbitration cycle
+  // that starts AGED_EDGES or more edges after its entry edge, so an aged head
+  // that wins at once has waited AGED_EDGES + 1. The flag is registered one
+  // cycle ahead from the port's head and next-head stamps, so the ages count to
+  // the coming edge and both are taken from registers. Only the last select, on
+  // the head's advance, sits in the arbitration loop.
+  //
+  // Ages are taken over the low AGE_BITS bits of the stamps, which is exact
+  // because no head waits over LONGEST_WAIT cycles.
+  localparam int AGED_EDGES = 4;
+  localparam int LONGEST_WAIT = 4 * QUEUE_DEPTH + 4;
+  localparam int AGE_BITS = $clog2(LONGEST_WAIT + 1);
+
+  logic [3:0] head_aged;
+
+  for (genvar l = 0; l < 4; l++) begin : g_aged
+    logic [AGE_BITS-1:0] staying_age;
+    logic [AGE_BITS-1:0] queued_age;
+    (* keep *) logic     staying_aged;
+    (* keep *) logic     queued_aged;
+
+    assign staying_age = now[AGE_BITS-1:0] - head_stamp[l][AGE_BITS-1:0];
+    assign queued_age = now[AGE_BITS-1:0] - next_stamp[l][AGE_BITS-1:0];
+    assign staying_aged = head_valid[l] & (staying_age >= AGE_BITS'(AGED_EDGES));
+
+    // a head loaded straight from the lane is never aged in its first cycle
+    assign queued_aged = !buffer_empty[l] & (queued_age >= AGE_BITS'(AGED_EDGES));
+
+    always_ff @(posedge clk or negedge rst_n) begin
+      if (!rst_n) begin
+        head_aged[l] <= 1'b0;
+      end else if (head_load[l]) begin
+        head_aged[l] <= queued_aged;
+      end else begin
+        head_aged[l] <= staying_aged;
+      end
+    end
+
+    // the flag against the head's own age in this cycle
+    head_aged_by_stamp : assert property (@(posedge clk) disable iff (!rst_n) head_valid[l] |-> (head_aged[l] == (STAMP_BITS'(now - head_stamp[l]) > STAMP_BITS'(AGED_EDGES))));
+
+    lane_head_not_aged : assert property (@(posedge clk) disable iff (!rst_n) (head_load[l] & buffer_empty[l]) |=> !head_aged[l]);
+  end
+
+  // Order among the aged heads. For each lane pair i < j, aged_before holds when
+  // head i entered before head j or at the same edge. Like head_aged it is loaded
+  // at every edge for the heads of the next cycle: the pair's four cases of heads
+  // staying or loading from the queue are compared from registers, and only the
+  // select on the two ports' head_load is in the arbitration loop. A head loaded
+  // straight from the lane entered at this edge, after every other head.
+  //
+  // Stamps are compared by the sign of their difference in ORDER_BITS bits. That
+  // is exact for two aged heads, because no wait exceeds LONGEST_WAIT cycles, so
+  // their entries lie at most 4Q - 1 edges apart.
+  localparam int PAIRS = 6;
+  localparam int ORDER_BITS = $clog2(4 * QUEUE_DEPTH) + 1;
+
+  // pairs 0-1, 0-2, 0-3, 1-2, 1-3, 2-3
+  function automatic int pair_index(int first, int second);
+    return first * (7 - first) / 2 + second - first - 1;
+  endfunction
+
+  function automatic logic entered_first(logic [STAMP_BITS-1:0] first, logic [STAMP_BITS-1:0] second);
+    logic [ORDER_BITS-1:0] difference;
+    difference = second[ORDER_BITS-1:0] - first[ORDER_BITS-1:0];
+    return !difference[ORDER_BITS-1];
+  endfunction
+
+  // The four cases are kept as nets, so synthesis cannot move the compares
+  // behind the select on head_load, into the arbitration loop.
+  (* keep *) logic [PAIRS-1:0] stay_stay;
+  (* keep *) logic [PAIRS-1:0] stay_load;
+  (* keep *) logic [PAIRS-1:0] load_stay;
+  (* keep *) logic [PAIRS-1:0] load_load;
+  logic [PAIRS-1:0] aged_before;
+
+  for (genvar i = 0; i < 4; i++) begin : g_order_first
+    for (genvar j = i + 1; j < 4; j++) begin : g_order_second
+      localparam int P = pair_index(i, j);
+
+      assign stay_stay[P] = entered_first(head_stamp[i], head_stamp[j]);
+      assign stay_load[P] = buffer_empty[j] | entered_first(head_stamp[i], next_stamp[j]);
+      assign load_stay[P] = !buffer_empty[i] & entered_first(next_stamp[i], head_stamp[j]);
+      assign load_load[P] = buffer_empty[j] | (!buffer_empty[i] & entered_first(next_stamp[i], next_stamp[j]));
+
+      always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+          aged_before[P] <= 1'b1;
+        end else begin
+          case ({head_load[i], head_load[j]})
+            2'b00: aged_before[P] <= stay_stay[P];
+            2'b01: aged_before[P] <= stay_load[P];
+            2'b10: aged_before[P] <= load_stay[P];
+            default: aged_before[P] <= load_load[P];
+          endcase
+        end
+      end
+    end
+  end
+
+  // Lanes whose heads go before each lane's head, the same at every bank: an
+  // aged head before every head that is not aged, two aged heads by their entry,
+  // and otherwise the lower lane first. It comes from registers alone, so each
+  // bank's grant keeps the depth of the far-first order.
+  logic [PAIRS-1:0] aged_first;
+  logic [3:0][3:0]  lane_ahead;
+
+  assign aged_first = aged_before;
+
+  always_comb begin
+    lane_ahead = '0;
+    for (int i = 0; i < 4; i++) begin
+      for (int j = i + 1; j < 4; j++) begin
+        lane_ahead[j][i] = head_aged[i] ? (!head_aged[j] | aged_first[pair_index(i, j)]) : !head_aged[j];
+        lane_ahead[i][j] = !lane_ahead[j][i];
+      end
+    end
+  end
+
   // pending head words naming each bank
   logic [BANKS-1:0][CANDIDATES-1:0] bank_request;
 
@@ -111,6 +231,7 @@
       .write_addr  (wr_addr),
       .write_data  (wr_data),
       .request     (bank_request[b]),
+      .lane_ahead  (lane_ahead),
       .addr        (head_addr),
       .winner      (bank_winner[b]),
       .read_data   (read_data[b])
@@ -137,6 +258,29 @@
     .granted (granted)
   );
 
+  // checks of the order against the full stamps
+  logic [3:0][STAMP_BITS-1:0] head_age;
+
+  always_comb begin
+    for (int l = 0; l < 4; l++) begin
+      head_age[l] = now - head_stamp[l];
+    end
+  end
+
+  for (genvar i = 0; i < 4; i++) begin : g_order_check
+    head_wait_in_range : assert property (@(posedge clk) disable iff (!rst_n) head_valid[i] |-> (head_age[i] <= STAMP_BITS'(LONGEST_WAIT)));
+
+    for (genvar j = 0; j < 4; j++) begin : g_pair
+      if (i < j) begin : g_aged
+        aged_order_by_stamp : assert property (@(posedge clk) disable iff (!rst_n) (head_valid[i] & head_aged[i] & head_valid[j] & head_aged[j]) |-> (aged_before[pair_index(i, j)] == (head_age[i] >= head_age[j])));
+      end
+
+      if (i != j) begin : g_lane_head
+        lane_head_behind_aged : assert property (@(posedge clk) disable iff (!rst_n) (head_load[j] & buffer_empty[j]) |=> (!(head_valid[i] & head_aged[i]) | lane_ahead[j][i]));
+      end
+    end
+  end
+
   wrp_gather_crossbar u_crossbar (
     .clk        (clk),
     .rst_n      (rst_n),
--- a/rtl/top/wrp_bank_unit.sv
+++ b/rtl/top/wrp_bank_unit.sv
@@ -15,6 +15,7 @@
   input  logic [31:0]               write_data,
 
   input  logic [CANDIDATES-1:0]     request,
+  input  logic [3:0][3:0]           lane_ahead,
   input  logic [CANDIDATES*9-1:0]   addr,
   output logic [CANDIDATES-1:0]     winner,
 
@@ -22,8 +23,9 @@
 );
 
   wrp_bank_arbiter u_arbiter (
-    .request (request),
-    .grant   (winner)
+    .request    (request),
+    .lane_ahead (lane_ahead),
+    .grant      (winner)
   );
 
   // winner's address onto port B
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -22,10 +22,11 @@
    * - run
      - what it does
    * - workload
-     - both planes on the worst legal mesh, read from the reference case
-       ``worst``, with the source running ahead and ``vout_ready`` at 1;
-       reads the performance counters over output lines 6 to 9 and prints
-       the figures below (requirement 6)
+     - both planes on each worst legal mesh in turn, the reference cases
+       ``worst`` (far-first rule) and ``aged_worst`` (aged rule), with a core
+       reset between them, the source running ahead and ``vout_ready`` at 1;
+       reads the performance counters over output lines 6 to 9 of each and
+       prints the figures below over both (requirements 6 and 12)
    * - backpressure
      - random ``vout_ready`` with long low stretches, random input gaps (DR-1)
    * - edges
@@ -65,8 +66,9 @@
        with the source ahead (DR-16) and at the panel's line rate (DR-18)
    * - gather
      - the head-only arbiter's grant order and merging, the counters'
-       windows, and each reset alone in mid-count under contention (see
-       below)
+       windows, each reset alone in mid-count under contention, an aged
+       head against a head from an empty queue, and the order among aged
+       heads (see below)
    * - frames_full
      - not in the sign-off list: a whole 600-line frame reaching all four
        edges, ten rows past the 600th (LONG_FRAME), then a late ``vin_sof``;
@@ -122,6 +124,18 @@
      - regs
      - the values of the register map: all ones written to PERF_CTRL read
        0x0000000F, and 0x00000A5C reads 0x0000000C
+   * - an aged head of lane 3 and a head of lane 0 that came straight
+       from the lane on one bank at two addresses (layout C, DR-20)
+     - gather
+     - PERF_WAIT 2, 1, 2 or 3, and 5 for lanes 0 to 3, every pixel exact
+   * - two aged heads of one age on one bank, then an older aged head of
+       lane 3 against a younger one of lane 2 (layout D)
+     - gather
+     - PERF_WAIT 1, 2, 6 and 6 for lanes 0 to 3, every pixel exact
+   * - two aged heads of one age on one bank, one the head for a cycle
+       already and one just up from the queue (layout E)
+     - gather
+     - PERF_WAIT 1, 3, 5 and 6 for lanes 0 to 3, every pixel exact
    * - DR-16, an unblocked lane at full rate
      - regs
      - both far lanes at PERF_WAIT 1 and at least 98% with the source ahead
@@ -242,6 +256,206 @@
 under 4 a lane would stall inside the burst, so the run fails at once for such
 a Q.
 
+Layout C follows layout B after a core reset. Both planes step 3 source
+pixels a column and read rows ``y+1`` to ``y+4`` on line ``y``, the near plane
+32 pixels right of the far plane, so that lanes 2 and 3 name the banks of
+lanes 0 and 1 one address higher. Rows 0 to 3 are sent, row 4 releases all
+four lanes in one cycle (cycle 0), and the lanes run on through line 0 with a
+request a cycle. Lane 0 wins every bank up to cycle 6, so each of its heads
+leaves in its first cycle and the next comes straight from the lane into an
+empty queue:
+
+.. list-table::
+   :header-rows: 1
+   :widths: 8 92
+
+   * - cycle
+     - grants
+   * - 1 to 5
+     - lanes 0 and 1 take their banks at once. Lane 3's second request
+       (banks 0 to 2 @63) loses bank 2 in cycles 3 and 4 and is done in cycle
+       5 (wait 4)
+   * - 6
+     - lane 3's third request (banks 4 to 6 @113, sent in cycle 2) comes up
+       from the queue, not aged, takes bank 6 and loses banks 4 and 5 to
+       lane 1 @63
+   * - 7
+     - lane 3's head is now aged and takes banks 4 and 5 (done, 5). Lane 0's
+       new head (banks 5 to 7 @112) is not aged, takes banks 6 and 7 and
+       loses bank 5
+   * - 8
+     - lane 0 takes bank 5 (done, 2), and lane 3's next head, aged as it
+       comes up from the queue, takes banks 8 to 10 (done, 5)
+
+PERF_WAIT then reads 2 for lane 0 and 1 for lane 1, whose words merge with
+lane 0's or lie on banks that no aged head holds. Lane 3 reads 5, because an
+aged head wins at once, and lane 2 reads 2 at Q = 4 and 3 at Q = 5 to 7,
+where the deeper queue changes the lanes' later issue. Had lane 0's new head
+in cycle 7 been taken as aged, lane 0 would have won bank 5 in lane order and
+read 1. Two faults planted in the port's flag were caught this way at Q = 4
+and Q = 6: the flag taken from the stamp of the slot that the read pointer
+names, which holds a stale stamp when the queue is empty, and the flag kept
+from the old head when a new one is loaded.
+
+The order among aged heads does not change the checked waits of layout C,
+where no two aged heads meet on one bank. Layout D, after layout C and a core
+reset, is the burst of layouts A and B with other steps: the far plane steps
+28 source pixels a column to the right from pixel 801 and the near plane 28 to
+the left from pixel 893. The lanes stop again on row 5, so the burst holds the
+same four requests a lane for every Q of 4 or more:
+
+.. list-table::
+   :header-rows: 1
+   :widths: 16 21 21 21 21
+
+   * - layout D, lane
+     - first pixel, row 4
+     - second pixel, row 2
+     - row 3
+     - row 4
+   * - 0
+     - 0-2 @225
+     - 4-6 @126
+     - 8-10 @176
+     - 12-14 @226
+   * - 1
+     - 14, 15 @225, 0 @226
+     - 2-4 @127
+     - 6-8 @177
+     - 10-12 @227
+   * - 2
+     - 14, 15 @227, 0 @228
+     - 10-12 @126
+     - 14, 15, 0 @176
+     - 2-4 @226
+   * - 3
+     - 0-2 @227
+     - 12-14 @125
+     - 0-2 @175
+     - 4-6 @225
+
+A request sent in cycle ``c`` is aged from cycle ``c+5``. The far lanes win
+every bank they name, so the near lanes' heads grow old behind them:
+
+.. list-table::
+   :header-rows: 1
+   :widths: 8 92
+
+   * - cycle
+     - grants
+   * - 1 to 4
+     - lane 0 takes each request in the cycle after it is sent (done, 1),
+       and lane 1 one cycle later (done, 2). Lane 2's first request loses
+       its banks to lanes 0 and 1 in cycle 1 and bank 0 to lane 1 in cycle
+       2, and is done in cycle 3 (wait 3). Lane 3's loses bank 0 to lanes
+       0, 1 and 2 in turn and is done in cycle 4 (wait 4). Lane 2's second
+       request takes banks 10 and 11 in cycle 4 and loses bank 12 to lane 0
+   * - 5
+     - lane 1 takes bank 12 @227 from lane 2's second request (@126) and
+       from lane 3's second (@125), which takes banks 13 and 14
+   * - 6
+     - both near heads were sent in cycle 1 and are aged, with one stamp,
+       so lane 2 takes bank 12 in lane order (done, 5)
+   * - 7
+     - lane 3 takes bank 12 (done, 6), and lane 2's third request, aged as
+       it comes up from the queue, takes its banks (done, 5)
+   * - 8
+     - lane 3's third request (sent in cycle 2) and lane 2's fourth (sent
+       in cycle 3) are both aged and name bank 2 at 175 and 226. Lane 3's
+       is older and takes banks 0 to 2 (done, 6), and lane 2's takes banks
+       3 and 4
+   * - 9
+     - lane 2 takes bank 2 (done, 6), and lane 3's fourth request its banks
+       (done, 6)
+
+PERF_WAIT then reads 1, 2, 6 and 6 for lanes 0 to 3. In fixed lane order lane
+2 would win bank 2 in cycle 8, and lanes 2 and 3 would read 5 and 7. With
+ties given to the higher lane, lane 3 would win bank 12 in cycle 6 and read 5.
+``make eco-gather-order-bad`` runs the gather run on a copy of the patched RTL
+that takes aged heads in lane order, which must fail on layout D's two reads.
+
+The bank field keeps the order in the flip-flops ``aged_before``, which load at
+each edge by whether each head of a pair stays or comes up from the queue.
+Layout D decides only between two heads that both came up at the edge before.
+Layout E, after layout D and a core reset, starts the far plane at pixel 801
+stepping 32 to the left and the near plane at 861 stepping 28 to the left, so
+that a head that stays meets one that comes up:
+
+.. list-table::
+   :header-rows: 1
+   :widths: 16 21 21 21 21
+
+   * - layout E, lane
+     - first pixel, row 4
+     - second pixel, row 2
+     - row 3
+     - row 4
+   * - 0
+     - 0-2 @225
+     - 8-10 @123
+     - 12-14 @173
+     - 0-2 @223
+   * - 1
+     - 0-2 @224
+     - 8-10 @122
+     - 12-14 @172
+     - 0-2 @222
+   * - 2
+     - 14, 15 @226, 0 @227
+     - 10-12 @125
+     - 14, 15, 0 @175
+     - 2-4 @225
+   * - 3
+     - 0-2 @226
+     - 12-14 @124
+     - 0-2 @174
+     - 4-6 @224
+
+.. list-table::
+   :header-rows: 1
+   :widths: 8 92
+
+   * - cycle
+     - grants
+   * - 1 to 4
+     - lane 0 takes each request in the cycle after it is sent (done, 1),
+       and lane 1 its first three one cycle later (done, 2). Lane 2's first
+       request loses bank 0 to lanes 0 and 1 and is done in cycle 3 (wait 3).
+       Lane 3's first loses bank 0 in each cycle, to lanes 0, 1, 2 and 0
+       again. Lane 2's
+       second request takes banks 10 and 11 in cycle 4 and loses bank 12 to
+       lane 1
+   * - 5
+     - lane 3's first request is aged and takes bank 0 (done, 5) from lane
+       1's fourth (@222), which takes banks 1 and 2. Lane 2 takes bank 12
+       (done, 4)
+   * - 6
+     - lane 1 takes bank 0 (done, 3). Lane 3's second request is aged as it
+       comes up from the queue and takes banks 12 to 14 (done, 5). Lane 2's
+       third, not yet aged, takes bank 15 and loses banks 14 and 0
+   * - 7
+     - lane 2's third request, the head since cycle 6, and lane 3's third,
+       just up from the queue, were both sent in cycle 2 and are aged. They
+       meet on bank 0, and lane 2 takes it in lane order with bank 14 (done,
+       5). Lane 3's takes banks 1 and 2
+   * - 8
+     - lane 3 takes bank 0 (done, 6), and lane 2's fourth request its banks
+       (done, 5)
+   * - 9
+     - lane 3's fourth request takes its banks (done, 6)
+
+PERF_WAIT then reads 1, 3, 5 and 6 for lanes 0 to 3. Had the order flip-flop
+of lanes 2 and 3 loaded at the edge before cycle 7 as if lane 2's head came up
+and lane 3's stayed, it would have compared lane 2's next request (sent in cycle 3) with
+lane 3's old head (sent in cycle 1) and put lane 3 first, and lanes 2 and 3
+would read 6 and 5. Ties given to the higher lane give the same.
+
+The windows after the bursts of layouts A, D and E hold more meetings of aged
+heads, 15 after A, 29 after D and 16 after E at Q = 6, in which lane order
+would grant otherwise. The run prints their waits but does not check them,
+because they depend on Q. The workload on ``worst`` meets aged heads only with
+equal stamps at Q = 4 and 6.
+
 The 98% of DR-16 and DR-18 comes from the line start. A far lane's line of 600
 pixels at 4 cycles each is 2400 cycles, and the counters also count the 23
 cycles from ``ln_start`` to the lane's first request, so an unblocked lane
@@ -315,7 +529,10 @@
 Throughput figures
 ==================
 
-The workload measures requirement 6 with the performance counters. Once every
+The workload measures requirement 6 with the performance counters, on the
+mesh ``worst`` and then, after a core reset, on ``aged_worst``, with the same
+steps on each. It stops at once with a plain failure when a mesh file of
+either case is missing. Once every
 lane is on output line 5 (the far segment of output line 4 is sent, and the
 near lanes start line 6 only after that line's near segment), it writes
 PERF_CTRL with START and LINES = 4, so that each lane's window is exactly
@@ -324,14 +541,16 @@
 PERF_CYCLES and PERF_WAIT of all four lanes. Each lane must have counted
 exactly its pixels of four lines (2400 in a far lane, 800 in a near lane). A
 lane's rate is ``400 * PERF_PIXELS / PERF_CYCLES`` in integer arithmetic.
-``FIGURE worst_lane_rate_pct`` is the lowest of the four and
-``FIGURE max_gather_wait`` the largest PERF_WAIT, which counts from START on.
-``FIGURE worst_line_cycles`` is the longest time between two ``vout_eol`` over
-the same lines. The run fails over 3387 cycles, if a lane reads more than
+``FIGURE worst_lane_rate_pct`` is the lowest of the eight, four lanes on
+each mesh, and ``FIGURE max_gather_wait`` the largest PERF_WAIT, which counts
+from START on. ``FIGURE worst_line_cycles`` is the longest time between two
+``vout_eol`` over the same lines of both meshes. ``+mesh=NAME`` runs one
+reference case alone. The run fails over 3387 cycles, if a lane reads more than
 100%, or if a near segment does not follow its far segment at once.
 
-The workload does not fail on the lowest lane rate. When it is under
-requirement 6's 85%, the run prints a plain line that says so and goes on.
+The workload does not fail on the lowest lane rate or the longest wait. When
+the rate is under requirement 6's 85%, or the wait over the late change's 8
+cycles, the run prints a plain line that says so and goes on.
 The sign-off's goal for ``bench_worst_lane_rate_pct`` judges the figure, and
 the miss stands in the pending list. A failing workload run would stop every
 check that needs a passing bench (coverage, mutants and gate simulation) at
@@ -482,11 +701,13 @@
    leave cycle lane wait
 
 ``word`` is the word's index in its request (0 to ``3R-1``) and ``aged`` the
-head's aged flag in that cycle, which is always 0 on the frozen RTL. A
+head's aged flag in that cycle, ``head_aged`` of its port, which is always 0
+on the frozen RTL. A
 ``leave`` line follows for each head whose last word was granted in that
 cycle, with its wait as the port reports it to the counters. A core reset
 starts the count again at 0. ``make sim-trace-RUN`` writes
-build/sim/RUN.trace.
+build/sim/RUN.trace, and ``make eco-trace-RUN`` build/eco/sim/RUN.trace from
+the patched copy.
 
 Known survivors
 ===============
--- a/tb/wrp_tb.sv
+++ b/tb/wrp_tb.sv
@@ -649,9 +649,7 @@
   // The far lanes alternate over columns 0 to 1199, so each made 600 pixels of the
   // far segment, less what its FIFO already held. The near line is finished long
   // before the merge reads it, so the near lanes are not seen here.
-  task automatic report_workload(int first_line, int count);
-    int worst_rate;
-    int worst_line;
+  task automatic report_workload(int first_line, int count, output int worst_rate, output int worst_line);
     int rate;
     longint far_cycles;
     longint line_cycles;
@@ -668,6 +666,9 @@
       if (near_first_cycle[y] != far_last_cycle[y] + 1)
         fail($sformatf("line %0d: the near segment waited for its lanes", y));
     end
+  endtask
+
+  task automatic report_lines(int worst_rate, int worst_line);
     $display("FIGURE far_lane_rate_pct %0d", worst_rate);
     $display("FIGURE worst_line_cycles %0d", worst_line);
     if (worst_rate < 85)
@@ -740,6 +741,22 @@
   // ---------------------------------------------------------------------------
   // meshes of the runs
 
+  // A run stops at once on a reference case whose mesh files are missing, rather
+  // than run on with the mesh before.
+  task automatic require_case(string name);
+    string path;
+    int file;
+    for (int plane = 0; plane < 2; plane++) begin
+      path = {case_folder, "/", name, "_", plane == PLANE_FAR ? "far" : "near", "_mesh.hex"};
+      file = $fopen(path, "r");
+      if (file == 0) begin
+        fail($sformatf("reference case %s: %s is missing", name, path));
+        finish_run();
+      end
+      $fclose(file);
+    end
+  endtask
+
   // both meshes of a reference case, as the model wrote them
   task automatic load_case_meshes(string name);
     logic [31:0] words[1024];
@@ -807,39 +824,85 @@
   // ---------------------------------------------------------------------------
   // workload: requirement 6
 
-  // Both planes on the worst legal mesh of the gather cycle model, with the source
-  // running ahead as in normal use. +mesh=NAME takes another reference case, which is
-  // held to six rows per plane only.
-  task automatic test_workload();
-    string mesh_name;
-    watchdog_cycles = 90000;
-    if (!$value$plusargs("mesh=%s", mesh_name)) mesh_name = "worst";
+  // Both planes on each worst legal mesh of the gather cycle model in turn, the
+  // far-first rule's (worst) and the aged rule's (aged_worst), with the source
+  // running ahead as in normal use. A core reset separates the two. +mesh=NAME
+  // takes one other reference case alone, which is held to six rows per plane only.
+  task automatic workload_mesh(string mesh_name, int frame, output int far_rate, output int longest_line,
+                              output int lowest_rate, output int longest_wait);
     load_case_meshes(mesh_name);
     prepare_lines(16);
-    if (mesh_name == "worst") check_legal(16);
+    if (mesh_name == "worst" || mesh_name == "aged_worst") check_legal(16);
     else check_legal_per_plane(16);
-    bring_up(2 * reset_min_ns);
-    expected_frames.push_back(0);
+    if (frame == 0) begin
+      bring_up(2 * reset_min_ns);
+    end else begin
+      core_reset(reset_min_ns);
+      load_meshes();
+      enable(1'b1);
+    end
+    $display("workload on mesh %s", mesh_name);
+    expected_frames.push_back(frame);
     fork
-      run_frame(0, 16, 0);
+      run_frame(frame, 16, 0);
     join_none
 
     // Arm the counters once every lane is on line 5. The far lanes start it
     // after column 1199 of output line 4, and the near lanes start line 6 only
     // after column 1599, so each lane's window is exactly lines 6 to 9.
-    wait (out_frame == 0 && out_line == 4 && out_column >= 1260);
+    wait (out_frame == frame && out_line == 4 && out_column >= 1260);
     perf_start(4);
     register_expect(ADDRESS_PERF_CTRL, 32'h0000_0004, "PERF_CTRL armed before line 6");
     if (out_line != 4)
       fail("bench timing: the counters were armed after output line 4");
 
-    wait_output(0, 10);
-    report_workload(6, 4);
+    wait_output(frame, 10);
+    report_workload(6, 4, far_rate, longest_line);
     perf_wait_done(4'hf, 20);
-    report_counters();
+    report_counters(lowest_rate, longest_wait);
     expect_status(32'h0, "after the workload");
   endtask
 
+  task automatic test_workload();
+    string mesh_name;
+    string meshes[$];
+    int far_rate;
+    int longest_line;
+    int lowest_rate;
+    int longest_wait;
+    int mesh_far_rate;
+    int mesh_longest_line;
+    int mesh_lowest_rate;
+    int mesh_longest_wait;
+    if ($value$plusargs("mesh=%s", mesh_name)) begin
+      watchdog_cycles = 90000;
+      meshes = '{mesh_name};
+    end else begin
+      watchdog_cycles = 200000;
+      meshes = '{"worst", "aged_worst"};
+    end
+    foreach (meshes[i])
+      require_case(meshes[i]);
+
+    // The meshes run in a loop at the level where the figures start, not in the if and
+    // else above, because the sign-off simulator loses a write made in a branch that
+    // waits after it and then printed the starting values.
+    far_rate = 1000000;
+    longest_line = 0;
+    lowest_rate = 1000000;
+    longest_wait = 0;
+    foreach (meshes[frame]) begin
+      workload_mesh(meshes[frame], frame, mesh_far_rate, mesh_longest_line,
+                    mesh_lowest_rate, mesh_longest_wait);
+      if (mesh_far_rate < far_rate) far_rate = mesh_far_rate;
+      if (mesh_longest_line > longest_line) longest_line = mesh_longest_line;
+      if (mesh_lowest_rate < lowest_rate) lowest_rate = mesh_lowest_rate;
+      if (mesh_longest_wait > longest_wait) longest_wait = mesh_longest_wait;
+    end
+    report_lines(far_rate, longest_line);
+    report_rates(lowest_rate, longest_wait);
+  endtask
+
   // A lane returns at most one pixel per 4/R cycles, so a higher rate means
   // that the counters left out cycles in which the lane was working.
   task automatic check_rate_possible(int lane);
@@ -848,9 +911,7 @@
   endtask
 
   // lane rates over the window from the counters, 400 * pixels / cycles
-  task automatic report_counters();
-    int worst_rate;
-    int longest_wait;
+  task automatic report_counters(output int worst_rate, output int longest_wait);
     perf_read_all(4);
     worst_rate = 1000000;
     longest_wait = 0;
@@ -859,11 +920,16 @@
       if (perf_wait[lane] > longest_wait) longest_wait = perf_wait[lane];
       check_rate_possible(lane);
     end
+  endtask
+
+  // The sign-off goals judge these figures, so a miss is printed and the run goes on.
+  task automatic report_rates(int worst_rate, int longest_wait);
     $display("FIGURE worst_lane_rate_pct %0d", worst_rate);
     $display("FIGURE max_gather_wait %0d", longest_wait);
-    // The sign-off goal judges this figure, so a miss is printed and the run goes on.
     if (worst_rate < 85)
       $display("lowest lane rate %0d%% of one pixel per 4 cycles is under requirement 6's 85%%", worst_rate);
+    if (longest_wait > 8)
+      $display("longest gather wait %0d cycles is over the late change's 8", longest_wait);
   endtask
 
   // ---------------------------------------------------------------------------
@@ -1668,16 +1734,25 @@
   // window, and each reset alone under contention
 
   // Output line y reads rows y+1 to y+4 at columns 0 and 1 of each plane and
-  // rows y+2 to y+5 from column 2 on. In the first cell the far plane steps 32
-  // source pixels a column to the left, so lanes 0 and 1 start at words 448 and
-  // 432 on banks 0 to 2 at two addresses. The near plane steps 28 pixels to the
-  // right in layout A and 32 to the left in layout B, which puts lane 3 on lane
-  // 1's address in A and on lane 0's in B. Past the first cell both planes clamp
-  // at a source edge.
-  localparam int GATHER_FAR_WORDS[4] = '{448, 432, 416, 400};
-  localparam int GATHER_NEAR_WORDS[2][4] = '{'{418, 432, 446, 460}, '{463, 447, 431, 415}};
-  localparam int GATHER_NEAR_FIRST[2] = '{837, 927};
-  localparam int GATHER_NEAR_STEP[2] = '{28, -32};
+  // rows y+2 to y+5 from column 2 on. In the first cell of layouts A and B the
+  // far plane steps 32 source pixels a column to the left, so lanes 0 and 1
+  // start at words 448 and 432 on banks 0 to 2 at two addresses. The near plane
+  // steps 28 pixels to the right in layout A and 32 to the left in layout B,
+  // which puts lane 3 on lane 1's address in A and on lane 0's in B. Layouts D
+  // and E, for the order among aged heads, start the far plane at pixel 801 and
+  // step it 28 pixels to the right in D and 32 to the left in E, and step the
+  // near plane 28 pixels to the left. Past the first cell both planes clamp at
+  // a source edge.
+  localparam int GATHER_LAYOUTS = 4;
+  localparam string GATHER_LAYOUT_NAMES[GATHER_LAYOUTS] = '{"A", "B", "D", "E"};
+  localparam int GATHER_FAR_WORDS[GATHER_LAYOUTS][4] =
+    '{'{448, 432, 416, 400}, '{448, 432, 416, 400}, '{400, 414, 428, 442}, '{400, 384, 368, 352}};
+  localparam int GATHER_NEAR_WORDS[GATHER_LAYOUTS][4] =
+    '{'{418, 432, 446, 460}, '{463, 447, 431, 415}, '{446, 432, 418, 404}, '{430, 416, 402, 388}};
+  localparam int GATHER_FAR_FIRST[GATHER_LAYOUTS] = '{897, 897, 801, 801};
+  localparam int GATHER_FAR_STEP[GATHER_LAYOUTS] = '{-32, -32, 28, -32};
+  localparam int GATHER_NEAR_FIRST[GATHER_LAYOUTS] = '{837, 927, 893, 861};
+  localparam int GATHER_NEAR_STEP[GATHER_LAYOUTS] = '{28, -32, -28, -28};
 
   function automatic real clamp_node(real value);
     if (value < -256.0) return -256.0;
@@ -1690,7 +1765,8 @@
     for (int j = 0; j < 20; j++) begin
       for (int i = 0; i < mesh_columns(PLANE_FAR); i++) begin
         v = 32.0 * j + (i == 0 ? 2.96875 : 3.34375);
-        mesh[PLANE_FAR][node_index(PLANE_FAR, i, j)] = node_word(clamp_node(897.0 - 1024.0 * i), v);
+        mesh[PLANE_FAR][node_index(PLANE_FAR, i, j)] =
+          node_word(clamp_node(GATHER_FAR_FIRST[layout] + 32.0 * GATHER_FAR_STEP[layout] * i), v);
       end
       for (int i = 0; i < mesh_columns(PLANE_NEAR); i++) begin
         v = 32.0 * j + (i == 0 ? 2.96875 : 3.34375);
@@ -1705,7 +1781,7 @@
     for (int plane = 0; plane < 2; plane++)
       for (int x = 0; x < 4; x++) begin
         f = pixel_footprint(plane, x, 0);
-        if (f.start_word != (plane == PLANE_FAR ? GATHER_FAR_WORDS[x] : GATHER_NEAR_WORDS[layout][x])
+        if (f.start_word != (plane == PLANE_FAR ? GATHER_FAR_WORDS[layout][x] : GATHER_NEAR_WORDS[layout][x])
             || f.row[0] != (x < 2 ? 1 : 2) || f.row[3] != (x < 2 ? 4 : 5))
           fail($sformatf("bench mesh: plane %0d column %0d of line 0 starts at word %0d, rows %0d to %0d",
                          plane, x, f.start_word, f.row[0], f.row[3]));
@@ -1721,8 +1797,16 @@
   // Layout A has lanes 1 and 3 merge on banks 0 to 2 while lane 2 loses bank 2
   // at another address, and layout B has lanes 0 and 3 merge on banks 0 and 1
   // while lane 3 loses bank 15 to lane 2. Lane 3 comes last in both and waits 4
-  // cycles for its last request. Every pixel must still be exact.
-  localparam int GATHER_WAITS[2][4] = '{'{1, 2, 3, 4}, '{1, 2, 3, 4}};
+  // cycles for its last request. In layout D the near lanes lose to the far ones
+  // until their heads are aged. In cycle 6 lanes 2 and 3 both hold aged heads
+  // sent in cycle 1 on bank 12, and lane 2 takes it. In cycle 8 lane 3's aged
+  // head sent in cycle 2 takes bank 2 from lane 2's sent in cycle 3, so both near
+  // lanes read 6. Lane order there would give 5 and 7, and ties taken by the
+  // higher lane 6 and 5. In cycle 7 of layout E lane 2's head, the head since
+  // cycle 6, and lane 3's, just up from the queue, are aged with one stamp on
+  // bank 0, and lane 2 takes it in lane order, so they read 5 and 6. Every
+  // pixel must still be exact.
+  localparam int GATHER_WAITS[GATHER_LAYOUTS][4] = '{'{1, 2, 3, 4}, '{1, 2, 3, 4}, '{1, 2, 6, 6}, '{1, 3, 5, 6}};
 
   task automatic gather_burst(int frame, int layout);
     logic [31:0] value;
@@ -1744,7 +1828,7 @@
     blank(40);
     for (int lane = 0; lane < 4; lane++)
       register_expect(ADDRESS_PERF_WAIT + 12'(lane), 32'(GATHER_WAITS[layout][lane]),
-                      $sformatf("PERF_WAIT %0d after the requests released in layout %s", lane, layout ? "B" : "A"));
+                      $sformatf("PERF_WAIT %0d after the requests released in layout %s", lane, GATHER_LAYOUT_NAMES[layout]));
     fork
       feed_paced(frame, 5, 40, 8);
     join_none
@@ -1764,11 +1848,39 @@
     wait (out_line == line + 1 && out_column >= column);
   endtask
 
+  // Layout C, for the aged rule. Both planes step 3 source pixels a column and read
+  // rows y+1 to y+4 on line y, the near plane 32 pixels right of the far one, so that
+  // lanes 2 and 3 name the banks of lanes 0 and 1 at the next address. Row 4 again
+  // releases every lane in one cycle, and the lanes then run on through line 0. Lane 0
+  // wins every bank until cycle 7, so each of its heads comes straight from the lane
+  // into an empty queue. In cycle 7 lane 3's head is aged and takes bank 5 from lane
+  // 0's new head, which is not, and lane 0 leaves a cycle late with wait 2. Had the
+  // new head been taken as aged, lane 0 would have won in lane order and read 1.
+  task automatic aged_burst(int frame);
+    logic [31:0] value;
+    start_source_frame(frame);
+    for (int row = 0; row < 4; row++)
+      send_row(frame, row, SOURCE_WIDTH);
+    blank(600);
+    perf_start(1);
+    send_row(frame, 4, SOURCE_WIDTH);
+    blank(40);
+    register_expect(ADDRESS_PERF_WAIT, 32'd2, "PERF_WAIT 0 after lane 0 lost bank 5 to an aged head in layout C");
+    register_expect(ADDRESS_PERF_WAIT + 12'd1, 32'd1, "PERF_WAIT 1 in layout C");
+    register_read(ADDRESS_PERF_WAIT + 12'd2, value);
+    if (value < 2 || value > 3)
+      fail($sformatf("PERF_WAIT 2 in layout C: 0x%08h, not 2 or 3", value));
+    register_expect(ADDRESS_PERF_WAIT + 12'd3, 32'd5, "PERF_WAIT 3 after its aged head won at once in layout C");
+    fork
+      feed_paced(frame, 5, 40, 8);
+    join_none
+  endtask
+
   task automatic test_gather();
     logic [31:0] value;
     logic [31:0] first;
     int wait_before[4];
-    watchdog_cycles = 260000;
+    watchdog_cycles = 320000;
     mesh_gather(0);
     prepare_lines(40);
     check_legal(40);
@@ -1842,6 +1954,45 @@
     expected_frames.push_back(1);
     gather_burst(1, 1);
     wait_output(1, 2);
+    expect_status(32'h0, "after layout B");
+
+    // an aged head against a head that came straight from the lane: layout C
+    core_reset(reset_min_ns);
+    mesh_affine(PLANE_FAR, 400.0, 3.0, 0.0, 2.96875, 0.0, 1.0);
+    mesh_affine(PLANE_NEAR, 432.0, 3.0, 0.0, 2.96875, 0.0, 1.0);
+    prepare_lines(40);
+    check_legal(40);
+    load_meshes();
+    enable(1'b1);
+    expected_frames.push_back(2);
+    aged_burst(2);
+    wait_output(2, 2);
+    expect_status(32'h0, "after layout C");
+
+    // the oldest aged head first, ties in lane order: layout D
+    core_reset(reset_min_ns);
+    mesh_gather(2);
+    prepare_lines(40);
+    check_legal(40);
+    check_gather_mesh(2);
+    load_meshes();
+    enable(1'b1);
+    expected_frames.push_back(3);
+    gather_burst(3, 2);
+    wait_output(3, 2);
+    expect_status(32'h0, "after layout D");
+
+    // one aged head staying against one coming up from the queue: layout E
+    core_reset(reset_min_ns);
+    mesh_gather(3);
+    prepare_lines(40);
+    check_legal(40);
+    check_gather_mesh(3);
+    load_meshes();
+    enable(1'b1);
+    expected_frames.push_back(4);
+    gather_burst(4, 3);
+    wait_output(4, 2);
     expect_status(32'h0, "at the end");
   endtask
 
--- a/tb/wrp_tb_pkg.sv
+++ b/tb/wrp_tb_pkg.sv
@@ -2,7 +2,7 @@
 package wrp_tb_pkg;
   import wrp_ref_pkg::*;
 
-  localparam int FRAMES = 4;
+  localparam int FRAMES = 5;
   localparam int STYLE_NOISE = 0;
   localparam int STYLE_SMOOTH = 1;
 
--- a/tests/wrp_trace_tb.sv
+++ b/tests/wrp_trace_tb.sv
@@ -30,8 +30,8 @@
   assign head_stamp[2] = bench.dut.u_bank_field.g_port[2].u_port.head_stamp;
   assign head_stamp[3] = bench.dut.u_bank_field.g_port[3].u_port.head_stamp;
 
-  // the frozen grant order has no aged flag
-  assign head_aged = '0;
+  // each head's aged flag, as the banks see it
+  assign head_aged = bench.dut.u_bank_field.head_aged;
 
   // Cycle c is the c-th core cycle after the reset, the count that the ports stamp
   // requests with. A request that enters its queue at the edge starting cycle c and
