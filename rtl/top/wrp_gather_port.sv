// Gather port of one lane: a buffer of queued requests and a window of the
// head and, with WINDOW = 2, its immediate successor, whose pending words are
// offered to the banks. A request leaves at its last grant and its credit goes
// back to the lane. A successor that completes before its head stays in its
// register until the head completes, so no later request runs ahead of it.
// The window loads one request a cycle, from the buffer or straight from the
// lane when the buffer is empty.
module wrp_gather_port
  import wrp_pkg::*;
#(
  parameter int WINDOW = 2
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic [STAMP_BITS-1:0]     now,

  input  logic                      request_valid,
  input  logic [ROWS-1:0]           request_row_valid,
  input  logic [WORDS*4-1:0]        request_bank,
  input  logic [WORDS*9-1:0]        request_addr,

  // sequence of the request that the return side delivers next, as it will be
  // in the next cycle
  input  logic [SEQUENCE_BITS-1:0]  delivered_next,

  // window candidates, head first
  output logic [1:0][WORDS-1:0]     candidate,
  output logic [1:0][WORDS*4-1:0]   candidate_bank,
  output logic [1:0][WORDS*9-1:0]   candidate_addr,
  output logic [1:0][SEQUENCE_BITS-1:0] candidate_sequence,
  input  logic [1:0][WORDS-1:0]     granted,
  output logic [1:0]                leave,

  output logic                      credit,
  output logic [1:0]                wait_valid,
  output logic [1:0][STAMP_BITS-1:0] wait_cycles
);

  localparam int BUFFER_DEPTH = QUEUE_DEPTH - 1;
  localparam int OWED_BITS = $clog2(QUEUE_DEPTH + 1);

  // buffer entries, written on every request that is not loaded straight away
  logic [ROWS-1:0]          entry_row_valid [BUFFER_DEPTH];
  logic [WORDS*4-1:0]       entry_bank [BUFFER_DEPTH];
  logic [WORDS*9-1:0]       entry_addr [BUFFER_DEPTH];
  logic [STAMP_BITS-1:0]    entry_stamp [BUFFER_DEPTH];
  logic [BUFFER_DEPTH-1:0]  write_pointer;
  logic [BUFFER_DEPTH-1:0]  read_pointer;
  logic [BUFFER_DEPTH-1:0]  occupancy;
  logic                     buffer_empty;
  logic                     buffer_full;
  logic                     buffer_write;

  // occupancy is a thermometer code: bit i set when more than i entries wait
  assign buffer_empty = !occupancy[0];
  assign buffer_full = occupancy[BUFFER_DEPTH-1];

  for (genvar e = 0; e < BUFFER_DEPTH; e++) begin : g_entry

    logic                  entry_clk;
    logic [ROWS-1:0]       row_valid;
    logic [WORDS*4-1:0]    bank;
    logic [WORDS*9-1:0]    addr;
    logic [STAMP_BITS-1:0] stamp;

    wrp_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (buffer_write & write_pointer[e]),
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

  // next request for the window: oldest buffered one, or the arriving one
  logic [ROWS-1:0]          next_row_valid;
  logic [WORDS*4-1:0]       next_bank;
  logic [WORDS*9-1:0]       next_addr;
  logic [STAMP_BITS-1:0]    next_stamp;
  logic [WORDS-1:0]         next_pending;
  logic                     next_available;

  assign next_available = request_valid | !buffer_empty;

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

  // only words of valid rows wait for a grant
  always_comb begin
    for (int k = 0; k < WORDS; k++) begin
      next_pending[k] = next_row_valid[k / 3];
    end
  end

  // window registers
  logic                      head_valid;
  logic [WORDS-1:0]          head_pending;
  logic [WORDS*4-1:0]        head_bank;
  logic [WORDS*9-1:0]        head_addr;
  logic [SEQUENCE_BITS-1:0]  head_sequence;
  logic [STAMP_BITS-1:0]     head_stamp;
  logic                      successor_valid;
  logic [WORDS-1:0]          successor_pending;
  logic [WORDS*4-1:0]        successor_bank;
  logic [WORDS*9-1:0]        successor_addr;
  logic [SEQUENCE_BITS-1:0]  successor_sequence;
  logic [STAMP_BITS-1:0]     successor_stamp;
  logic [SEQUENCE_BITS-1:0]  load_sequence;

  // A request takes part only while the return side has a place for its
  // words: its sequence lies less than RETURN_PLACES past the delivered one.
  // Both flags are registered from the next cycle's sequences and delivered
  // count, so the comparison stays out of the arbitration path.
  logic                      head_eligible;
  logic                      successor_eligible;

  function automatic logic has_place(input logic [SEQUENCE_BITS-1:0] number,
                                     input logic [SEQUENCE_BITS-1:0] next_delivered);
    logic [SEQUENCE_BITS-1:0] distance;
    distance = number - next_delivered;
    return distance < SEQUENCE_BITS'(RETURN_PLACES);
  endfunction

  // The successor offers word k only while the head no longer needs word k,
  // so a lane's return gets at most one word per word position a cycle.
  assign candidate[0] = head_pending & {WORDS{head_eligible}};
  assign candidate[1] = successor_pending & ~head_pending & {WORDS{successor_eligible}};
  assign candidate_bank[0] = head_bank;
  assign candidate_bank[1] = successor_bank;
  assign candidate_addr[0] = head_addr;
  assign candidate_addr[1] = successor_addr;
  assign candidate_sequence[0] = head_sequence;
  assign candidate_sequence[1] = successor_sequence;

  // after this cycle's grants
  logic [WORDS-1:0] head_remaining;
  logic [WORDS-1:0] successor_remaining;
  logic             successor_stays;
  logic             head_load;
  logic             head_shift;
  logic             successor_load;
  logic             window_load;

  assign head_remaining = head_pending & ~granted[0];
  assign successor_remaining = successor_pending & ~granted[1];
  assign leave[0] = head_valid & (head_remaining == '0);
  assign leave[1] = successor_valid & (successor_pending != '0) & (successor_remaining == '0);
  assign successor_stays = successor_valid & (successor_remaining != '0);

  // the successor moves up when the head leaves and it still waits
  assign head_shift = leave[0] & successor_stays;
  assign head_load = (!head_valid | (leave[0] & !successor_stays)) & next_available;
  assign successor_load = (WINDOW == 2) & ((head_valid & !leave[0] & !successor_valid) | head_shift) & next_available;
  assign window_load = head_load | successor_load;
  assign buffer_write = request_valid & !(window_load & buffer_empty);

  logic [OWED_BITS-1:0] credits_owed;
  logic [OWED_BITS-1:0] credits_due;

  logic                 credit_now;

  assign credits_due = credits_owed + OWED_BITS'(leave[0]) + OWED_BITS'(leave[1]);
  assign credit_now = (credits_owed != '0) | leave[0] | leave[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_pending <= '0;
      load_sequence <= '0;
      write_pointer <= BUFFER_DEPTH'(1);
      read_pointer <= BUFFER_DEPTH'(1);
      occupancy <= '0;
      credits_owed <= OWED_BITS'(QUEUE_DEPTH);
      credit <= 1'b0;
    end else begin
      if (head_load) begin
        head_valid <= 1'b1;
        head_pending <= next_pending;
      end else if (head_shift) begin
        head_pending <= successor_remaining;
      end else if (leave[0]) begin
        head_valid <= 1'b0;
        head_pending <= '0;
      end else begin
        head_pending <= head_remaining;
      end
      if (window_load) begin
        load_sequence <= load_sequence + 1'b1;
      end
      if (buffer_write) begin
        write_pointer <= {write_pointer[BUFFER_DEPTH-2:0], write_pointer[BUFFER_DEPTH-1]};
      end
      if (window_load & !buffer_empty) begin
        read_pointer <= {read_pointer[BUFFER_DEPTH-2:0], read_pointer[BUFFER_DEPTH-1]};
      end
      if (buffer_write & !(window_load & !buffer_empty)) begin
        occupancy <= {occupancy[BUFFER_DEPTH-2:0], 1'b1};
      end else if (!buffer_write & window_load & !buffer_empty) begin
        occupancy <= {1'b0, occupancy[BUFFER_DEPTH-1:1]};
      end
      // credits go back one a cycle, the first in the cycle after the last grant
      credit <= credit_now;
      credits_owed <= credits_due - OWED_BITS'(credit_now);
    end
  end

  // A head-only port completes its requests in order, so its words never wait
  // and it needs no limit.
  if (WINDOW == 2) begin : g_places

    logic [SEQUENCE_BITS-1:0] head_next_sequence;
    logic [SEQUENCE_BITS-1:0] successor_next_sequence;

    always_comb begin
      if (head_load) begin
        head_next_sequence = load_sequence;
      end else if (head_shift) begin
        head_next_sequence = successor_sequence;
      end else begin
        head_next_sequence = head_sequence;
      end
      if (successor_load) begin
        successor_next_sequence = load_sequence;
      end else begin
        successor_next_sequence = successor_sequence;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        head_eligible <= 1'b1;
        successor_eligible <= 1'b1;
      end else begin
        head_eligible <= has_place(head_next_sequence, delivered_next);
        successor_eligible <= has_place(successor_next_sequence, delivered_next);
      end
    end

  end else begin : g_in_order

    assign head_eligible = 1'b1;
    assign successor_eligible = 1'b0;

  end

  // The late grant decisions reach the window's fields only through these
  // gates' enables and the head's shift select.
  logic head_clk;

  wrp_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load | head_shift),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (head_shift) begin
      head_bank <= successor_bank;
      head_addr <= successor_addr;
      head_sequence <= successor_sequence;
      head_stamp <= successor_stamp;
    end else begin
      head_bank <= next_bank;
      head_addr <= next_addr;
      head_sequence <= load_sequence;
      head_stamp <= next_stamp;
    end
  end

  if (WINDOW == 2) begin : g_successor

    logic successor_clk;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        successor_valid <= 1'b0;
        successor_pending <= '0;
      end else begin
        if (successor_load) begin
          successor_valid <= 1'b1;
          successor_pending <= next_pending;
        end else if (leave[0]) begin
          successor_valid <= 1'b0;
          successor_pending <= '0;
        end else begin
          successor_pending <= successor_remaining;
        end
      end
    end

    wrp_clock_gate u_successor_gate (
      .clk         (clk),
      .enable      (successor_load),
      .test_enable (scan_en),
      .gated_clk   (successor_clk)
    );

    always_ff @(posedge successor_clk) begin
      successor_bank <= next_bank;
      successor_addr <= next_addr;
      successor_sequence <= load_sequence;
      successor_stamp <= next_stamp;
    end

  end else begin : g_head_only

    assign successor_valid = 1'b0;
    assign successor_pending = '0;
    assign successor_bank = '0;
    assign successor_addr = '0;
    assign successor_sequence = '0;
    assign successor_stamp = '0;

  end

  // wait of each request that leaves, from its entry to its last grant,
  // registered for the counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_valid <= '0;
    end else begin
      wait_valid <= leave;
    end
  end

  logic [STAMP_BITS-1:0] head_wait;
  logic [STAMP_BITS-1:0] successor_wait;

  always_ff @(posedge clk) begin
    head_wait <= now - head_stamp;
  end

  if (WINDOW == 2) begin : g_successor_wait
    always_ff @(posedge clk) begin
      successor_wait <= now - successor_stamp;
    end
  end else begin : g_no_successor_wait
    assign successor_wait = '0;
  end

  assign wait_cycles[0] = head_wait;
  assign wait_cycles[1] = successor_wait;

  // checks
  queue_overflow : assert property (@(posedge clk) disable iff (!rst_n) !(buffer_write & buffer_full & !(window_load & !buffer_empty)));

  grant_not_offered : assert property (@(posedge clk) disable iff (!rst_n) ((granted[0] & ~candidate[0]) == '0) && ((granted[1] & ~candidate[1]) == '0));

  successor_needs_head : assert property (@(posedge clk) disable iff (!rst_n) !successor_valid | head_valid);

  successor_follows_head : assert property (@(posedge clk) disable iff (!rst_n) !successor_valid | (successor_sequence == head_sequence + 1'b1));

  for (genvar k = 0; k < WORDS; k++) begin : g_address_check
    address_in_slot_range : assert property (@(posedge clk) disable iff (!rst_n) !(request_valid & request_row_valid[k / 3]) | (request_addr[9*k +: 9] < 9'(RING_SLOTS * SLOT_WORDS)));
  end

endmodule
