// Gather port of one lane: a queue of requests, written straight from the
// lane's pins, of which only the head is offered to the banks. The head keeps
// a pending bit per word and leaves once every pending word is granted; its
// credit goes back to the lane in the next cycle. Entries stay in place and a
// head pointer moves, so the grant path ends at the pending bits and the
// pointer and never at a shift of the whole queue.
module wrp_gather_port
  import wrp_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     request_valid,
  input  logic [ROWS-1:0]          request_row_valid,
  input  logic [WORDS*4-1:0]       request_bank,
  input  logic [WORDS*9-1:0]       request_addr,

  input  logic [WORDS-1:0]         granted,
  output logic [WORDS-1:0]         head_pending,
  output logic [WORDS*4-1:0]       head_bank,
  output logic [WORDS*9-1:0]       head_addr,
  output logic                     head_leave,
  output logic                     credit
);

  // entry state
  logic [QUEUE_DEPTH-1:0]              entry_valid;
  logic [QUEUE_DEPTH-1:0][WORDS-1:0]   entry_pending;
  logic [QUEUE_DEPTH-1:0][WORDS*4-1:0] entry_bank;
  logic [QUEUE_DEPTH-1:0][WORDS*9-1:0] entry_addr;

  // one-hot pointers
  logic [QUEUE_DEPTH-1:0]              head;
  logic [QUEUE_DEPTH-1:0]              tail;

  logic [QUEUE_DEPTH-1:0]              entry_write;
  logic [WORDS-1:0]                    request_pending;

  assign entry_write = tail & {QUEUE_DEPTH{request_valid}};

  // only words of valid rows wait for a grant
  always_comb begin
    for (int k = 0; k < WORDS; k++) begin
      request_pending[k] = request_row_valid[k / 3];
    end
  end

  // head select
  logic                                head_valid;

  always_comb begin
    head_valid = 1'b0;
    head_pending = '0;
    head_bank = '0;
    head_addr = '0;
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      head_valid = head_valid | (head[e] & entry_valid[e]);
      head_pending = head_pending | (entry_pending[e] & {WORDS{head[e]}});
      head_bank = head_bank | (entry_bank[e] & {WORDS*4{head[e]}});
      head_addr = head_addr | (entry_addr[e] & {WORDS*9{head[e]}});
    end
  end

  assign head_leave = head_valid & ((head_pending & ~granted) == '0);

  // control state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= QUEUE_DEPTH'(1);
      tail <= QUEUE_DEPTH'(1);
      credit <= 1'b0;
    end else begin
      if (head_leave) begin
        head <= {head[QUEUE_DEPTH-2:0], head[QUEUE_DEPTH-1]};
      end
      if (request_valid) begin
        tail <= {tail[QUEUE_DEPTH-2:0], tail[QUEUE_DEPTH-1]};
      end
      credit <= head_leave;
    end
  end

  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_entry

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_valid[e] <= 1'b0;
        entry_pending[e] <= '0;
      end else if (entry_write[e]) begin
        entry_valid[e] <= 1'b1;
        entry_pending[e] <= request_pending;
      end else if (head[e]) begin
        entry_valid[e] <= entry_valid[e] & !head_leave;
        entry_pending[e] <= entry_pending[e] & ~granted;
      end
    end

    // request fields only change on a write, so each entry has its own clock gate
    logic entry_clk;

    wrp_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_write[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_bank[e] <= request_bank;
      entry_addr[e] <= request_addr;
    end

  end

  // checks
  queue_overflow : assert property (@(posedge clk) disable iff (!rst_n) request_valid |-> !(|(tail & entry_valid)));

  grant_not_pending : assert property (@(posedge clk) disable iff (!rst_n) (granted & ~head_pending) == '0);

  for (genvar k = 0; k < WORDS; k++) begin : g_address_check
    address_in_slot_range : assert property (@(posedge clk) disable iff (!rst_n) (request_valid & request_row_valid[k / 3]) |-> (request_addr[9*k +: 9] < 9'(RING_SLOTS * SLOT_WORDS)));
  end

endmodule
