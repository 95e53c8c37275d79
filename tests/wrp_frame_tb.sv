`timescale 1ns/1ps
// Frame and line sequencing at the ports: frames that end early, cut rows, rows rewritten while read, ENABLE set again
module wrp_frame_tb;
  import wrp_ref_pkg::*;
  import wrp_tb_pkg::*;

  localparam int ROWS = wrp_pkg::ROWS;
  localparam int QUEUE_DEPTH = wrp_pkg::QUEUE_DEPTH;
  localparam logic [11:0] ADDRESS_CTRL = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS = 12'h001;
  localparam logic [11:0] ADDRESS_WRITER = 12'h002;
  localparam logic [11:0] ADDRESS_FAR_MESH = 12'h400;
  localparam logic [11:0] ADDRESS_NEAR_MESH = 12'h800;
  localparam int STATUS_OVERRUN = 3;
  localparam int OUTPUT_FRAMES = 4;
  localparam int MONITOR_FRAMES = 64;
  localparam int PREPARED_LINES = 64;
  localparam int LINE_LIMIT = 3387;
  localparam int MAX_ERRORS_SHOWN = 20;

  // ports
  logic        clk;
  logic        rst_n;
  logic        mcu_clk;
  logic        mcu_rst_n;
  logic        vin_valid;
  logic        vin_sof;
  logic        vin_eol;
  logic [15:0] vin_data;
  logic        vout_valid;
  logic        vout_ready;
  logic        vout_sof;
  logic        vout_eol;
  logic [23:0] vout_data;
  logic        reg_req;
  logic        reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        scan_en;
  logic        scan_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  wrp_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .mcu_clk    (mcu_clk),
    .mcu_rst_n  (mcu_rst_n),
    .vin_valid  (vin_valid),
    .vin_sof    (vin_sof),
    .vin_eol    (vin_eol),
    .vin_data   (vin_data),
    .vout_valid (vout_valid),
    .vout_ready (vout_ready),
    .vout_sof   (vout_sof),
    .vout_eol   (vout_eol),
    .vout_data  (vout_data),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // run options
  string case_name;
  real clk_period_ns;
  real mcu_period_ns;
  real mcu_phase_ns;
  real reset_ns;
  longint case_limit;

  // results
  int errors;
  longint cycle;
  bit started;
  string summary;

  // The verdict is printed once and later failures are dropped, because Verilator
  // runs on to the end of the time step after $finish.
  bit finished;

  task automatic fail(string message);
    if (finished) return;
    errors++;
    if (errors <= MAX_ERRORS_SHOWN)
      $display("BENCH FAIL %s: %s (cycle %0d)", case_name, message, cycle);
  endtask

  function automatic void note(string text);
    summary = (summary == "") ? text : {summary, ", ", text};
  endfunction

  task automatic finish_run();
    if (finished) return;
    finished = 1'b1;
    if (errors > 0)
      $display("BENCH FAIL %s: %0d errors; %s; %0d cycles", case_name, errors, summary, cycle);
    else
      $display("BENCH PASS %s: %s; %0d cycles", case_name, summary, cycle);
    $finish;
  endtask

  // clocks
  initial begin
    clk = 1'b0;
    wait (started);
    forever begin
      #(clk_period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    mcu_clk = 1'b0;
    wait (started);
    #(mcu_phase_ns);
    forever begin
      #(mcu_period_ns / 2.0);
      mcu_clk = ~mcu_clk;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // watchdog
  initial begin
    wait (started);
    forever begin
      @(posedge clk);
      if (cycle > case_limit) begin
        fail($sformatf("watchdog: case still running after %0d cycles", case_limit));
        finish_run();
      end
    end
  end

  // Stimulus is driven a fifth of a period after each edge, because Verilator makes
  // non-blocking assignments in initial blocks blocking.
  real last_clk_drive_time;

  task automatic clk_drive_point();
    @(posedge clk);
    #(clk_period_ns * 0.2);
    last_clk_drive_time = $realtime;
  endtask

  task automatic mcu_drive_point();
    @(posedge mcu_clk);
    #(mcu_period_ns * 0.2);
  endtask

  task automatic blank(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // Both resets fall just after time zero, so that the asynchronous clears act
  // before the first clock edge.
  task automatic initial_reset();
    #(0.1);
    rst_n = 1'b0;
    mcu_rst_n = 1'b0;
    #(reset_ns);
    fork
      begin
        clk_drive_point();
        rst_n = 1'b1;
      end
      begin
        mcu_drive_point();
        mcu_rst_n = 1'b1;
      end
    join
  endtask

  // ---------------------------------------------------------------------------
  // register port

  // The access returns as soon as reg_ack rises, with the request already lowered,
  // so that a write can follow its acknowledge at once. The next access first waits
  // for the acknowledge to fall.
  longint ack_cycle;

  task automatic register_access(input bit write, input logic [11:0] address,
                                 input logic [31:0] data, output logic [31:0] read_data);
    int waited;
    read_data = '0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < 16) begin
      mcu_drive_point();
      waited++;
    end
    if (reg_ack !== 1'b0)
      fail($sformatf("reg_ack still high 16 mcu_clk cycles after the request fell, before an access to 0x%03h",
                     address));
    mcu_drive_point();
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;

    waited = 0;
    do begin
      mcu_drive_point();
      waited++;
    end while (reg_ack !== 1'b1 && waited < 64);
    if (reg_ack !== 1'b1)
      fail($sformatf("register %s of 0x%03h: no acknowledge within 64 mcu_clk cycles", write ? "write" : "read",
                     address));
    ack_cycle = cycle;
    read_data = reg_rdata;
    reg_req = 1'b0;
  endtask

  task automatic register_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    register_access(1'b1, address, data, unused);
  endtask

  task automatic register_read(input logic [11:0] address, output logic [31:0] data);
    register_access(1'b0, address, '0, data);
  endtask

  task automatic load_meshes();
    for (int plane = 0; plane < 2; plane++)
      for (int n = 0; n < 20 * mesh_columns(plane); n++)
        register_write(((plane == PLANE_FAR) ? ADDRESS_FAR_MESH : ADDRESS_NEAR_MESH) + 12'(n), mesh[plane][n]);
  endtask

  task automatic enable(bit on);
    register_write(ADDRESS_CTRL, {31'h0, on});
  endtask

  task automatic read_status(output logic [31:0] value);
    register_read(ADDRESS_STATUS, value);
  endtask

  // ---------------------------------------------------------------------------
  // meshes

  function automatic void mesh_identity();
    mesh_affine(PLANE_FAR, 0.0, 1.0, 0.0, 0.0, 0.0, 1.0);
    mesh_affine(PLANE_NEAR, 1200.0, 1.0, 0.0, 0.0, 0.0, 1.0);
  endfunction

  // every line of both planes reads rows first_row to first_row + 3 at phase 0
  function automatic void mesh_constant_rows(int first_row);
    mesh_affine(PLANE_FAR, 0.0, 1.0, 0.0, real'(first_row + 1), 0.0, 0.0);
    mesh_affine(PLANE_NEAR, 1200.0, 1.0, 0.0, real'(first_row + 1), 0.0, 0.0);
  endfunction

  // rows read by each line over both planes, for pacing the source
  int line_low[PREPARED_LINES];
  int line_high[PREPARED_LINES];

  function automatic void prepare_lines();
    int low;
    int high;
    for (int y = 0; y < PREPARED_LINES; y++) begin
      line_rows(PLANE_FAR, y, line_low[y], line_high[y]);
      line_rows(PLANE_NEAR, y, low, high);
      if (low < line_low[y]) line_low[y] = low;
      if (high > line_high[y]) line_high[y] = high;
    end
  endfunction

  function automatic int last_line_reading(int row);
    int last;
    last = -1;
    for (int y = 0; y < PREPARED_LINES; y++)
      if (line_low[y] <= row) last = y;
    return last;
  endfunction

  // ---------------------------------------------------------------------------
  // video source

  int rows_sent[FRAMES];
  longint eol_cycle;
  longint sof_cycle;
  bit feed_stop;
  bit feed_cut;
  bit feed_busy;

  task automatic drive_pixel(logic [15:0] data, bit start, bit last);
    if ($realtime != last_clk_drive_time) clk_drive_point();
    vin_valid = 1'b1;
    vin_data = data;
    vin_sof = start;
    vin_eol = last;
    if (start) sof_cycle = cycle;
    if (last) eol_cycle = cycle;
    clk_drive_point();
    vin_valid = 1'b0;
    vin_sof = 1'b0;
    vin_eol = 1'b0;
    vin_data = 16'(mix(32'(cycle)));
  endtask

  // Pixels [first, last) of a row, with vin_eol on pixel 1599. A row that stops
  // short has no vin_eol and is cut, and feed_cut cuts it at any pixel.
  task automatic send_pixels(int frame, int row, int first, int last);
    for (int column = first; column < last; column++) begin
      if (feed_cut) return;
      sent_pixel[frame][row][column] = source_pixel(frame, row, column);
      drive_pixel(sent_pixel[frame][row][column], row == 0 && column == 0, column == SOURCE_WIDTH - 1);
    end
    if (last == SOURCE_WIDTH) begin
      row_length[frame][row] = SOURCE_WIDTH;
      rows_sent[frame] = row + 1;
    end
  endtask

  task automatic send_row(int frame, int row);
    send_pixels(frame, row, 0, SOURCE_WIDTH);
  endtask

  task automatic send_rows(int frame, int first_row, int last_row);
    for (int row = first_row; row <= last_row; row++)
      send_row(frame, row);
  endtask

  // a row of length pixels that ends with vin_eol, which the writer pads
  task automatic send_short_row(int frame, int row, int length);
    for (int column = 0; column < length; column++) begin
      sent_pixel[frame][row][column] = source_pixel(frame, row, column);
      drive_pixel(sent_pixel[frame][row][column], row == 0 && column == 0, column == length - 1);
    end
    row_length[frame][row] = length;
  endtask

  // A row is sent only once every line that reads nine rows below it is out, so
  // that no row is overwritten while a lane may still read it.
  task automatic feed_paced(int frame, int first_row, int last_row, int blanking);
    int needed;
    feed_busy = 1'b1;
    for (int row = first_row; row <= last_row && !feed_stop; row++) begin
      needed = last_line_reading(row - 9);
      while (source_lines_done[frame] <= needed && !feed_stop) @(posedge clk);
      send_row(frame, row);
      blank(blanking);
    end
    feed_busy = 1'b0;
  endtask

  // stop the paced feed at once, or after the row in progress
  task automatic stop_feed(bit cut);
    feed_stop = 1'b1;
    feed_cut = cut;
    while (feed_busy) @(posedge clk);
    feed_stop = 1'b0;
    feed_cut = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // output monitor

  // Output frame k reads source frame expected_source[k], its pixels are compared up
  // to line check_last[k], and it ends after line cut_line[k]. A case may raise
  // output_frames up to MONITOR_FRAMES.
  int output_frames;
  int expected_source[MONITOR_FRAMES];
  int check_last[MONITOR_FRAMES];
  int cut_line[MONITOR_FRAMES];
  int source_lines_done[FRAMES];
  bit ready_hold;
  int hold_after_line;
  bit diagnose_only;
  int diagnose_mismatches;
  bit ready_gaps;                // vout_ready low in every third cycle

  // frame 0 line by line: mismatches are counted rather than failed when count_by_line is set
  bit count_by_line;
  int far_lines_out;
  longint far_end_cycle[SOURCE_HEIGHT];
  int line_mismatches[SOURCE_HEIGHT];
  int mismatch_column[SOURCE_HEIGHT];
  logic [23:0] mismatch_expected[SOURCE_HEIGHT];
  logic [23:0] mismatch_seen[SOURCE_HEIGHT];

  // frame by frame: mismatches are counted rather than failed when count_by_frame is set
  bit count_by_frame;
  longint frame_far_end[MONITOR_FRAMES];
  int frame_mismatches[MONITOR_FRAMES];
  int frame_mismatch_line[MONITOR_FRAMES];
  int frame_mismatch_column[MONITOR_FRAMES];
  logic [23:0] frame_mismatch_expected[MONITOR_FRAMES];
  logic [23:0] frame_mismatch_seen[MONITOR_FRAMES];

  int out_frame;              // output frames started, less one
  bit in_frame;
  int out_line;
  int out_column;
  int lines_done;
  longint last_pixel_cycle;
  longint line_end_cycle;
  longint frame_end_cycle;
  longint frame_start_cycle;
  int ended_lines;
  int longest_line;
  int pixels_checked;
  logic held_valid;
  logic [23:0] held_data;
  logic held_sof;
  logic held_eol;

  function automatic void clear_monitor();
    out_frame = -1;
    in_frame = 1'b0;
    out_line = 0;
    out_column = 0;
    lines_done = 0;
    last_pixel_cycle = 0;
    line_end_cycle = 0;
    frame_end_cycle = 0;
    frame_start_cycle = 0;
    ended_lines = 0;
    longest_line = 0;
    pixels_checked = 0;
    held_valid = 1'b0;
    ready_hold = 1'b0;
    hold_after_line = -1;
    diagnose_only = 1'b0;
    diagnose_mismatches = 0;
    ready_gaps = 1'b0;
    count_by_line = 1'b0;
    count_by_frame = 1'b0;
    output_frames = OUTPUT_FRAMES;
    far_lines_out = 0;
    for (int y = 0; y < SOURCE_HEIGHT; y++) begin
      far_end_cycle[y] = -1;
      line_mismatches[y] = 0;
    end
    for (int k = 0; k < MONITOR_FRAMES; k++) begin
      expected_source[k] = -1;
      check_last[k] = -1;
      cut_line[k] = SOURCE_HEIGHT - 1;
      frame_far_end[k] = -1;
      frame_mismatches[k] = 0;
    end
    for (int f = 0; f < FRAMES; f++)
      source_lines_done[f] = 0;
  endfunction

  task automatic check_transfer();
    logic [23:0] expected;
    int source;
    if (!in_frame) begin
      if (vout_sof !== 1'b1) begin
        fail($sformatf("pixel 0x%06h without vout_sof after output frame %0d ended", vout_data, out_frame));
        return;
      end
      out_frame++;
      in_frame = 1'b1;
      out_line = 0;
      out_column = 0;
      lines_done = 0;
      frame_start_cycle = cycle;
      if (out_frame >= output_frames) begin
        fail("more output frames than the case expects");
        out_frame = output_frames - 1;
      end
    end else if (vout_sof !== 1'b0) begin
      fail($sformatf("vout_sof %b in output frame %0d at line %0d column %0d", vout_sof, out_frame, out_line,
                     out_column));
    end
    if (vout_eol !== (out_column == SOURCE_WIDTH - 1))
      fail($sformatf("vout_eol %b in output frame %0d at line %0d column %0d", vout_eol, out_frame, out_line,
                     out_column));

    source = expected_source[out_frame];
    if (source >= 0 && out_line <= check_last[out_frame]) begin
      expected = expected_column(out_column, out_line, source);
      if (vout_data !== expected) begin
        if (count_by_line && out_frame == 0) begin
          if (line_mismatches[out_line] == 0) begin
            mismatch_column[out_line] = out_column;
            mismatch_expected[out_line] = expected;
            mismatch_seen[out_line] = vout_data;
          end
          line_mismatches[out_line]++;
        end else if (count_by_frame) begin
          if (frame_mismatches[out_frame] == 0) begin
            frame_mismatch_line[out_frame] = out_line;
            frame_mismatch_column[out_frame] = out_column;
            frame_mismatch_expected[out_frame] = expected;
            frame_mismatch_seen[out_frame] = vout_data;
          end
          frame_mismatches[out_frame]++;
        end else if (diagnose_only)
          diagnose_mismatches++;
        else
          fail($sformatf("output frame %0d (source frame %0d) line %0d column %0d: expected 0x%06h, seen 0x%06h",
                         out_frame, source, out_line, out_column, expected, vout_data));
      end
      pixels_checked++;
    end
    if (out_frame == 0 && out_column == plane_width(PLANE_FAR) - 1) begin
      far_end_cycle[out_line] = cycle;
      far_lines_out = out_line + 1;
    end
    if (out_line == 0 && out_column == plane_width(PLANE_FAR) - 1)
      frame_far_end[out_frame] = cycle;

    out_column++;
    if (out_column == SOURCE_WIDTH) begin
      if (lines_done > 0 && cycle - line_end_cycle > longest_line)
        longest_line = int'(cycle - line_end_cycle);
      line_end_cycle = cycle;
      out_column = 0;
      out_line++;
      lines_done++;
      if (source >= 0) source_lines_done[source] = lines_done;
      if (out_line - 1 == hold_after_line) ready_hold = 1'b1;
      if (out_line - 1 == cut_line[out_frame]) begin
        in_frame = 1'b0;
        ended_lines = lines_done;
        frame_end_cycle = cycle;
      end
    end
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      // a pixel offered and not taken stays offered, unchanged
      if (held_valid && (vout_valid !== 1'b1 || vout_data !== held_data || vout_sof !== held_sof
                         || vout_eol !== held_eol))
        fail($sformatf("pixel offered at line %0d column %0d changed before vout_ready", out_line, out_column));
      held_valid = vout_valid === 1'b1 && vout_ready !== 1'b1;
      held_data = vout_data;
      held_sof = vout_sof;
      held_eol = vout_eol;
      if (vout_valid === 1'b1 && vout_ready === 1'b1) begin
        last_pixel_cycle = cycle;
        check_transfer();
      end
    end
    vout_ready <= !ready_hold && !(ready_gaps && cycle % 3 == 2);
  end

  // Wait for the output to reach a line of the current frame. The wait fails when
  // no pixel moves for the given number of cycles, and gives up at the deadline.
  task automatic wait_output_line(int frame, int line, int stall_cycles, longint deadline, string what,
                                  output bit reached);
    longint wait_start;
    wait_start = cycle;
    reached = 1'b0;
    while (cycle < deadline) begin
      if (out_frame > frame || (out_frame == frame && (lines_done >= line || !in_frame))) begin
        reached = 1'b1;
        return;
      end
      if (!ready_hold && cycle - last_pixel_cycle > stall_cycles && cycle - wait_start > stall_cycles) begin
        fail($sformatf("%s: output frame %0d stopped at line %0d column %0d, no pixel for %0d cycles", what,
                       out_frame, out_line, out_column, stall_cycles));
        return;
      end
      @(posedge clk);
    end
    fail($sformatf("%s: output frame %0d at line %0d column %0d at the deadline", what, out_frame, out_line,
                   out_column));
  endtask

  // ---------------------------------------------------------------------------
  // bring-up

  task automatic release_output();
    hold_after_line = -1;
    ready_hold = 1'b0;
    last_pixel_cycle = cycle;
    line_end_cycle = cycle;
    longest_line = 0;
  endtask

  task automatic bring_up();
    clear_monitor();
    initial_reset();
    load_meshes();
    enable(1'b1);
  endtask

  // ---------------------------------------------------------------------------
  // sof_twice, sof_twice_rows and sof_once: new frames during one output frame

  // The output stops at line hold_line of frame 0 while frames 1 and 2 pass at one
  // pixel per cycle. The one-bit frame toggle is then back at frame 0's value, yet
  // frame 0 has ended, so its remaining lines must read all rows at once, set OVERRUN
  // and run to line 599. In sof_twice_rows, frame 2 holds the rows that frame 0's
  // next lines would wait for, and OVERRUN is cleared before the output goes on.
  // sof_once sends frame 1 alone, whose 8 rows stay intact for the next output frame.
  task automatic run_sof_twice(bit rows_case, bit second_frame);
    int hold_line;
    int first_rows;
    int second_rows;
    bit reached;
    logic [31:0] status;
    longint release_cycle;

    if (!$value$plusargs("hold_line=%d", hold_line)) hold_line = 18;
    case_limit = rows_case ? 400000 : 2200000;
    mesh_identity();
    prepare_lines();
    bring_up();
    expected_source[0] = 0;
    check_last[0] = hold_line - 1;
    hold_after_line = hold_line - 1;
    fork
      feed_paced(0, 0, SOURCE_HEIGHT - 1, 8);
    join_none

    wait_output_line(0, hold_line, 20000, cycle + 200000, "frame 0 before the stall", reached);
    if (!reached) return;
    stop_feed(1'b0);
    blank(6000);
    note($sformatf("vout_ready held at frame 0 line %0d column %0d with rows 0 to %0d sent", out_line, out_column,
                   rows_sent[0] - 1));
    if (out_line != hold_line)
      fail($sformatf("bench timing: the output was at line %0d, not %0d, when the lanes stopped", out_line,
                     hold_line));

    first_rows = rows_case ? 12 : 8;
    second_rows = rows_case ? hold_line + 5 : 8;
    send_rows(1, 0, first_rows - 1);
    if (second_frame) begin
      send_rows(2, 0, second_rows - 1);
      note($sformatf("frames 1 and 2 of %0d and %0d rows", first_rows, second_rows));
    end else begin
      expected_source[1] = 1;
      check_last[1] = 3;
      note($sformatf("frame 1 of %0d rows", first_rows));
    end
    blank(100);

    if (rows_case) begin
      register_write(ADDRESS_STATUS, 32'h8);
      read_status(status);
      if (status[STATUS_OVERRUN] !== 1'b0)
        fail($sformatf("STATUS 0x%08h after clearing OVERRUN with the lanes stopped", status));
    end

    release_output();
    release_cycle = cycle;
    if (rows_case) begin
      wait_output_line(0, hold_line + 2, 20000, cycle + 40000, "frame 0 after vout_ready rose", reached);
      read_status(status);
      note($sformatf("STATUS 0x%08h at frame 0 line %0d", status, out_line));
      if (status[STATUS_OVERRUN] !== 1'b1)
        fail($sformatf("OVERRUN clear at line %0d of frame 0, which reads rows %0d and up after frames 1 and 2 (%0d and %0d rows) ended it",
                       out_line, hold_line - 1, first_rows, second_rows));
      return;
    end

    // one panel line time a line, with a line of margin
    wait_output_line(0, SOURCE_HEIGHT, 20000, release_cycle + (SOURCE_HEIGHT - hold_line + 1) * LINE_LIMIT,
                     "frame 0 after vout_ready rose", reached);
    if (out_frame == 0 && in_frame)
      note($sformatf("frame 0 at line %0d after %0d cycles", lines_done, cycle - release_cycle));
    else
      note($sformatf("frame 0 ended with %0d lines %0d cycles after vout_ready rose, longest line %0d cycles",
                     ended_lines, frame_end_cycle - release_cycle, longest_line));
    read_status(status);
    note($sformatf("STATUS 0x%08h", status));
    if (!reached) return;
    if (status[STATUS_OVERRUN] !== 1'b1)
      fail($sformatf("OVERRUN clear after frame 0's lines %0d to 599 read rows that frames 1 and 2 never wrote",
                     hold_line));

    // the next output frame reads source frame 1, whose vin_sof has been taken
    while (out_frame < 1 && cycle < frame_end_cycle + 4 * LINE_LIMIT) @(posedge clk);
    if (out_frame < 1) begin
      fail($sformatf("no vout_sof within %0d cycles after frame 0's last vout_eol", 4 * LINE_LIMIT));
      return;
    end
    note($sformatf("next vout_sof %0d cycles after frame 0's last vout_eol", frame_start_cycle - frame_end_cycle));
    wait_output_line(1, 4, 20000, cycle + 6 * LINE_LIMIT, "output frame 1", reached);
    note($sformatf("output frame 1 at line %0d, %0d pixels checked", lines_done, pixels_checked));
  endtask

  // ---------------------------------------------------------------------------
  // cut_row, cut_row_none and cut_row_full: the end of a frame whose lines read
  // rows M-9 to M-6

  // Row M+1 lies in row M-9's slot. Cut short by frame 1's vin_sof, it does not
  // count in the old frame's rows, yet it has overwritten the start of row M-9, so
  // OVERRUN must be set. A frame that ends after row M touches no row that is read,
  // and its pixels must stay exact. The output is held while the rows go in, so that
  // every request after them sees the ended frame.
  task automatic run_cut_row(int ending);
    int row_m;
    int slot;
    int cut_pixels;
    int next_rows;
    bit reached;
    logic [31:0] status;

    if (!$value$plusargs("row_m=%d", row_m)) row_m = 35;
    if (!$value$plusargs("cut_pixels=%d", cut_pixels)) cut_pixels = 900;
    slot = (row_m - 9) % RING_SLOTS;
    next_rows = slot - 1;
    case_limit = 300000;
    if (row_m < 24 || row_m > 70 || slot < 2 || slot > 6)
      fail($sformatf("M = %0d: rows M-9 to M-6 must lie in slots 2 to 9 without wrapping", row_m));
    mesh_constant_rows(row_m - 9);
    prepare_lines();
    for (int y = 0; y < 8; y++)
      if (line_low[y] != row_m - 9 || line_high[y] != row_m - 6)
        fail($sformatf("bench mesh: line %0d reads rows %0d to %0d, not %0d to %0d", y, line_low[y],
                       line_high[y], row_m - 9, row_m - 6));
    bring_up();
    expected_source[0] = 0;
    check_last[0] = (ending == 0) ? 7 : 2;
    hold_after_line = 2;
    send_rows(0, 0, row_m - 1);

    wait_output_line(0, 3, 20000, cycle + 60000, "frame 0 before the stall", reached);
    if (!reached) return;
    blank(6000);
    if (lines_done != 3 || out_column != 0)
      fail($sformatf("bench timing: the output stopped at line %0d column %0d, not at line 3", out_line, out_column));

    send_row(0, row_m);
    case (ending)
      1: send_pixels(0, row_m + 1, 0, cut_pixels);
      2: send_row(0, row_m + 1);
      default: ;
    endcase
    send_rows(1, 0, next_rows - 1);
    blank(100);
    case (ending)
      1: note($sformatf("M %0d, row %0d cut after %0d pixels, frame 1 of %0d rows", row_m, row_m + 1, cut_pixels,
                        next_rows));
      2: note($sformatf("M %0d, row %0d complete, frame 1 of %0d rows", row_m, row_m + 1, next_rows));
      default: note($sformatf("M %0d, frame 0 ends after row %0d, frame 1 of %0d rows", row_m, row_m, next_rows));
    endcase

    read_status(status);
    if (status[STATUS_OVERRUN] !== 1'b0)
      fail($sformatf("STATUS 0x%08h before the lanes went on", status));
    release_output();
    wait_output_line(0, 8, 20000, cycle + 8 * LINE_LIMIT, "frame 0 after vout_ready rose", reached);
    read_status(status);
    note($sformatf("STATUS 0x%08h at frame 0 line %0d", status, out_line));
    case (ending)
      1: if (status[STATUS_OVERRUN] !== 1'b1)
           fail($sformatf("OVERRUN clear after lines 3 to %0d read row %0d, whose words 0 to %0d row %0d overwrote in slot %0d",
                          lines_done - 1, row_m - 9, (cut_pixels + 1) / 2 - 1, row_m + 1, slot));
      2: if (status[STATUS_OVERRUN] !== 1'b1)
           fail($sformatf("OVERRUN clear after lines 3 to %0d read row %0d, which row %0d overwrote in slot %0d",
                          lines_done - 1, row_m - 9, row_m + 1, slot));
      default: if (status[STATUS_OVERRUN] !== 1'b0)
                 fail($sformatf("OVERRUN set although no row that lines 3 to %0d read was overwritten",
                                lines_done - 1));
    endcase
  endtask

  // ---------------------------------------------------------------------------
  // short_cut and short_cut_none: a short row whose padding the next short row cuts

  // Rows M and M+1 are short and come back to back, so row M's padding stops and
  // the writer stays at M rows until the next vin_sof. Rows M+1 to M+1+n are still
  // written, into the slots of rows M-9 to M-9+n. In short_cut every line reads
  // rows M-9 to M-6, so the lanes read rewritten rows once they go on and OVERRUN
  // must be set. In short_cut_none row M+1 is the last row sent and the lines read
  // rows M-7 to M-4. Row M+2 may begin with any pixel, so its slot, that of row
  // M-8, counts as being rewritten; the slots that are read are never touched and
  // OVERRUN must stay clear.
  task automatic run_short_cut(bit rewrite);
    int row_m;
    int first_row;
    int short_pixels;
    int next_pixels;
    int rows_after;
    bit reached;
    logic [31:0] status;
    logic [31:0] writer;
    longint idle_cycle;

    if (!$value$plusargs("row_m=%d", row_m)) row_m = 48;
    if (!$value$plusargs("short_pixels=%d", short_pixels)) short_pixels = 25;
    if (!$value$plusargs("next_pixels=%d", next_pixels)) next_pixels = 135;
    if (!$value$plusargs("rows_after=%d", rows_after)) rows_after = 2;
    if (!rewrite) rows_after = 0;
    first_row = rewrite ? row_m - 9 : row_m - 7;
    case_limit = 300000;
    if (row_m < 24 || row_m > 70 || short_pixels < 2 || short_pixels > 400 || next_pixels < 2 || next_pixels > 400
        || (rewrite && (rows_after < 1 || rows_after > 3))) begin
      fail($sformatf("M %0d, rows of %0d and %0d pixels, %0d rows after: M must be 24 to 70, the rows 2 to 400 pixels and 1 to 3 rows follow",
                     row_m, short_pixels, next_pixels, rows_after));
      return;
    end
    mesh_constant_rows(first_row);
    prepare_lines();
    for (int y = 0; y < 8; y++)
      if (line_low[y] != first_row || line_high[y] != first_row + 3)
        fail($sformatf("bench mesh: line %0d reads rows %0d to %0d, not %0d to %0d", y, line_low[y],
                       line_high[y], first_row, first_row + 3));
    bring_up();
    expected_source[0] = 0;
    check_last[0] = rewrite ? 2 : 7;
    hold_after_line = 2;
    send_rows(0, 0, row_m - 1);

    wait_output_line(0, 3, 20000, cycle + 60000, "frame 0 before the stall", reached);
    if (!reached) return;
    blank(6000);
    if (lines_done != 3 || out_column != 0)
      fail($sformatf("bench timing: the output stopped at line %0d column %0d, not at line 3", out_line, out_column));

    // back to back, with the full rows at one pixel a cycle
    send_short_row(0, row_m, short_pixels);
    send_short_row(0, row_m + 1, next_pixels);
    send_rows(0, row_m + 2, row_m + 1 + rows_after);
    idle_cycle = cycle;
    note($sformatf("M %0d, lines read rows %0d to %0d, rows %0d and %0d of %0d and %0d pixels, %0d full row%s after",
                   row_m, first_row, first_row + 3, row_m, row_m + 1, short_pixels, next_pixels, rows_after,
                   (rows_after == 1) ? "" : "s"));

    // with the lanes stopped
    register_read(ADDRESS_WRITER, writer);
    read_status(status);
    note($sformatf("WRITER 0x%08h and STATUS 0x%08h with the lanes stopped", writer, status));
    if (writer !== (32'h0001_0000 | 32'(row_m)))
      fail($sformatf("WRITER 0x%08h after row %0d's padding was cut, not %0d rows of frame toggle 1", writer, row_m,
                     row_m));
    if (status !== 32'h2)
      fail($sformatf("STATUS 0x%08h before the lanes went on, not SHORT_LINE alone", status));
    if (cycle > idle_cycle + 3000)
      fail($sformatf("bench timing: the register reads ended %0d cycles after the input went idle",
                     cycle - idle_cycle));
    while (cycle < idle_cycle + 3000) @(posedge clk);

    release_output();
    wait_output_line(0, 8, 20000, cycle + 8 * LINE_LIMIT, "frame 0 after vout_ready rose", reached);
    read_status(status);
    note($sformatf("STATUS 0x%08h at frame 0 line %0d", status, out_line));
    if (rewrite) begin
      if (status[STATUS_OVERRUN] !== 1'b1)
        fail($sformatf("OVERRUN clear after lines 3 to %0d read rows %0d to %0d, whose slots rows %0d to %0d rewrote",
                       lines_done - 1, first_row, first_row + rows_after, row_m + 1, row_m + 1 + rows_after));
    end else if (status[STATUS_OVERRUN] !== 1'b0) begin
      fail($sformatf("OVERRUN set although no row that lines 0 to %0d read was rewritten", lines_done - 1));
    end
  endtask

  // ---------------------------------------------------------------------------
  // enable_again: a vin_sof taken while a cut frame drains after ENABLE is set again

  // CTRL is written 0 and at once 1 while the far lanes are on line 3, and frame 1's
  // vin_sof comes while that line still goes out. Frame 0 pauses between rows first,
  // so that no row is cut, and row 1 of frame 1 waits for the end of line 3, so that
  // no slot that line 3 reads is taken.
  task automatic run_enable_again();
    int gap;
    int sof_delay;
    int checked_before;
    bit reached;
    logic [31:0] status;
    longint sof_cycle;

    if (!$value$plusargs("gap=%d", gap)) gap = 200;
    if (!$value$plusargs("sof_delay=%d", sof_delay)) sof_delay = 60;
    case_limit = 300000;
    mesh_identity();
    prepare_lines();
    frame_style[1] = STYLE_SMOOTH;
    bring_up();
    expected_source[0] = 0;
    check_last[0] = SOURCE_HEIGHT - 1;
    expected_source[1] = 1;
    check_last[1] = 3;
    fork
      feed_paced(0, 0, SOURCE_HEIGHT - 1, 8);
    join_none

    wait_output_line(0, 2, 20000, cycle + 100000, "frame 0", reached);
    if (!reached) return;
    stop_feed(1'b0);
    wait_output_line(0, 3, 20000, cycle + 20000, "frame 0", reached);
    if (!reached) return;
    if (cycle > line_end_cycle + 600)
      fail($sformatf("bench timing: line 2 ended %0d cycles before the feed paused", cycle - line_end_cycle));
    while (cycle < line_end_cycle + gap) @(posedge clk);
    enable(1'b0);
    cut_line[0] = out_line;
    if (out_line != 3 || !in_frame)
      fail($sformatf("bench timing: CTRL 0 was taken at line %0d column %0d, not within line 3", out_line, out_column));
    note($sformatf("CTRL 0 taken %0d cycles after line 2 ended, at line %0d column %0d", ack_cycle - line_end_cycle,
                   out_line, out_column));
    enable(1'b1);
    while (cycle < ack_cycle + sof_delay) @(posedge clk);
    sof_cycle = cycle;
    note($sformatf("frame 1's vin_sof %0d cycles after CTRL 1, at line %0d column %0d", sof_cycle - ack_cycle,
                   out_line, out_column));
    if (sof_cycle - ack_cycle < 8 || sof_cycle - ack_cycle > 170 || !in_frame || out_line != 3)
      fail("bench timing: frame 1's vin_sof is not 8 to 170 cycles after CTRL 1, within line 3");

    send_row(1, 0);
    while (in_frame && out_frame == 0 && cycle < sof_cycle + 4 * LINE_LIMIT) @(posedge clk);
    if (in_frame && out_frame == 0)
      fail($sformatf("output frame 0 still at line %0d column %0d, %0d cycles after ENABLE was cleared", out_line,
                     out_column, 4 * LINE_LIMIT));
    note($sformatf("output frame 0 ended after line %0d", out_line - 1));
    fork
      feed_paced(1, 1, SOURCE_HEIGHT - 1, 8);
    join_none

    while (out_frame < 1 && cycle < sof_cycle + 12 * LINE_LIMIT) @(posedge clk);
    if (out_frame < 1) begin
      fail($sformatf("no output frame within %0d cycles after frame 1's vin_sof, with rows 0 to %0d of frame 1 sent",
                     12 * LINE_LIMIT, rows_sent[1] - 1));
      // The next vin_sof shows which frame the design takes.
      stop_feed(1'b1);
      expected_source[1] = 2;
      check_last[1] = 1;
      diagnose_only = 1'b1;
      checked_before = pixels_checked;
      fork
        feed_paced(2, 0, SOURCE_HEIGHT - 1, 8);
      join_none
      while (out_frame < 1 && cycle < case_limit - 20000) @(posedge clk);
      if (out_frame >= 1) begin
        wait_output_line(1, 2, 20000, cycle + 4 * LINE_LIMIT, "output frame after frame 2's vin_sof", reached);
        note($sformatf("the next output frame came only after frame 2's vin_sof, and %0d of %0d pixels of its lines 0 and 1 differ from frame 2",
                       diagnose_mismatches, pixels_checked - checked_before));
      end else begin
        note("no output frame after frame 2's vin_sof either");
      end
      return;
    end
    note($sformatf("output frame 1 started %0d cycles after frame 1's vin_sof", frame_start_cycle - sof_cycle));
    wait_output_line(1, 4, 20000, cycle + 6 * LINE_LIMIT, "output frame 1", reached);
    read_status(status);
    note($sformatf("STATUS 0x%08h", status));
    if (status !== 32'h0)
      fail($sformatf("STATUS 0x%08h after frame 0 ended cleanly", status));
  endtask

  // ---------------------------------------------------------------------------
  // ring_boundary: row y+9 ends K cycles before line y's column 1199, with K one
  // larger on each line

  // Every line y reads rows y to y+3. Lane 1's last pixel reads words 8 to 10 of
  // them, lane 0's last pixel reads the same banks at another address, and the rest
  // of the far line reads column 0. From row first_line+9 on, a row comes as 64
  // pixels at once after the last vin_eol and the rest after a gap, so that row
  // y+10's first word goes to the bank address of word 8 of row y just as lane 1
  // reads it.
  longint row_eol_cycle[SOURCE_HEIGHT];

  // Row y+9's vin_eol is placed by the period of lines y-2 and y-1. The case checks
  // afterwards that it fell exactly K cycles before line y's column 1199.
  task automatic feed_ring_boundary(int first_line, int first_k, int last_line);
    int row;
    longint due;
    longint start;

    // Full rows at one pixel a cycle. Once row r has ended, the slot of row r-9
    // counts as being rewritten, so row r must end after line r-9's column 1199.
    for (row = 0; row < first_line + 9; row++) begin
      send_row(0, row);
      row_eol_cycle[row] = eol_cycle;
      if (row >= 9 && far_lines_out <= row - 9)
        fail($sformatf("bench timing: row %0d's vin_eol came before line %0d's column 1199", row, row - 9));
    end

    // rows in two pieces
    for (int y = first_line; y <= last_line; y++) begin
      row = y + 9;
      send_pixels(0, row, 0, 64);
      while (far_lines_out < y) clk_drive_point();
      due = 2 * far_end_cycle[y - 1] - far_end_cycle[y - 2];
      start = due - (first_k + y - first_line) - (SOURCE_WIDTH - 64 - 1);
      if (cycle > start)
        fail($sformatf("bench timing: the rest of row %0d was due at cycle %0d, %0d cycles before its first 64 pixels were in",
                       row, start, cycle - start));
      while (cycle < start) clk_drive_point();
      send_pixels(0, row, 64, SOURCE_WIDTH);
      row_eol_cycle[row] = eol_cycle;
    end
  endtask

  task automatic wait_far_end(int line, longint deadline, output bit reached);
    while (far_lines_out <= line && cycle < deadline) @(posedge clk);
    reached = far_lines_out > line;
    if (!reached)
      fail($sformatf("line %0d's column 1199 not out by cycle %0d, output at line %0d column %0d", line, deadline,
                     out_line, out_column));
  endtask

  // A cycle here is the one in which a signal is at the port: vin_eol on the
  // input, or column 1199 on vout with vout_valid and vout_ready high.
  task automatic run_ring_boundary();
    real far_low_u;
    real far_high_u;
    int lane0_word;
    int first_line;
    int first_k;
    int last_k;
    int last_line;
    int k;
    int offset;
    int flagged_lines;
    bit overrun;
    bit reached;
    logic [31:0] status;
    footprint_t footprint;

    // Settings by R. At R=2 vout_ready is low in every third cycle, so that a line
    // takes longer than a source row. The first line is the earliest whose row y+9
    // can end in time after the full rows before it, and K is y-4 at either R.
    if (ROWS == 1) begin
      far_low_u = -102.5;
      far_high_u = 153.5;
      lane0_word = 4;
      first_line = 6;
    end else begin
      far_low_u = -222.5;
      far_high_u = 289.5;
      lane0_word = 0;
      first_line = 10;
    end
    first_k = first_line - 4;
    void'($value$plusargs("first_line=%d", first_line));
    void'($value$plusargs("first_k=%d", first_k));
    if (!$value$plusargs("last_k=%d", last_k)) last_k = 100;
    last_line = first_line + last_k - first_k;
    case_limit = 60000 + longint'(last_line + 2) * LINE_LIMIT;
    if (first_line < 2 || first_k < 1 || last_k < first_k || last_line + 10 >= SOURCE_HEIGHT) begin
      fail($sformatf("first line %0d, K %0d to %0d: the sweep must start at line 2 or later, with K of 1 or more",
                     first_line, first_k, last_k));
      return;
    end

    // meshes
    for (int j = 0; j < 20; j++) begin
      for (int i = 0; i < mesh_columns(PLANE_FAR); i++)
        mesh[PLANE_FAR][node_index(PLANE_FAR, i, j)] =
          node_word((i == mesh_columns(PLANE_FAR) - 1) ? far_high_u : far_low_u, 32.0 * j + 1.5);
      for (int i = 0; i < mesh_columns(PLANE_NEAR); i++)
        mesh[PLANE_NEAR][node_index(PLANE_NEAR, i, j)] = node_word(1200.5 + 32.0 * i, 32.0 * j + 1.5);
    end
    prepare_lines();
    for (int y = 0; y < PREPARED_LINES; y++)
      if (line_low[y] != y || line_high[y] != y + 3)
        fail($sformatf("bench mesh: line %0d reads rows %0d to %0d, not %0d to %0d", y, line_low[y], line_high[y], y,
                       y + 3));
    footprint = pixel_footprint(PLANE_FAR, 1199, first_line);
    if (footprint.start_word != 8)
      fail($sformatf("bench mesh: pixel 1199 starts at word %0d, not 8", footprint.start_word));
    footprint = pixel_footprint(PLANE_FAR, 1198, first_line);
    if (footprint.start_word != lane0_word)
      fail($sformatf("bench mesh: pixel 1198 starts at word %0d, not %0d", footprint.start_word, lane0_word));
    if (bank_of(first_line, 8) != bank_of(first_line + 10, 0)
        || address_of(first_line, 8) != address_of(first_line + 10, 0)
        || bank_of(first_line, 8) != bank_of(first_line + ROWS, lane0_word))
      fail("bench mesh: word 8 of row y, word 0 of row y+10 and lane 0's first word do not share a bank");

    bring_up();
    ready_gaps = ROWS == 2;
    count_by_line = 1'b1;
    expected_source[0] = 0;
    check_last[0] = SOURCE_HEIGHT - 1;
    eol_cycle = -1;
    for (int r = 0; r < SOURCE_HEIGHT; r++)
      row_eol_cycle[r] = -1;
    fork
      feed_ring_boundary(first_line, first_k, last_line);
    join_none

    // STATUS after each line's column 1199, OVERRUN cleared when set
    flagged_lines = 0;
    for (int y = 0; y <= last_line && flagged_lines < 3; y++) begin
      wait_far_end(y, (y == 0) ? cycle + 60000 : far_end_cycle[y - 1] + 2 * LINE_LIMIT, reached);
      if (!reached) return;
      read_status(status);
      overrun = status[STATUS_OVERRUN] === 1'b1;
      if (overrun) register_write(ADDRESS_STATUS, 32'h1 << STATUS_OVERRUN);
      if (row_eol_cycle[y + 10] >= 0 && row_eol_cycle[y + 10] + 3 <= ack_cycle)
        fail($sformatf("bench timing: the STATUS access after line %0d ended at cycle %0d, after row %0d's vin_eol at %0d",
                       y, ack_cycle, y + 10, row_eol_cycle[y + 10]));
      wait_output_line(0, y + 1, 20000, cycle + 2 * LINE_LIMIT, "frame 0", reached);
      if (!reached) return;

      // verdict on the whole line
      if ((status & ~(32'h1 << STATUS_OVERRUN)) !== 32'h0)
        fail($sformatf("STATUS 0x%08h after line %0d, with bits other than OVERRUN", status, y));
      if (line_mismatches[y] > 0 && !overrun)
        fail($sformatf("line %0d: %s wrong, the first (%0d, %0d) 0x%06h where the source gives 0x%06h, yet the STATUS read after the line gives 0x%08h, OVERRUN 0",
                       y, (line_mismatches[y] == 1) ? "1 pixel" : $sformatf("%0d pixels", line_mismatches[y]),
                       mismatch_column[y], y, mismatch_seen[y], mismatch_expected[y], status));
      if (y < first_line) begin
        if (overrun && (row_eol_cycle[y + 9] < 0 || row_eol_cycle[y + 9] > far_end_cycle[y]))
          fail($sformatf("OVERRUN after line %0d, which reads rows %0d to %0d, though row %0d ended after its column 1199",
                         y, y, y + 3, y + 9));
        continue;
      end

      k = first_k + y - first_line;
      offset = int'(row_eol_cycle[y + 9] - far_end_cycle[y]);
      note($sformatf("line %0d K %0d: row %0d's vin_eol %s, %s, STATUS 0x%08h", y, k, y + 9,
                     (row_eol_cycle[y + 9] < 0) ? "not yet in" : $sformatf("at %0d", offset),
                     (line_mismatches[y] == 0) ? "exact" : $sformatf("%0d wrong", line_mismatches[y]), status));
      if (row_eol_cycle[y + 9] < 0)
        fail($sformatf("bench timing: row %0d's vin_eol had not come by line %0d's column 1199", y + 9, y));
      else if (offset != -k)
        fail($sformatf("bench timing: row %0d's vin_eol at %0d cycles from line %0d's column 1199, not -%0d", y + 9,
                       offset, y, k));
      flagged_lines = overrun ? flagged_lines + 1 : 0;
    end
    if (flagged_lines < 3)
      fail($sformatf("the sweep ended at K = %0d without OVERRUN on three successive lines", last_k));
  endtask

  // ---------------------------------------------------------------------------
  // sof_boundary: frame n+1's vin_sof comes K cycles before output frame n's
  // column 1199, with K one larger on each frame

  // Every frame has rows 0 to 10 at one pixel a cycle, and every output frame is
  // cut after line 0 by clearing ENABLE and setting it again while its lanes wait
  // for row 10. Far line 0 reads rows 7 to 10, and lane 1's last request is words
  // 8 to 10 of row 10, whose word 8 shares bank 0 address 0 with word 0 of the next
  // frame's row 0. The near lanes read rows 5 to 8, whose slots the next frame
  // reaches only long after they are done. Frame 1's vin_sof comes just after
  // output frame 0's column 1199, and that frame gives the cycles from row 10's
  // vin_eol to column 1199 on which every later vin_sof is placed.
  localparam int BOUNDARY_ROWS = 11;

  longint boundary_sof[MONITOR_FRAMES];
  longint boundary_eol[MONITOR_FRAMES];
  longint boundary_delay;

  task automatic feed_sof_boundary(int frames, int first_k);
    int source;
    longint due;

    for (int n = 0; n < frames; n++) begin
      source = n % FRAMES;
      if (n == 1) begin
        while (frame_far_end[0] < 0) clk_drive_point();
        boundary_delay = frame_far_end[0] - boundary_eol[0];
      end else if (n > 1) begin
        due = boundary_eol[n - 1] + boundary_delay - (first_k + n - 2);
        if (cycle > due)
          fail($sformatf("bench timing: frame %0d's vin_sof was due at cycle %0d, before frame %0d's last row was in",
                         n, due, n - 1));
        while (cycle < due) clk_drive_point();
      end
      frame_seed[source] = n * 7919 + 1;
      send_pixels(source, 0, 0, 1);
      boundary_sof[n] = sof_cycle;
      send_pixels(source, 0, 1, SOURCE_WIDTH);
      send_rows(source, 1, BOUNDARY_ROWS - 1);
      boundary_eol[n] = eol_cycle;
    end
  endtask

  // The output frame that has started stops after its line 0. Both writes must be
  // done before row 8 is in, because the near lanes start line 1 as soon as they
  // have done line 0.
  task automatic cut_after_first_line(int frame);
    enable(1'b0);
    enable(1'b1);
    if (ack_cycle > boundary_sof[frame] + 8 * SOURCE_WIDTH)
      fail($sformatf("bench timing: CTRL 0 and 1 for output frame %0d done %0d cycles after its vin_sof, when row 8 could be in",
                     frame, ack_cycle - boundary_sof[frame]));
  endtask

  // A cycle here is the one in which a signal is at the port: vin_sof on the
  // input, or column 1199 on vout with vout_valid and vout_ready high.
  task automatic run_sof_boundary();
    real far_low_u;
    real far_high_u;
    int first_k;
    int last_k;
    int frames;
    int k;
    int offset;
    int flagged_frames;
    int low;
    int high;
    bit overrun;
    bit reached;
    logic [31:0] status;
    footprint_t footprint;

    // Settings by R, with lane 1's last pixel at word 8 as in ring_boundary. At
    // either R the banks read that pixel's word 8 of row 10 15 cycles before
    // column 1199, and the next frame's word 0 is written 3 cycles after its
    // vin_sof, so the two meet at K = 18 and the sweep starts well clear of it.
    if (ROWS == 1) begin
      far_low_u = -102.5;
      far_high_u = 153.5;
    end else begin
      far_low_u = -222.5;
      far_high_u = 289.5;
    end
    if (!$value$plusargs("first_k=%d", first_k)) first_k = 10;
    if (!$value$plusargs("last_k=%d", last_k)) last_k = first_k + 30;
    frames = last_k - first_k + 3;
    case_limit = 60000 + longint'(frames) * (BOUNDARY_ROWS + 3) * SOURCE_WIDTH;
    if (first_k < 1 || last_k < first_k || frames > MONITOR_FRAMES) begin
      fail($sformatf("K %0d to %0d: K must start at 1 or more, over at most %0d frames", first_k, last_k,
                     MONITOR_FRAMES - 2));
      return;
    end

    // meshes
    for (int j = 0; j < 20; j++) begin
      for (int i = 0; i < mesh_columns(PLANE_FAR); i++)
        mesh[PLANE_FAR][node_index(PLANE_FAR, i, j)] =
          node_word((i == mesh_columns(PLANE_FAR) - 1) ? far_high_u : far_low_u, 8.5);
      for (int i = 0; i < mesh_columns(PLANE_NEAR); i++)
        mesh[PLANE_NEAR][node_index(PLANE_NEAR, i, j)] = node_word(1200.5 + 32.0 * i, 6.5);
    end
    line_rows(PLANE_FAR, 0, low, high);
    if (low != 7 || high != 10)
      fail($sformatf("bench mesh: far line 0 reads rows %0d to %0d, not 7 to 10", low, high));
    line_rows(PLANE_NEAR, 0, low, high);
    if (low != 5 || high != 8)
      fail($sformatf("bench mesh: near line 0 reads rows %0d to %0d, not 5 to 8", low, high));
    footprint = pixel_footprint(PLANE_FAR, 1199, 0);
    if (footprint.start_word != 8)
      fail($sformatf("bench mesh: pixel 1199 starts at word %0d, not 8", footprint.start_word));
    if (bank_of(10, 8) != bank_of(0, 0) || address_of(10, 8) != address_of(0, 0))
      fail("bench mesh: word 8 of row 10 and word 0 of row 0 do not share a bank address");

    bring_up();
    count_by_frame = 1'b1;
    output_frames = frames;
    for (int n = 0; n < frames; n++) begin
      expected_source[n] = n % FRAMES;
      check_last[n] = 0;
      cut_line[n] = 0;
      boundary_sof[n] = -1;
      boundary_eol[n] = -1;
    end
    sof_cycle = -1;
    eol_cycle = -1;
    fork
      feed_sof_boundary(frames, first_k);
    join_none

    while (boundary_sof[0] < 0) @(posedge clk);
    blank(100);
    cut_after_first_line(0);

    // STATUS after each output frame's line 0, OVERRUN cleared when set
    flagged_frames = 0;
    for (int n = 0; n < frames - 1 && flagged_frames < 3; n++) begin
      wait_output_line(n, 1, (BOUNDARY_ROWS + 2) * SOURCE_WIDTH, cycle + (BOUNDARY_ROWS + 4) * SOURCE_WIDTH,
                       $sformatf("output frame %0d", n), reached);
      if (!reached) return;
      if (boundary_sof[n + 1] < 0) begin
        fail($sformatf("bench timing: frame %0d's vin_sof had not come by the end of output frame %0d", n + 1, n));
        return;
      end
      read_status(status);
      overrun = status[STATUS_OVERRUN] === 1'b1;
      if (overrun) register_write(ADDRESS_STATUS, 32'h1 << STATUS_OVERRUN);
      cut_after_first_line(n + 1);

      // verdict on line 0
      if ((status & ~(32'h1 << STATUS_OVERRUN)) !== 32'h0)
        fail($sformatf("STATUS 0x%08h after output frame %0d, with bits other than OVERRUN", status, n));
      if (frame_mismatches[n] > 0 && !overrun)
        fail($sformatf("output frame %0d: %s wrong, the first (%0d, %0d) 0x%06h where the source gives 0x%06h, yet the STATUS read after the line gives 0x%08h, OVERRUN 0",
                       n, (frame_mismatches[n] == 1) ? "1 pixel" : $sformatf("%0d pixels", frame_mismatches[n]),
                       frame_mismatch_column[n], frame_mismatch_line[n], frame_mismatch_seen[n],
                       frame_mismatch_expected[n], status));
      offset = int'(boundary_sof[n + 1] - frame_far_end[n]);
      if (n == 0) begin
        note($sformatf("output frame 0: column 1199 %0d cycles after row 10's vin_eol, frame 1's vin_sof at %0d, %s, STATUS 0x%08h",
                       boundary_delay, offset, (frame_mismatches[0] == 0) ? "exact" : "wrong", status));
        if (offset < 0)
          fail($sformatf("bench timing: frame 1's vin_sof at %0d cycles from output frame 0's column 1199", offset));
        if (overrun)
          fail("OVERRUN after output frame 0, whose line 0 was read before frame 1's vin_sof");
        continue;
      end

      k = first_k + n - 1;
      note($sformatf("output frame %0d K %0d: %s, STATUS 0x%08h", n, k,
                     (frame_mismatches[n] == 0) ? "exact" : $sformatf("%0d wrong", frame_mismatches[n]), status));
      if (offset != -k)
        fail($sformatf("bench timing: frame %0d's vin_sof at %0d cycles from output frame %0d's column 1199, not -%0d",
                       n + 1, offset, n, k));
      if (frame_far_end[n] - boundary_eol[n] != boundary_delay)
        fail($sformatf("bench timing: output frame %0d's column 1199 came %0d cycles after row 10's vin_eol, not %0d",
                       n, frame_far_end[n] - boundary_eol[n], boundary_delay));
      if (n == 1 && overrun)
        fail($sformatf("bench timing: the sweep begins with OVERRUN at K = %0d, so it does not pass through the boundary",
                       k));
      flagged_frames = overrun ? flagged_frames + 1 : 0;
    end
    if (flagged_frames < 3)
      fail($sformatf("the sweep ended at K = %0d without OVERRUN on three successive frames", last_k));
  endtask

  // ---------------------------------------------------------------------------
  // run control

  initial begin
    // inputs quiet from time zero
    rst_n = 1'b1;
    mcu_rst_n = 1'b1;
    vin_valid = 1'b0;
    vin_sof = 1'b0;
    vin_eol = 1'b0;
    vin_data = '0;
    vout_ready = 1'b1;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;

    errors = 0;
    finished = 1'b0;
    cycle = 0;
    summary = "";
    feed_stop = 1'b0;
    feed_cut = 1'b0;
    feed_busy = 1'b0;
    last_clk_drive_time = -1.0;
    ack_cycle = 0;
    case_limit = 400000;
    clear_monitor();
    clear_frames();
    build_coefficient_table();
    for (int f = 0; f < FRAMES; f++)
      rows_sent[f] = 0;

    if (!$value$plusargs("case=%s", case_name)) case_name = "sof_twice";
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) clk_period_ns = 7.81;
    mcu_period_ns = 20.83;
    if (!$value$plusargs("mcu_phase_ns=%f", mcu_phase_ns)) mcu_phase_ns = 3.1;
    reset_ns = 16.0 * mcu_period_ns;
    $display("case %s, clk %0.3f ns, mcu_clk %0.2f ns, R=%0d, Q=%0d", case_name, clk_period_ns, mcu_period_ns, ROWS,
             QUEUE_DEPTH);
    started = 1'b1;

    case (case_name)
      "sof_twice": run_sof_twice(1'b0, 1'b1);
      "sof_twice_rows": run_sof_twice(1'b1, 1'b1);
      "sof_once": run_sof_twice(1'b0, 1'b0);
      "cut_row": run_cut_row(1);
      "cut_row_none": run_cut_row(0);
      "cut_row_full": run_cut_row(2);
      "short_cut": run_short_cut(1'b1);
      "short_cut_none": run_short_cut(1'b0);
      "enable_again": run_enable_again();
      "ring_boundary": run_ring_boundary();
      "sof_boundary": run_sof_boundary();
      default: fail($sformatf("unknown case %s", case_name));
    endcase
    finish_run();
  end

endmodule
