// Gather port of one lane: a head register, which alone is offered to the
// banks, and a buffer of the requests behind it. The head keeps a pending bit
// per word and leaves once every pending word is granted, and its credit goes
// back to the lane in the next cycle. A request that finds the buffer empty
// and the head free or leaving is registered straight into the head, so it is
// arbitrated in the very next cycle. After reset the port sends the lane its
// Q credits, one a cycle, and it reports the wait of each request that leaves.
// The port also keeps the tags of its lane's last four requests. A word of an
// entering request that matches one of them is held: it is never pending, and
// the crossbar returns it from its history in the head's first return cycle.
module wrp_gather_port
  import wrp_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic [STAMP_BITS-1:0]    now,
  input  logic                     line_start,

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
  output logic [WORDS-1:0]         head_held,
  output logic [WORDS*HISTORY_INDEX_BITS-1:0] head_source,
  output logic [HISTORY_SLOT_BITS-1:0] head_slot,
  output logic                     credit,
  output logic                     wait_valid,
  output logic [STAMP_BITS-1:0]    wait_cycles
);

  localparam int BUFFER_DEPTH = QUEUE_DEPTH - 1;
  localparam int TAG_BITS = 4 + 9;
  localparam int SOURCE_BITS = WORDS * HISTORY_INDEX_BITS;

  // tags of the last requests, one slot a request
  logic [HISTORY_SLOTS-1:0][WORDS-1:0]              tag_valid;
  logic [HISTORY_SLOTS-1:0][WORDS-1:0][TAG_BITS-1:0] tag;
  logic [HISTORY_SLOT_BITS-1:0]                     tag_slot;

  // match of the entering request's words, lowest history index first
  logic [WORDS-1:0]     request_held;
  logic [SOURCE_BITS-1:0] request_source;

  always_comb begin
    request_held = '0;
    request_source = '0;
    for (int k = 0; k < WORDS; k++) begin
      for (int i = HISTORY_SLOTS * WORDS - 1; i >= 0; i--) begin
        if (request_row_valid[k / 3] & !line_start & tag_valid[i / WORDS][i % WORDS]
            & (tag[i / WORDS][i % WORDS] == {request_bank[4*k +: 4], request_addr[9*k +: 9]})) begin
          request_held[k] = 1'b1;
          request_source[HISTORY_INDEX_BITS*k +: HISTORY_INDEX_BITS] = HISTORY_INDEX_BITS'(i);
        end
      end
    end
  end

  // tag slots: written in turn on every request, cleared at a line start
  logic [WORDS-1:0] request_word_valid;

  always_comb begin
    for (int k = 0; k < WORDS; k++) begin
      request_word_valid[k] = request_row_valid[k / 3];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
      tag_slot <= '0;
    end else begin
      for (int s = 0; s < HISTORY_SLOTS; s++) begin
        if (request_valid & (tag_slot == HISTORY_SLOT_BITS'(s))) begin
          tag_valid[s] <= request_word_valid;
        end else if (line_start) begin
          tag_valid[s] <= '0;
        end
      end
      if (request_valid) begin
        tag_slot <= tag_slot + 1'b1;
      end
    end
  end

  for (genvar s = 0; s < HISTORY_SLOTS; s++) begin : g_tag

    logic                          tag_clk;
    logic [WORDS-1:0][TAG_BITS-1:0] words;

    wrp_clock_gate u_tag_gate (
      .clk         (clk),
      .enable      (request_valid & (tag_slot == HISTORY_SLOT_BITS'(s))),
      .test_enable (scan_en),
      .gated_clk   (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      for (int k = 0; k < WORDS; k++) begin
        words[k] <= {request_bank[4*k +: 4], request_addr[9*k +: 9]};
      end
    end

    assign tag[s] = words;

  end

  // buffer entries, written on every request, one-hot pointers
  logic [ROWS-1:0]                      entry_row_valid [BUFFER_DEPTH];
  logic [WORDS*4-1:0]                   entry_bank [BUFFER_DEPTH];
  logic [WORDS*9-1:0]                   entry_addr [BUFFER_DEPTH];
  logic [STAMP_BITS-1:0]                entry_stamp [BUFFER_DEPTH];
  logic [WORDS-1:0]                     entry_held [BUFFER_DEPTH];
  logic [SOURCE_BITS-1:0]               entry_source [BUFFER_DEPTH];
  logic [HISTORY_SLOT_BITS-1:0]         entry_slot [BUFFER_DEPTH];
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
    logic [WORDS-1:0]   held;
    logic [SOURCE_BITS-1:0] source;
    logic [HISTORY_SLOT_BITS-1:0] slot;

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
      held <= request_held;
      source <= request_source;
      slot <= tag_slot;
    end

    assign entry_row_valid[e] = row_valid;
    assign entry_bank[e] = bank;
    assign entry_addr[e] = addr;
    assign entry_stamp[e] = stamp;
    assign entry_held[e] = held;
    assign entry_source[e] = source;
    assign entry_slot[e] = slot;

  end

  // next head: oldest buffered request, or the arriving one
  logic [ROWS-1:0]      next_row_valid;
  logic [WORDS*4-1:0]   next_bank;
  logic [WORDS*9-1:0]   next_addr;
  logic [WORDS-1:0]     next_held;
  logic [SOURCE_BITS-1:0] next_source;
  logic [HISTORY_SLOT_BITS-1:0] next_slot;
  logic [WORDS-1:0]     next_pending;
  logic [WORDS*BANKS-1:0] next_select;

  always_comb begin
    if (buffer_empty) begin
      next_row_valid = request_row_valid;
      next_bank = request_bank;
      next_addr = request_addr;
      next_stamp = now;
      next_held = request_held;
      next_source = request_source;
      next_slot = tag_slot;
    end else begin
      next_row_valid = '0;
      next_bank = '0;
      next_addr = '0;
      next_stamp = '0;
      next_held = '0;
      next_source = '0;
      next_slot = '0;
      for (int e = 0; e < BUFFER_DEPTH; e++) begin
        next_row_valid = next_row_valid | (entry_row_valid[e] & {ROWS{read_pointer[e]}});
        next_bank = next_bank | (entry_bank[e] & {WORDS*4{read_pointer[e]}});
        next_addr = next_addr | (entry_addr[e] & {WORDS*9{read_pointer[e]}});
        next_stamp = next_stamp | (entry_stamp[e] & {STAMP_BITS{read_pointer[e]}});
        next_held = next_held | (entry_held[e] & {WORDS{read_pointer[e]}});
        next_source = next_source | (entry_source[e] & {SOURCE_BITS{read_pointer[e]}});
        next_slot = next_slot | (entry_slot[e] & {HISTORY_SLOT_BITS{read_pointer[e]}});
      end
    end
  end

  // only words of valid rows that are not held wait for a grant; banks decoded ahead of the arbiters
  always_comb begin
    for (int k = 0; k < WORDS; k++) begin
      next_pending[k] = next_row_valid[k / 3] & !next_held[k];
      for (int b = 0; b < BANKS; b++) begin
        next_select[BANKS*k + b] = next_bank[4*k +: 4] == 4'(b);
      end
    end
  end

  // head
  logic head_clk;
  logic head_first;
  logic [WORDS-1:0] head_held_words;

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
      head_first <= 1'b0;
      head_pending <= '0;
      write_pointer <= BUFFER_DEPTH'(1);
      read_pointer <= BUFFER_DEPTH'(1);
      occupancy <= '0;
      credits_owed <= OWED_BITS'(QUEUE_DEPTH);
      credit <= 1'b0;
      wait_valid <= 1'b0;
    end else begin
      head_valid <= head_load | (head_valid & !head_leave);
      head_first <= head_load;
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
    head_held_words <= next_held;
    head_source <= next_source;
    head_slot <= next_slot;
  end

  // held words go to the crossbar in the head's first cycle only
  assign head_held = head_held_words & {WORDS{head_valid & head_first}};

  // wait of a leaving head, from its entry to its last grant, for the counters
  always_ff @(posedge clk) begin
    wait_cycles <= now - head_stamp;
  end

  // checks
  queue_overflow : assert property (@(posedge clk) disable iff (!rst_n) !(request_valid & buffer_full));

  grant_not_pending : assert property (@(posedge clk) disable iff (!rst_n) (granted & ~head_pending) == '0);

  all_held_leaves_at_once : assert property (@(posedge clk) disable iff (!rst_n) (head_valid & head_first & (head_pending == '0)) |-> head_leave);

  for (genvar k = 0; k < WORDS; k++) begin : g_address_check
    address_in_slot_range : assert property (@(posedge clk) disable iff (!rst_n) !(request_valid & request_row_valid[k / 3]) | (request_addr[9*k +: 9] < 9'(RING_SLOTS * SLOT_WORDS)));
  end

endmodule
