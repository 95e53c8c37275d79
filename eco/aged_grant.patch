--- a/rtl/top/wrp_bank_arbiter.sv
+++ b/rtl/top/wrp_bank_arbiter.sv
@@ -1,35 +1,47 @@
-// Grant order of one bank: the lowest lane wins, then its lowest word
+// Grant order of one bank: aged head words first, then the lowest lane, then its lowest word
 module wrp_bank_arbiter
   import wrp_pkg::*;
 (
   input  logic [4*WORDS-1:0] request,
+  input  logic [4*WORDS-1:0] aged,
   output logic [4*WORDS-1:0] grant
 );
 
-  // requests per lane and from the lanes before it
-  logic [3:0] lane_request;
-  logic [3:0] earlier_lane;
+  // The fixed order is formed for all requests and for the aged ones side by side,
+  // and only the last select waits for the aged requests' OR.
+  logic [4*WORDS-1:0] aged_request;
+  logic               any_aged;
+
+  assign aged_request = request & aged;
+  assign any_aged = |aged_request;
+
+  function automatic logic [4*WORDS-1:0] lowest_first(logic [4*WORDS-1:0] candidates);
+    logic [3:0]         lane_request;
+    logic [3:0]         earlier_lane;
+    logic [4*WORDS-1:0] lower_request;
 
-  always_comb begin
+    // requests per lane and from the lanes before it
     for (int l = 0; l < 4; l++) begin
