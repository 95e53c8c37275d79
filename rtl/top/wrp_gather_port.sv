// Gather port of one lane: a head register, which alone is offered to the
// banks, and a buffer of the requests behind it. The head keeps a pending bit
// per word and leaves once every pending word is granted, and its credit goes
// back to the lane in the next cycle. A request that finds the buffer empty
// and the head free or leaving is registered straight into the head, so it is
// arbitrated in the very next cycle. After reset the port sends the lane its
// Q credits, one a cycle, and it reports the wait of each request that leaves.
module wrp_gather_port
  import wrp_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic [STAMP_BITS-1:0]    now,

  input  logic                     request_valid,
  input  logic [ROWS-1:0]          request_row_valid,
  input  logic [WORDS*4-1:0]       request_bank,
  input  logic [WORDS*9-1:0]       request_addr,

  input  logic [WORDS-1:0]         granted,
  output logic [WORDS-1:0]         head_pending,
  output logic [WORDS*BANKS-1:0]   head_select,
  output logic [WORDS*4-1:0]       head_bank,
  output logic [WORDS*9-1:0]       head_addr,
  output logic                     head_valid,
  output logic                     head_load,
  output logic [STAMP_BITS-1:0]    head_stamp,
  output logic [STAMP_BITS-1:0]    next_stamp,
  output logic                     buffer_empty,
  output logic                     head_leave,
  output logic                     credit,
  output logic                     wait_valid,
  output logic [STAMP_BITS-1:0]    wait_cycles
);

  localparam int BUFFER_DEPTH = QUEUE_DEPTH - 1;

  // buffer entries, written on every request, one-hot pointers
  logic [ROWS-1:0]                      entry_row_valid [BUFFER_DEPTH];
  logic [WORDS*4-1:0]                   entry_bank [BUFFER_DEPTH];
  logic [WORDS*9-1:0]                   entry_addr [BUFFER_DEPTH];
  logic [STAMP_BITS-1:0]                entry_stamp [BUFFER_DEPTH];
  logic [BUFFER_DEPTH-1:0]              write_pointer;
  logic [BUFFER_DEPTH-1:0]              read_pointer;
  logic [BUFFER_DEPTH-1:0]              occupancy;
  logic                                 buffer_full;

  // occupancy is a thermometer code: bit i set when more than i entries wait
  assign buffer_empty = !occupancy[0];
  assign buffer_full = occupancy[BUFFER_DEPTH-1];

  for (genvar e = 0; e < BUFFER_DEPTH; e++) begin : g_entry

    logic               entry_clk;
    logic [ROWS-1:0]    row_valid;
    logic [WORDS*4-1:0] bank;
    logic [WORDS*9-1:0] addr;
    logic [STAMP_BITS-1:0] stamp;

    wrp_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (request_valid & write_pointer[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      row_valid <= request_row_valid;
      bank <= request_bank;
      addr <= request_addr;
      stamp <= now;
    end

    assign entry_row_valid[e] = row_valid;
    assign entry_bank[e] = bank;
    assign entry_addr[e] = addr;
    assign entry_stamp[e] = stamp;

  end

  // next head: oldest buffered request, or the arriving one
  logic [ROWS-1:0]      next_row_valid;
  logic [WORDS*4-1:0]   next_bank;
  logic [WORDS*9-1:0]   next_addr;
  logic [WORDS-1:0]     next_pending;
  logic [WORDS*BANKS-1:0] next_select;

  always_comb begin
    if (buffer_empty) begin
      next_row_valid = request_row_valid;
      next_bank = request_bank;
      next_addr = request_addr;
      next_stamp = now;
    end else begin
      next_row_valid = '0;
      next_bank = '0;
      next_addr = '0;
      next_stamp = '0;
      for (int e = 0; e < BUFFER_DEPTH; e++) begin
        next_row_valid = next_row_valid | (entry_row_valid[e] & {ROWS{read_pointer[e]}});
        next_bank = next_bank | (entry_bank[e] & {WORDS*4{read_pointer[e]}});
        next_addr = next_addr | (entry_addr[e] & {WORDS*9{read_pointer[e]}});
        next_stamp = next_stamp | (entry_stamp[e] & {STAMP_BITS{read_pointer[e]}});
      end
    end
  end

  // only words of valid rows wait for a grant; banks decoded ahead of the arbiters
  always_comb begin
    for (int k = 0; k < WORDS; k++) begin
      next_pending[k] = next_row_valid[k / 3];
      for (int b = 0; b < BANKS; b++) begin
        next_select[BANKS*k + b] = next_bank[4*k +: 4] == 4'(b);
      end
    end
  end

  // head
  logic head_clk;

  assign head_leave = head_valid & ((head_pending & ~granted) == '0);
  assign head_load = (!head_valid | head_leave) & (request_valid | !buffer_empty);

  // credits go back one a cycle: Q of them after reset, then one per leaving head
  localparam int OWED_BITS = $clog2(QUEUE_DEPTH + 1);

  logic [OWED_BITS-1:0] credits_owed;
  logic                 credit_now;

  assign credit_now = (credits_owed != '0) | head_leave;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_pending <= '0;
      write_pointer <= BUFFER_DEPTH'(1);
      read_pointer <= BUFFER_DEPTH'(1);
      occupancy <= '0;
      credits_owed <= OWED_BITS'(QUEUE_DEPTH);
      credit <= 1'b0;
      wait_valid <= 1'b0;
    end else begin
      head_valid <= head_load | (head_valid & !head_leave);
      if (head_load) begin
        head_pending <= next_pending;
      end else begin
        head_pending <= head_pending & ~granted;
      end
      if (request_valid) begin
        write_pointer <= {write_pointer[BUFFER_DEPTH-2:0], write_pointer[BUFFER_DEPTH-1]};
      end
      if (head_load) begin
        read_pointer <= {read_pointer[BUFFER_DEPTH-2:0], read_pointer[BUFFER_DEPTH-1]};
      end
      if (request_valid & !head_load) begin
        occupancy <= {occupancy[BUFFER_DEPTH-2:0], 1'b1};
      end else if (head_load & !request_valid) begin
        occupancy <= {1'b0, occupancy[BUFFER_DEPTH-1:1]};
      end
      credit <= credit_now;
      credits_owed <= credits_owed + OWED_BITS'(head_leave) - OWED_BITS'(credit_now);
      wait_valid <= head_leave;
    end
  end

  // the late leave decision reaches the head's fields only through this gate's enable
  wrp_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_select <= next_select;
    head_bank <= next_bank;
    head_addr <= next_addr;
    head_stamp <= next_stamp;
  end

  // wait of a leaving head, from its entry to its last grant, for the counters
  always_ff @(posedge clk) begin
    wait_cycles <= now - head_stamp;
  end

  // checks
  queue_overflow : assert property (@(posedge clk) disable iff (!rst_n) !(request_valid & buffer_full));

  grant_not_pending : assert property (@(posedge clk) disable iff (!rst_n) (granted & ~head_pending) == '0);

  for (genvar k = 0; k < WORDS; k++) begin : g_address_check
    address_in_slot_range : assert property (@(posedge clk) disable iff (!rst_n) !(request_valid & request_row_valid[k / 3]) | (request_addr[9*k +: 9] < 9'(RING_SLOTS * SLOT_WORDS)));
  end

endmodule
