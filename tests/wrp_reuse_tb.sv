`timescale 1ns/1ps
// Texel reuse of the gather ports, checked at the bank field's pins against a scoreboard
module wrp_reuse_tb;

  import wrp_pkg::*;

  localparam int LANES = 4;
  localparam int HISTORY = 4;
  localparam real PERIOD_NS = 7.81;
  localparam int RESET_CYCLES = 8;
  localparam int DRAIN_LIMIT = 400;
  localparam int ERRORS_SHOWN = 12;

  // bank field pins
  logic                          clk = 1'b0;
  logic                          rst_n = 1'b1;
  logic [3:0]                    line_start = '0;
  logic                          wr_valid = 1'b0;
  logic [3:0]                    wr_bank = '0;
  logic [8:0]                    wr_addr = '0;
  logic [31:0]                   wr_data = '0;
  logic [3:0]                    gq_valid = '0;
  logic [3:0][ROWS-1:0]          gq_row_valid = '0;
  logic [3:0][WORDS*4-1:0]       gq_bank = '0;
  logic [3:0][WORDS*9-1:0]       gq_addr = '0;
  logic [3:0]                    gq_credit;
  logic [3:0][WORDS-1:0]         gr_valid;
  logic [3:0]                    gr_last;
  logic [3:0][WORDS*32-1:0]      gr_data;
  logic [3:0]                    wait_valid;
  logic [3:0][STAMP_BITS-1:0]    wait_cycles;

  wrp_bank_field dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .line_start   (line_start),
    .wr_valid     (wr_valid),
    .wr_bank      (wr_bank),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .gq_valid     (gq_valid),
    .gq_row_valid (gq_row_valid),
    .gq_bank      (gq_bank),
    .gq_addr      (gq_addr),
    .gq_credit    (gq_credit),
    .gr_valid     (gr_valid),
    .gr_last      (gr_last),
    .gr_data      (gr_data),
    .wait_valid   (wait_valid),
    .wait_cycles  (wait_cycles)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // port-B reads at each bank's SRAM wrapper
  logic [BANKS-1:0]       bank_read;
  logic [BANKS-1:0][8:0]  bank_read_addr;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank_probe
    assign bank_read[b] = dut.g_bank[b].u_bank.u_sram.read_enable;
    assign bank_read_addr[b] = dut.g_bank[b].u_bank.u_sram.read_addr;
  end

  // scoreboard request
  class Request;
    int id;
    int lane;
    longint entry;
    longint first_head;
    longint last;
    bit [WORDS-1:0] used;
    logic [3:0] bank [WORDS];
    logic [8:0] addr [WORDS];
    bit tags_valid;
    bit [WORDS-1:0] held;
    Request source [WORDS];
    int source_word [WORDS];
    bit [WORDS-1:0] returned;
    logic [31:0] data [WORDS];
    int wait_reported;
  endclass

  Request outstanding [LANES][$];
  Request history [LANES][$];
  Request staged [LANES];
  int credits [LANES];
  longint last_return [LANES];
  longint cycle = 0;
  longint reset_end = 0;
  int next_id = 0;

  logic [31:0] bank_model [BANKS][512];

  // reads of the last four cycles, indexed by cycle modulo 4
  bit          read_valid [4][BANKS];
  logic [8:0]  read_addr [4][BANKS];
  logic [31:0] read_data [4][BANKS];
  int          read_claims [4][BANKS];

  // results
  string phase = "setup";
  int errors = 0;
  int phase_errors = 0;
  int requests_entered;
  int words_entered;
  int held_words;
  int reads;
  int merged_reads;
  int all_held;
  int in_flight_hits;
  int stalled;
  int pulses;
  int pulses_busy;
  int phases_failed = 0;
  string phases_run = "";

  task automatic fail(string message);
    errors++;
    phase_errors++;
    if (phase_errors <= ERRORS_SHOWN) $display("REUSE ERROR %s, cycle %0d: %s", phase, cycle, message);
  endtask

  // xorshift, so that a seed gives the same traffic in every simulator
  int unsigned random_state = 32'h2545f491;

  function automatic int unsigned random_below(int unsigned limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state % limit;
  endfunction

  // Source word w of row r, as the writer places it
  function automatic Request source_request(int lane, int row, int word);
    Request request = new();
    request.lane = lane;
    request.used = '1;
    for (int k = 0; k < WORDS; k++) begin
      request.bank[k] = 4'((word + k + 4 * (row % 4)) % BANKS);
      request.addr[k] = 9'(SLOT_WORDS * (row % RING_SLOTS) + (word + k) / 16);
    end
    request.last = -1;
    request.wait_reported = -1;
    return request;
  endfunction

  // Drive points: inputs are set and outputs sampled a fifth of a period after each
  // edge, because Verilator makes non-blocking assignments in initial blocks blocking.
  task automatic next_cycle();
    commit_inputs();
    @(posedge clk);
    cycle++;
    #(PERIOD_NS * 0.2);
    observe();
    gq_valid = '0;
    line_start = '0;
    wr_valid = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      staged[l] = null;
      gq_bank[l] = (WORDS * 4)'(random_below(1 << 12));
      gq_addr[l] = (WORDS * 9)'(random_below(1 << 14));
      gq_addr[l][WORDS*9-1 -: 14] = 14'(random_below(1 << 14));
    end
    run_generators();
  endtask

  task automatic cycles(int count);
    repeat (count) next_cycle();
  endtask

  // what the next edge registers
  task automatic commit_inputs();
    if (rst_n !== 1'b1) return;
    for (int l = 0; l < LANES; l++) begin
      if (line_start[l]) begin
        for (int i = 0; i < history[l].size(); i++) history[l][i].tags_valid = 1'b0;
        pulses++;
        if (outstanding[l].size() > 0) pulses_busy++;
      end
    end
    for (int l = 0; l < LANES; l++)
      if (gq_valid[l]) enter(staged[l], cycle + 1, line_start[l]);
    if (wr_valid) begin
      if (read_valid[cycle % 4][wr_bank] && read_addr[cycle % 4][wr_bank] == wr_addr)
        fail($sformatf("the bench wrote bank %0d address %0d in the cycle of a read there", wr_bank, wr_addr));
      bank_model[wr_bank][wr_addr] = wr_data;
    end
  endtask

  task automatic enter(Request request, longint entry_edge, bit cleared);
    int l = request.lane;
    request.id = next_id++;
    request.entry = entry_edge;
    request.held = '0;
    request.returned = '0;
    for (int k = 0; k < WORDS; k++) begin
      if (!request.used[k] || cleared) continue;
      for (int i = history[l].size() - 1; i >= 0 && !request.held[k]; i--) begin
        Request earlier = history[l][i];
        if (!earlier.tags_valid) continue;
        for (int j = 0; j < WORDS; j++) begin
          if (earlier.used[j] && earlier.bank[j] == request.bank[k] && earlier.addr[j] == request.addr[k]) begin
            request.held[k] = 1'b1;
            request.source[k] = earlier;
            request.source_word[k] = j;
            if ((earlier.returned & earlier.used) != earlier.used) in_flight_hits++;
            break;
          end
        end
      end
    end
    request.tags_valid = 1'b1;
    history[l].push_back(request);
    if (history[l].size() > HISTORY) void'(history[l].pop_front());
    outstanding[l].push_back(request);
    if (outstanding[l].size() == 1) request.first_head = entry_edge > last_return[l] - 2 ? entry_edge : last_return[l] - 2;
    requests_entered++;
    words_entered += $countones(request.used);
    held_words += $countones(request.held);
    if (request.held == request.used) all_held++;
  endtask

  // outputs of this cycle
  task automatic observe();
    int slot;
    int relative;
    if (rst_n !== 1'b1) begin
      if (gr_valid !== '0 || gr_last !== '0 || gq_credit !== '0 || wait_valid !== '0)
        fail($sformatf("outputs during the core reset: gr_valid %b, gr_last %b, gq_credit %b, wait_valid %b",
                       gr_valid, gr_last, gq_credit, wait_valid));
      if (bank_read !== '0) fail($sformatf("bank reads %b during the core reset", bank_read));
      return;
    end

    // credits: Q of them in cycles 1 to Q after the reset
    relative = int'(cycle - reset_end);
    for (int l = 0; l < LANES; l++) begin
      if ($isunknown(gq_credit[l])) fail($sformatf("lane %0d: gq_credit unknown", l));
      if (relative <= QUEUE_DEPTH && gq_credit[l] !== 1'(relative >= 1))
        fail($sformatf("lane %0d: gq_credit %b in cycle %0d after the core reset", l, gq_credit[l], relative));
      if (gq_credit[l] === 1'b1) credits[l]++;
      if (credits[l] > QUEUE_DEPTH) fail($sformatf("lane %0d holds %0d credits", l, credits[l]));
    end

    // waits, in the order of the requests
    for (int l = 0; l < LANES; l++) begin
      bit found = 1'b0;
      if (wait_valid[l] !== 1'b1) begin
        if (wait_valid[l] !== 1'b0) fail($sformatf("lane %0d: wait_valid unknown", l));
        continue;
      end
      for (int i = 0; i < outstanding[l].size(); i++) begin
        if (outstanding[l][i].wait_reported < 0) begin
          outstanding[l][i].wait_reported = int'(wait_cycles[l]);
          found = 1'b1;
          break;
        end
      end
      if (!found) fail($sformatf("lane %0d: wait_valid with no request waiting for its wait", l));
    end

    slot = int'((cycle + 1) % 4);
    for (int l = 0; l < LANES; l++) check_return(l, slot);

    // every read of three cycles ago served a bank word
    if (cycle - 3 >= reset_end) begin
      for (int b = 0; b < BANKS; b++) begin
        if (!read_valid[slot][b]) continue;
        if (read_claims[slot][b] == 0)
          fail($sformatf("bank %0d read address %0d in cycle %0d, and no bank word returned from it",
                         b, read_addr[slot][b], cycle - 3));
        if (read_claims[slot][b] > 1) merged_reads++;
      end
    end

    slot = int'(cycle % 4);
    for (int b = 0; b < BANKS; b++) begin
      if ($isunknown(bank_read[b])) fail($sformatf("bank %0d: read enable unknown", b));
      read_valid[slot][b] = bank_read[b] === 1'b1;
      read_addr[slot][b] = bank_read_addr[b];
      read_data[slot][b] = bank_model[b][bank_read_addr[b]];
      read_claims[slot][b] = 0;
      if (read_valid[slot][b]) reads++;
    end
  endtask

  task automatic check_return(int l, int slot);
    Request request;
    logic [31:0] expected;
    if ($isunknown(gr_valid[l]) || $isunknown(gr_last[l])) begin
      fail($sformatf("lane %0d: gr_valid %b, gr_last %b", l, gr_valid[l], gr_last[l]));
      return;
    end
    if (gr_valid[l] == '0 && !gr_last[l]) return;
    if (outstanding[l].size() == 0) begin
      fail($sformatf("lane %0d: gr_valid %b, gr_last %b with no request outstanding", l, gr_valid[l], gr_last[l]));
      return;
    end
    request = outstanding[l][0];

    for (int k = 0; k < WORDS; k++) begin
      if (!gr_valid[l][k]) continue;
      if (!request.used[k]) begin
        fail($sformatf("lane %0d request %0d: word %0d of an unused row returned", l, request.id, k));
        continue;
      end
      if (request.returned[k]) begin
        fail($sformatf("lane %0d request %0d: word %0d returned twice", l, request.id, k));
        continue;
      end
      request.returned[k] = 1'b1;
      if (request.held[k]) begin
        if (cycle != request.first_head + 3)
          fail($sformatf("lane %0d request %0d: held word %0d returned in cycle %0d, expected %0d (first head cycle %0d)",
                         l, request.id, k, cycle, request.first_head + 3, request.first_head));
        expected = request.source[k].data[request.source_word[k]];
      end else begin
        if (cycle < request.first_head + 3)
          fail($sformatf("lane %0d request %0d: bank word %0d returned in cycle %0d, before its first head cycle %0d + 3",
                         l, request.id, k, cycle, request.first_head));
        if (read_valid[slot][request.bank[k]] && read_addr[slot][request.bank[k]] == request.addr[k]) begin
          read_claims[slot][request.bank[k]]++;
          expected = read_data[slot][request.bank[k]];
        end else begin
          fail($sformatf("lane %0d request %0d: bank word %0d (bank %0d address %0d) returned with no read of it in cycle %0d",
                         l, request.id, k, request.bank[k], request.addr[k], cycle - 3));
          expected = bank_model[request.bank[k]][request.addr[k]];
        end
      end
      if (gr_data[l][32*k +: 32] !== expected)
        fail($sformatf("lane %0d request %0d: word %0d (%s, bank %0d address %0d) is %h, expected %h",
                       l, request.id, k, request.held[k] ? "held" : "read", request.bank[k], request.addr[k],
                       gr_data[l][32*k +: 32], expected));
      request.data[k] = expected;
    end

    if (!gr_last[l]) return;
    if ((request.returned & request.used) != request.used)
      fail($sformatf("lane %0d request %0d: gr_last with words %b still missing", l, request.id,
                     request.used & ~request.returned));
    if (gr_valid[l] == '0) fail($sformatf("lane %0d request %0d: gr_last with no word", l, request.id));
    if (request.held == request.used && cycle != request.first_head + 3)
      fail($sformatf("lane %0d request %0d: all words held, but gr_last came in cycle %0d, not %0d",
                     l, request.id, cycle, request.first_head + 3));
    if (request.wait_reported < 0)
      fail($sformatf("lane %0d request %0d: gr_last before its wait was reported", l, request.id));
    else if (request.wait_reported != int'(cycle - 3 - request.entry + 1))
      fail($sformatf("lane %0d request %0d: wait %0d, expected %0d (entry %0d, leave %0d)", l, request.id,
                     request.wait_reported, cycle - 3 - request.entry + 1, request.entry, cycle - 3));
    if (cycle - 3 > request.first_head) stalled++;
    request.last = cycle;
    request.returned = request.used;
    void'(outstanding[l].pop_front());
    last_return[l] = cycle;
    if (outstanding[l].size() > 0) begin
      Request next = outstanding[l][0];
      next.first_head = next.entry > cycle - 2 ? next.entry : cycle - 2;
    end
  endtask

  // lane drivers
  task automatic send(Request request);
    int l = request.lane;
    if (rst_n !== 1'b1 || credits[l] <= 0 || gq_valid[l]) begin
      fail($sformatf("the bench sent on lane %0d without a credit", l));
      return;
    end
    credits[l]--;
    gq_valid[l] = 1'b1;
    gq_row_valid[l] = '1;
    for (int k = 0; k < WORDS; k++) begin
      gq_bank[l][4*k +: 4] = request.bank[k];
      gq_addr[l][9*k +: 9] = request.addr[k];
    end
    staged[l] = request;
  endtask

  // a request of a directed run waits for a credit
  task automatic send_next(Request request);
    int limit = 0;
    while (credits[request.lane] == 0 || gq_valid[request.lane]) begin
      next_cycle();
      if (++limit > DRAIN_LIMIT) begin
        fail($sformatf("lane %0d got no credit", request.lane));
        return;
      end
    end
    send(request);
  endtask

  task automatic write_word(int bank, int addr, logic [31:0] data);
    wr_valid = 1'b1;
    wr_bank = 4'(bank);
    wr_addr = 9'(addr);
    wr_data = data;
  endtask

  // rewrite the three words of a request with new data, one a cycle
  task automatic rewrite(Request request);
    for (int k = 0; k < WORDS; k++) begin
      write_word(request.bank[k], request.addr[k], 32'(random_below(32'hffff_fff0)) ^ 32'h5a5a_0000);
      next_cycle();
    end
  endtask

  // Lane 0 as a hog: one request a cycle on banks 5 to 7 of row 0, never twice the same
  // address, so it holds those banks against every other lane while it runs.
  localparam int MODE_DIRECTED = 0;
  localparam int MODE_HOG = 1;
  localparam int MODE_RANDOM = 2;

  int mode [LANES] = '{default: MODE_DIRECTED};
  int hog_step = 0;
  int hog_sent = 0;
  int random_row [LANES];
  int random_word [LANES];
  int random_rows [4] = '{1, 2, 3, 6};
  int random_send_percent = 70;
  int random_pulse_permille = 8;
  bit touched [BANKS * 512];

  task automatic run_generators();
    if (rst_n !== 1'b1) return;
    for (int l = 0; l < LANES; l++) begin
      if (mode[l] == MODE_HOG && credits[l] > 0) begin
        send(source_request(l, 0, 16 * hog_step + 5));
        hog_step = (hog_step + 1) % SLOT_WORDS;
        hog_sent++;
      end else if (mode[l] == MODE_RANDOM) begin
        random_lane(l);
      end
    end
  endtask

  // A lane walks along a row, mostly by one or two words, sometimes standing or
  // stepping back, and now and then jumps to another row that the others also read.
  task automatic random_lane(int l);
    int pulse = random_below(1000);
    int draw = random_below(100);
    int choice = random_below(100);
    Request request;
    if (pulse < random_pulse_permille) line_start[l] = 1'b1;
    if (credits[l] == 0 || draw >= random_send_percent) return;
    if (choice < 45) random_word[l] += 1;
    else if (choice < 65) random_word[l] += 2;
    else if (choice < 77) random_word[l] += 0;
    else if (choice < 87) random_word[l] -= 1;
    else begin
      random_row[l] = random_rows[random_below(4)];
      random_word[l] = 16 * random_below(6);
      random_word[l] += random_below(16);
    end
    if (random_word[l] < 0) random_word[l] = 0;
    if (random_word[l] > LINE_WORDS - 3) random_word[l] = LINE_WORDS - 3;
    request = source_request(l, random_row[l], random_word[l]);
    for (int k = 0; k < WORDS; k++) touched[512 * request.bank[k] + request.addr[k]] = 1'b1;
    send(request);
  endtask

  // phases
  task automatic begin_phase(string name);
    phase = name;
    phase_errors = 0;
    requests_entered = 0;
    words_entered = 0;
    held_words = 0;
    reads = 0;
    merged_reads = 0;
    all_held = 0;
    in_flight_hits = 0;
    stalled = 0;
    pulses = 0;
    pulses_busy = 0;
    hog_sent = 0;
  endtask

  task automatic end_phase(string summary);
    phases_run = {phases_run, " ", phase};
    if (phase_errors == 0) begin
      $display("REUSE PASS %s: %s", phase, summary);
    end else begin
      phases_failed++;
      $display("REUSE FAIL %s: %0d errors (%s)", phase, phase_errors, summary);
    end
  endtask

  function automatic string counts();
    return $sformatf("%0d requests, %0d words, %0d held, %0d all held, %0d hits in flight, %0d reads, %0d merged, %0d stalled",
                     requests_entered, words_entered, held_words, all_held, in_flight_hits, reads, merged_reads, stalled);
  endfunction

  // every outstanding request returns, every credit comes back, and the last reads are checked
  task automatic drain();
    int limit = 0;
    bit busy = 1'b1;
    while (busy) begin
      busy = gq_valid != '0;
      for (int l = 0; l < LANES; l++) if (outstanding[l].size() > 0) busy = 1'b1;
      if (!busy) break;
      next_cycle();
      if (++limit > DRAIN_LIMIT) begin
        for (int l = 0; l < LANES; l++)
          if (outstanding[l].size() > 0)
            fail($sformatf("lane %0d: request %0d has not returned after %0d cycles", l, outstanding[l][0].id, DRAIN_LIMIT));
        for (int l = 0; l < LANES; l++) outstanding[l].delete();
        break;
      end
    end
    cycles(4);
    for (int l = 0; l < LANES; l++)
      if (credits[l] != QUEUE_DEPTH) fail($sformatf("lane %0d holds %0d credits after the drain, not %0d", l, credits[l], QUEUE_DEPTH));
  endtask

  task automatic expect_count(string what, int seen, int expected);
    if (seen != expected) fail($sformatf("%s: %0d, expected %0d", what, seen, expected));
  endtask

  task automatic expect_timing(string what, Request request, longint last, int wait_expected);
    if (request.last != last) fail($sformatf("%s: gr_last in cycle %0d, expected %0d", what, request.last, last));
    if (request.wait_reported != wait_expected)
      fail($sformatf("%s: wait %0d, expected %0d", what, request.wait_reported, wait_expected));
  endtask

  // The core reset falls in the middle of a cycle and rises a fifth of a period after
  // an edge, as the top's synchronizer releases it. That edge starts cycle 0, and the
  // credits come in cycles 1 to Q.
  task automatic core_reset();
    rst_n = 1'b0;
    gq_valid = '0;
    line_start = '0;
    wr_valid = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      outstanding[l].delete();
      history[l].delete();
      staged[l] = null;
      credits[l] = 0;
      last_return[l] = -100;
      if (mode[l] == MODE_HOG) mode[l] = MODE_DIRECTED;
    end
    for (int s = 0; s < 4; s++)
      for (int b = 0; b < BANKS; b++) read_valid[s][b] = 1'b0;
    cycles(RESET_CYCLES);
    rst_n = 1'b1;
    reset_end = cycle;
  endtask

  task automatic wait_credits();
    while (cycle < reset_end + QUEUE_DEPTH) next_cycle();
  endtask

  // Tag hit: lane 1, each request sent after the one before has returned
  task automatic run_tag_hit();
    begin_phase("tag_hit");
    send_next(source_request(1, 3, 100));
    drain();
    send_next(source_request(1, 3, 101));
    drain();
    expect_count("held words after the repeat of two words", held_words, 2);
    expect_count("reads after the repeat of two words", reads, 4);

    // three others, then a word of the request four back: still in the history
    for (int r = 4; r <= 6; r++) begin
      send_next(source_request(1, r, 200));
      drain();
    end
    send_next(source_request(1, 3, 103));
    drain();
    expect_count("held words with the match four requests back", held_words, 3);

    // now the first two requests are five and six back, so nothing matches
    send_next(source_request(1, 3, 100));
    drain();
    expect_count("held words with the match five requests back", held_words, 3);

    // a match at another word position
    send_next(source_request(1, 3, 98));
    drain();
    expect_count("held words with a match at another word position", held_words, 4);

    // same addresses in other banks (row 13 shares row 3's slot), and same banks at other addresses
    send_next(source_request(1, 13, 100));
    drain();
    send_next(source_request(1, 7, 100));
    drain();
    expect_count("held words where only the address or only the bank matches", held_words, 4);
    expect_count("reads", reads, 26);
    end_phase(counts());
  endtask

  // Hit in flight: lane 2 back to back, then lane 3 behind a stalled head
  task automatic run_in_flight();
    Request first;
    Request second;
    begin_phase("in_flight");
    first = source_request(2, 4, 300);
    second = source_request(2, 4, 301);
    send_next(first);
    next_cycle();
    send(second);
    next_cycle();
    send(source_request(2, 4, 302));
    next_cycle();
    send(source_request(2, 4, 300));
    drain();
    expect_count("held words back to back", held_words, 7);
    expect_count("all-held requests back to back", all_held, 1);
    expect_count("hits on requests not yet returned", in_flight_hits, 7);
    expect_count("reads back to back", reads, 5);
    expect_timing("second request, uncontended", second, first.last + 1, 1);
    end_phase(counts());

    // Lane 3 row 5 word 48 is on bank 4 and its next two words on the hog's banks, so
    // the first request waits at the head with the other four queued behind it.
    begin_phase("in_flight_queued");
    mode[0] = MODE_HOG;
    cycles(8);
    send_next(source_request(3, 5, 16 * 3 + 0));
    next_cycle();
    send(source_request(3, 5, 16 * 3 + 1));
    next_cycle();
    send(source_request(3, 5, 16 * 3 + 2));
    next_cycle();
    send(source_request(3, 5, 16 * 3 + 0));
    next_cycle();
    send(source_request(3, 5, 16 * 3 + 3));
    cycles(30);
    if (outstanding[3].size() != 5) fail($sformatf("lane 3 has %0d requests outstanding behind the hog, expected 5", outstanding[3].size()));
    mode[0] = MODE_DIRECTED;
    drain();
    expect_count("held words queued", held_words, 9);
    expect_count("hits on requests not yet returned, queued", in_flight_hits, 9);
    expect_count("reads, queued", reads, 3 * hog_sent + 6);
    end_phase(counts());
  endtask

  // All held: no read, wait 1, gr_last three cycles after the entry
  task automatic run_all_held();
    Request request;
    Request repeats [4];
    begin_phase("all_held");
    send_next(source_request(3, 8, 500));
    drain();
    request = source_request(3, 8, 500);
    send_next(request);
    drain();
    expect_count("reads of a repeated request", reads, 3);
    expect_timing("repeated request", request, request.entry + 3, 1);

    // four repeats back to back, each leaving in its first head cycle
    for (int i = 0; i < 4; i++) begin
      repeats[i] = source_request(3, 8, 500);
      send(repeats[i]);
      next_cycle();
    end
    drain();
    for (int i = 0; i < 4; i++) expect_timing($sformatf("repeat %0d", i), repeats[i], repeats[i].entry + 3, 1);
    expect_count("reads of the repeats", reads, 3);

    // an all-held request queued behind a stalled head leaves in its first head cycle
    mode[0] = MODE_HOG;
    cycles(8);
    send_next(source_request(3, 8, 16 * 4 + 5));
    next_cycle();
    request = source_request(3, 8, 500);
    send(request);
    cycles(20);
    mode[0] = MODE_DIRECTED;
    drain();
    expect_count("all-held requests", all_held, 6);
    if (request.last != request.first_head + 3 || request.first_head <= request.entry)
      fail($sformatf("all-held request behind a stalled head: entry %0d, first head %0d, gr_last %0d",
                     request.entry, request.first_head, request.last));
    end_phase(counts());
  endtask

  // Merging between lanes and the grant order, with reuse beside them
  task automatic run_merge();
    Request lane0;
    Request lane1;
    begin_phase("merge");
    for (int l = 0; l < LANES; l++) send(source_request(l, 5, 200));
    drain();
    expect_count("reads of one request on four lanes", reads, 3);
    expect_count("merged reads", merged_reads, 3);

    // rows 5 and 9 share the bank rotation, so lane 1 waits a cycle for lane 0
    lane0 = source_request(0, 5, 300);
    lane1 = source_request(1, 9, 300);
    send(lane0);
    send(lane1);
    send(source_request(2, 5, 200));
    send(source_request(3, 5, 201));
    drain();
    expect_timing("lane 0 against lane 1 on the same banks", lane0, lane0.entry + 3, 1);
    expect_timing("lane 1 behind lane 0", lane1, lane0.entry + 4, 2);
    expect_count("reads", reads, 3 + 6 + 1);
    expect_count("held words", held_words, 5);
    end_phase(counts());
  endtask

  // Line start with held words queued, in flight and returning. Lane 2 row r word w
  // starts at bank 2, so its first request is free of the hog and the next ones wait
  // on banks 5 to 7. The first request's words get new data once they are read, so a
  // port that kept its tags over the line start would return the old data. The pulse
  // comes 7 to 20 cycles after the first request, and the hog stops 10 cycles after
  // it or at the pulse.
  int state_queued;
  int state_in_flight;
  int state_returning;

  task automatic run_line_start();
    int offsets = 14;
    int expected_reads = 0;
    begin_phase("line_start");
    state_queued = 0;
    state_in_flight = 0;
    state_returning = 0;
    for (int offset = 0; offset < offsets; offset++) begin
      int row = 1 + offset % 8;
      int word = 2 - 4 * (row % 4) + 16 * (1 + offset);
      longint start;
      Request first;
      mode[0] = MODE_HOG;
      cycles(8);
      wait_credits_lane(2);
      start = cycle;

      // the pulse of a new line, with the line's first request in the same cycle
      first = source_request(2, row, word);
      line_start[2] = 1'b1;
      send(first);
      send(source_request(3, 9, 404 + 16 * offset));
      next_cycle();
      send(source_request(2, row, word + 1));
      next_cycle();
      send(source_request(2, row, word + 2));
      next_cycle();
      send(source_request(2, row, word));
      next_cycle();
      send(source_request(2, row, word - 1));
      rewrite(first);
      while (cycle < start + 7 + offset) begin
        if (cycle >= start + 10) mode[0] = MODE_DIRECTED;
        next_cycle();
      end

      // the pulse under test, every other time with a request in the same cycle
      mode[0] = MODE_DIRECTED;
      classify(2, state_queued, state_in_flight, state_returning);
      line_start[2] = 1'b1;
      if (offset % 2 == 1) begin
        if (credits[2] == 0) fail("lane 2 has no credit for the request with the line start");
        send(source_request(2, row, word + 2));
        expected_reads += 1;
      end
      next_cycle();
      send_next(source_request(2, row, word));
      next_cycle();
      send_next(source_request(2, row, word + 1));
      send_next(source_request(3, 9, 404 + 16 * offset));
      drain();
      expected_reads += 13;
    end
    expect_count("reads", reads, 3 * hog_sent + expected_reads);
    if (state_queued == 0 || state_in_flight == 0 || state_returning == 0)
      fail("the pulses missed a state of the held requests");
    end_phase($sformatf("pulses with %0d requests queued, %0d at the head or in flight and %0d returning; %s",
                        state_queued, state_in_flight, state_returning, counts()));
  endtask

  // outstanding requests of a lane by how far they have got
  task automatic classify(int l, inout int queued, inout int in_flight, inout int returning);
    for (int i = 0; i < outstanding[l].size(); i++) begin
      if (outstanding[l][i].returned != '0) returning++;
      else if (i == 0 && outstanding[l][i].first_head <= cycle) in_flight++;
      else queued++;
    end
  endtask

  task automatic wait_credits_lane(int l);
    int limit = 0;
    while (credits[l] == 0 || gq_valid[l]) begin
      next_cycle();
      if (++limit > DRAIN_LIMIT) begin
        fail($sformatf("lane %0d got no credit", l));
        return;
      end
    end
  endtask

  // Core reset in mid-reuse, then a request in the first cycle with a credit. Lane 1
  // row 2 word 12 sits on banks 4 to 6 and lane 2 row 3 word 9 on banks 5 to 7, so
  // lane 2 returns in two parts, and with the hog running both are queued when the
  // reset comes. Each offset moves to new addresses in the same banks.
  int cut_queued;
  int cut_in_flight;
  int cut_returning;

  task automatic run_core_reset();
    Request after_reset [2];
    Request repeat_request;
    int lanes [2] = '{1, 2};
    int rows [2] = '{2, 3};
    int words [2] = '{12, 9};
    cut_queued = 0;
    cut_in_flight = 0;
    cut_returning = 0;
    begin_phase("core_reset");
    for (int offset = 1; offset <= 20; offset++) begin
      int shift = 16 * offset;
      if (offset > 10) begin
        mode[0] = MODE_HOG;
        cycles(8);
      end
      for (int i = 0; i < 3; i++) begin
        for (int j = 0; j < 2; j++) begin
          wait_credits_lane(lanes[j]);
          send(source_request(lanes[j], rows[j], words[j] + shift + (i == 1 ? 1 : 0)));
        end
        next_cycle();
      end
      repeat ((offset - 1) % 10) next_cycle();
      classify(lanes[0], cut_queued, cut_in_flight, cut_returning);
      classify(lanes[1], cut_queued, cut_in_flight, cut_returning);
      core_reset();

      // new data under each lane's first word in cycles 0 and 1, where the first credit is used at once
      after_reset[0] = source_request(lanes[0], rows[0], words[0] + shift);
      after_reset[1] = source_request(lanes[1], rows[1], words[1] + shift);
      write_word(after_reset[0].bank[0], after_reset[0].addr[0], 32'(random_below(32'hffff_fff0)) ^ 32'hc3c3_0000);
      next_cycle();
      write_word(after_reset[1].bank[0], after_reset[1].addr[0], 32'(random_below(32'hffff_fff0)) ^ 32'h3c3c_0000);
      if (cycle != reset_end + 1 || credits[lanes[0]] == 0 || credits[lanes[1]] == 0)
        fail($sformatf("no credit in cycle %0d after the reset", cycle - reset_end));
      send(after_reset[0]);
      send(after_reset[1]);
      next_cycle();
      repeat_request = source_request(lanes[0], rows[0], words[0] + shift + 1);
      send(repeat_request);
      drain();
      if (after_reset[0].held != '0 || after_reset[1].held != '0) fail("the model held a word across the reset");
      if (repeat_request.held != 3'b011) fail("the model held no word after the reset");
    end
    if (cut_queued == 0 || cut_in_flight == 0 || cut_returning == 0)
      fail("the resets missed a state of the requests");
    end_phase($sformatf("resets cut %0d queued, %0d at the head or in flight and %0d returning requests; %s",
                        cut_queued, cut_in_flight, cut_returning, counts()));
  endtask

  // Random traffic on all four lanes over a few shared rows, with line starts at random.
  // Between lines the lanes drain, every lane gets a line start and the words read in
  // the line get new data. One line is cut by a core reset.
  task automatic run_random();
    int lines = 6;
    begin_phase("random");
    for (int l = 0; l < LANES; l++) begin
      random_row[l] = random_rows[l % 4];
      random_word[l] = 40 * l + 16 * (l / 2);
    end
    for (int line = 0; line < lines; line++) begin
      foreach (touched[i]) touched[i] = 1'b0;
      for (int l = 0; l < LANES; l++) mode[l] = MODE_RANDOM;
      if (line == 3) begin
        cycles(137);
        core_reset();
      end
      cycles(400);
      for (int l = 0; l < LANES; l++) mode[l] = MODE_DIRECTED;
      drain();
      line_start = '1;
      next_cycle();
      for (int i = 0; i < BANKS * 512; i++) begin
        if (!touched[i]) continue;
        write_word(i / 512, i % 512, 32'(random_below(32'hffff_fff0)) ^ 32'(i));
        next_cycle();
      end
      cycles(2);
    end
    if (held_words == 0 || all_held == 0 || in_flight_hits == 0 || merged_reads == 0 || stalled == 0 || pulses_busy == 0)
      fail($sformatf("the traffic missed a case: %s, %0d pulses with requests outstanding", counts(), pulses_busy));
    end_phase($sformatf("%0d pulses, %0d with requests outstanding; %s", pulses, pulses_busy, counts()));
  endtask

  initial begin
    int unsigned seed;
    if ($value$plusargs("seed=%d", seed)) random_state = seed == 0 ? 32'h2545f491 : seed;
    for (int l = 0; l < LANES; l++) last_return[l] = -100;

    // The reset falls just after time zero, so that the asynchronous clears act.
    #(0.1);
    core_reset();

    // every bank word gets known data
    for (int b = 0; b < BANKS; b++) begin
      for (int a = 0; a < RING_SLOTS * SLOT_WORDS; a++) begin
        write_word(b, a, {4'(b), 9'(a), 19'(random_below(1 << 19))});
        next_cycle();
      end
    end

    run_tag_hit();
    run_in_flight();
    run_all_held();
    run_merge();
    run_line_start();
    run_core_reset();
    run_random();

    if (errors == 0) begin
      $display("BENCH PASS texel reuse:%s", phases_run);
    end else begin
      $display("BENCH FAIL %0d errors in %0d phases", errors, phases_failed);
      $fatal(1, "texel reuse bench failed");
    end
    $finish;
  end

endmodule