-      lane_request[l] = |request[WORDS*l +: WORDS];
+      lane_request[l] = |candidates[WORDS*l +: WORDS];
     end
     for (int l = 0; l < 4; l++) begin
       earlier_lane[l] = |(lane_request & ((4'(1) << l) - 4'(1)));
     end
-  end
 
-  // each word loses to an earlier lane or to a lower word of its own lane
-  logic [4*WORDS-1:0] lower_request;
-
-  always_comb begin
+    // each word loses to an earlier lane or to a lower word of its own lane
     for (int l = 0; l < 4; l++) begin
       for (int k = 0; k < WORDS; k++) begin
-        lower_request[WORDS*l + k] = earlier_lane[l] | (|(request[WORDS*l +: WORDS] & ((WORDS'(1) << k) - WORDS'(1))));
+        lower_request[WORDS*l + k] = earlier_lane[l] | (|(candidates[WORDS*l +: WORDS] & ((WORDS'(1) << k) - WORDS'(1))));
       end
     end
-  end
+    return candidates & ~lower_request;
+  endfunction
+
+  logic [4*WORDS-1:0] plain_grant;
+  logic [4*WORDS-1:0] aged_grant;
 
-  assign grant = request & ~lower_request;
+  assign plain_grant = lowest_first(request);
+  assign aged_grant = lowest_first(aged_request);
+  assign grant = any_aged ? aged_grant : plain_grant;
 
 endmodule
--- a/rtl/top/wrp_bank_field.sv
+++ b/rtl/top/wrp_bank_field.sv
@@ -1,8 +1,9 @@
 // Bank field: the four lanes' gather ports, the 16 source banks with their
 // arbiters, and the return crossbar. Each bank grants its lowest pending head
-// word (lowest lane, then lowest word) and every head word naming the same
-// bank and address shares that read. A request that meets no contention
-// returns five cycles after the lane registered it.
+// word (lowest lane, then lowest word), taken from the aged heads if any of
+// them names the bank, and every head word naming the same bank and address
+// shares that read. A request that meets no contention returns five cycles
+// after the lane registered it.
 module wrp_bank_field
   import wrp_pkg::*;
 (
@@ -48,6 +49,7 @@
   logic [3:0][WORDS*BANKS-1:0] head_select;
   logic [3:0][WORDS*4-1:0]   head_bank;
   logic [3:0][WORDS*9-1:0]   head_addr;
+  logic [3:0]                head_aged;
   logic [3:0]                head_leave;
   logic [3:0][WORDS-1:0]     granted;
 
@@ -66,6 +68,7 @@
       .head_select       (head_select[l]),
       .head_bank         (head_bank[l]),
       .head_addr         (head_addr[l]),
+      .head_aged         (head_aged[l]),
       .head_leave        (head_leave[l]),
       .credit            (gq_credit[l]),
       .wait_valid        (wait_valid[l]),
@@ -84,6 +87,15 @@
     end
   end
 
+  // each head word carries its lane's aged flag
+  logic [CANDIDATES-1:0] candidate_aged;
+
+  always_comb begin
+    for (int c = 0; c < CANDIDATES; c++) begin
+      candidate_aged[c] = head_aged[c / WORDS];
+    end
+  end
+
   // banks
   logic [BANKS-1:0][CANDIDATES-1:0] bank_winner;
   logic [BANKS-1:0][31:0]           read_data;
@@ -101,6 +113,7 @@
       .write_addr  (wr_addr),
       .write_data  (wr_data),
       .request     (bank_request[b]),
+      .aged        (candidate_aged),
       .addr        (head_addr),
       .winner      (bank_winner[b]),
       .read_data   (read_data[b])
--- a/rtl/top/wrp_bank_unit.sv
+++ b/rtl/top/wrp_bank_unit.sv
@@ -15,6 +15,7 @@
   input  logic [31:0]               write_data,
 
   input  logic [CANDIDATES-1:0]     request,
+  input  logic [CANDIDATES-1:0]     aged,
   input  logic [CANDIDATES*9-1:0]   addr,
   output logic [CANDIDATES-1:0]     winner,
 
@@ -23,6 +24,7 @@
 
   wrp_bank_arbiter u_arbiter (
     .request (request),
+    .aged    (aged),
     .grant   (winner)
   );
 
--- a/rtl/top/wrp_gather_port.sv
+++ b/rtl/top/wrp_gather_port.sv
@@ -5,6 +5,8 @@
 // and the head free or leaving is registered straight into the head, so it is
 // arbitrated in the very next cycle. After reset the port sends the lane its
 // Q credits, one a cycle, and it reports the wait of each request that leaves.
+// The head also carries an aged flag, registered one cycle ahead from the
+// entry stamp of the request that will be the head, which wins it the banks.
 module wrp_gather_port
   import wrp_pkg::*;
 (
@@ -23,6 +25,7 @@
   output logic [WORDS*BANKS-1:0]   head_select,
   output logic [WORDS*4-1:0]       head_bank,
   output logic [WORDS*9-1:0]       head_addr,
+  output logic                     head_aged,
   output logic                     head_leave,
   output logic                     credit,
   output logic                     wait_valid,
@@ -185,11 +188,45 @@
     wait_cycles <= now - head_stamp;
   end
 
+  // Aged flag. A request is aged in every arbitration cycle that starts AGED_EDGES
+  // or more edges after its entry edge, so an aged head that wins at once has
+  // waited AGED_EDGES + 1. The flag is registered one cycle ahead, so the ages
+  // count to the coming edge and both are taken from registers. Only the last
+  // select, on the head's advance, sits in the arbitration loop.
+  localparam int AGED_EDGES = 4;
+
+  logic [STAMP_BITS-1:0] staying_age;
+  logic [STAMP_BITS-1:0] queued_age;
+  logic                  staying_aged;
+  logic                  queued_aged;
+
+  assign staying_age = now - head_stamp;
+  assign queued_age = now - next_stamp;
+  assign staying_aged = staying_age >= STAMP_BITS'(AGED_EDGES);
+
+  // a head loaded straight from the lane is never aged in its first cycle
+  assign queued_aged = !buffer_empty & (queued_age >= STAMP_BITS'(AGED_EDGES));
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      head_aged <= 1'b0;
+    end else if (head_load) begin
+      head_aged <= queued_aged;
+    end else begin
+      head_aged <= staying_aged;
+    end
+  end
+
   // checks
   queue_overflow : assert property (@(posedge clk) disable iff (!rst_n) !(request_valid & buffer_full));
 
   grant_not_pending : assert property (@(posedge clk) disable iff (!rst_n) (granted & ~head_pending) == '0);
 
+  // the flag against the head's own age in this cycle
+  head_aged_by_stamp : assert property (@(posedge clk) disable iff (!rst_n) head_valid |-> (head_aged == (staying_age > STAMP_BITS'(AGED_EDGES))));
+
+  lane_head_not_aged : assert property (@(posedge clk) disable iff (!rst_n) (head_load & buffer_empty) |=> !head_aged);
+
   for (genvar k = 0; k < WORDS; k++) begin : g_address_check
     address_in_slot_range : assert property (@(posedge clk) disable iff (!rst_n) !(request_valid & request_row_valid[k / 3]) | (request_addr[9*k +: 9] < 9'(RING_SLOTS * SLOT_WORDS)));
   end
