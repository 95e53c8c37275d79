// Source writer: packs pixel pairs (even pixel in the low half) and writes
// them to port A of the bank ring, dropping words past 800 in a line and rows
// past 600 in a frame. A short line is padded with its last word in the
// port-A cycles that carry no new word, so its padding runs on into the next
// line. If that line also ends short, or a vin_sof arrives, before the
// padding is done, the padding is cut short and its row never counts as
// completed: wr_rows then stays below that row until the next vin_sof. The
// rows begun past the completed ones are reported as wr_open, for the frame
// being written and, at a vin_sof, for the frame that ended.
module wrp_source_writer
  import wrp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        vin_valid,
  input  logic        vin_sof,
  input  logic        vin_eol,
  input  logic [15:0] vin_data,

  output logic        wr_valid,
  output logic [3:0]  wr_bank,
  output logic [8:0]  wr_addr,
  output logic [31:0] wr_data,

  output logic        wr_sof,
  output logic        wr_frame,
  output logic [9:0]  wr_rows,
  output logic [3:0]  wr_open,
  output logic [9:0]  wr_last_rows,
  output logic [3:0]  wr_last_open,

  output logic        long_line,
  output logic        short_line,
  output logic        long_frame
);

  localparam int LAST_SLOT_BASE = (RING_SLOTS - 1) * SLOT_WORDS;

  // input register
  logic        pixel_valid;
  logic        pixel_sof;
  logic        pixel_eol;
  logic [15:0] pixel_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_valid <= 1'b0;
      pixel_sof <= 1'b0;
      pixel_eol <= 1'b0;
    end else begin
      pixel_valid <= vin_valid;
      pixel_sof <= vin_sof & vin_valid;
      pixel_eol <= vin_eol & vin_valid;
    end
  end

  always_ff @(posedge clk) begin
    pixel_data <= vin_data;
  end

  // line and frame state
  logic        in_frame;
  logic [9:0]  row;
  logic [8:0]  row_base;
  logic [1:0]  row_rotation;
  logic [9:0]  word;
  logic [3:0]  word_bank;
  logic [8:0]  word_addr;
  logic        odd;
  logic [15:0] low_half;
  logic        line_long;
  logic        frame_long;

  // padding job
  logic        pad_active;
  logic [9:0]  pad_row;
  logic [9:0]  pad_word;
  logic [3:0]  pad_bank;
  logic [8:0]  pad_addr;
  logic [31:0] pad_data;

  // current pixel, with a start of frame taken as pixel 0 of row 0
  logic        accept;
  logic        start_frame;
  logic        end_line;
  logic [9:0]  current_row;
  logic [8:0]  current_base;
  logic [1:0]  current_rotation;
  logic [9:0]  current_word;
  logic [3:0]  current_bank;
  logic [8:0]  current_addr;
  logic        current_odd;
  logic        row_in_frame;
  logic        word_in_line;
  logic        store;
  logic        new_word;
  logic [31:0] new_data;
  logic        line_short;
  logic        pad_start;
  logic        open_line_cut;

  assign accept = pixel_valid & (pixel_sof | in_frame);
  assign start_frame = accept & pixel_sof;
  assign end_line = accept & pixel_eol;

  assign current_row = start_frame ? 10'd0 : row;
  assign current_base = start_frame ? 9'd0 : row_base;
  assign current_rotation = start_frame ? 2'd0 : row_rotation;
  assign current_word = start_frame ? 10'd0 : word;
  assign current_bank = start_frame ? 4'd0 : word_bank;
  assign current_addr = start_frame ? 9'd0 : word_addr;
  assign current_odd = start_frame ? 1'b0 : odd;

  assign row_in_frame = current_row != 10'(SOURCE_HEIGHT);
  assign word_in_line = current_word != 10'(LINE_WORDS);
  assign store = accept & row_in_frame & word_in_line;
  assign new_word = store & (current_odd | pixel_eol);

  // an odd-length line repeats its last pixel in the high half
  assign new_data[15:0] = current_odd ? low_half : pixel_data;
  assign new_data[31:16] = pixel_data;

  assign line_short = end_line & row_in_frame & word_in_line & !(current_odd & (current_word == 10'(LINE_WORDS - 1)));
  assign pad_start = end_line & row_in_frame & (current_word < 10'(LINE_WORDS - 1));
  assign open_line_cut = start_frame & in_frame & (row != 10'(SOURCE_HEIGHT)) & ((word != 10'd0) | odd) & (word != 10'(LINE_WORDS));

  // word after the current one
  logic [9:0]  next_word;
  logic [3:0]  next_bank;
  logic [8:0]  next_addr;

  assign next_word = current_word + 10'd1;
  assign next_bank = current_bank + 4'd1;
  assign next_addr = current_addr + 9'(current_word[3:0] == 4'd15);

  // first word of the next row
  logic [8:0]  following_base;
  logic [1:0]  following_rotation;

  assign following_base = (current_base == 9'(LAST_SLOT_BASE)) ? 9'd0 : current_base + 9'(SLOT_WORDS);
  assign following_rotation = current_rotation + 2'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      row <= 10'd0;
      row_base <= 9'd0;
      row_rotation <= 2'd0;
      word <= 10'd0;
      word_bank <= 4'd0;
      word_addr <= 9'd0;
      odd <= 1'b0;
      line_long <= 1'b0;
      frame_long <= 1'b0;
    end else if (accept) begin
      in_frame <= 1'b1;
      if (end_line) begin
        line_long <= 1'b0;
        odd <= 1'b0;
        if (row_in_frame) begin
          row <= current_row + 10'd1;
          row_base <= following_base;
          row_rotation <= following_rotation;
          word <= 10'd0;
          word_bank <= {following_rotation, 2'b00};
          word_addr <= following_base;
        end
      end else begin
        row <= current_row;
        row_base <= current_base;
        row_rotation <= current_rotation;
        if (new_word) begin
          word <= next_word;
          word_bank <= next_bank;
          word_addr <= next_addr;
          odd <= 1'b0;
        end else begin
          word <= current_word;
          word_bank <= current_bank;
          word_addr <= current_addr;
          odd <= current_odd | store;
        end
        if (row_in_frame & !word_in_line) begin
          line_long <= 1'b1;
        end else if (start_frame) begin
          line_long <= 1'b0;
        end
      end
      if (start_frame) begin
        frame_long <= 1'b0;
      end else if (!row_in_frame) begin
        frame_long <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (store & !current_odd) begin
      low_half <= pixel_data;
    end
  end

  // padding in the cycles without a new word, never in the start-of-frame cycle
  logic        pad_write;
  logic        pad_last;

  assign pad_write = pad_active & !new_word & !start_frame;
  assign pad_last = pad_word == 10'(LINE_WORDS - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pad_active <= 1'b0;
    end else if (pad_start) begin
      pad_active <= 1'b1;
    end else if (start_frame | (pad_write & pad_last)) begin
      pad_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pad_start) begin
      pad_row <= current_row;
      pad_word <= next_word;
      pad_bank <= next_bank;
      pad_addr <= next_addr;
      pad_data <= new_data;
    end else if (pad_write) begin
      pad_word <= pad_word + 10'd1;
      pad_bank <= pad_bank + 4'd1;
      pad_addr <= pad_addr + 9'(pad_word[3:0] == 4'd15);
    end
  end

  // port A write register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= new_word | pad_write;
    end
  end

  always_ff @(posedge clk) begin
    if (new_word) begin
      wr_bank <= current_bank;
      wr_addr <= current_addr;
      wr_data <= new_data;
    end else if (pad_write) begin
      wr_bank <= pad_bank;
      wr_addr <= pad_addr;
      wr_data <= pad_data;
    end
  end

  // row completion, counted in the cycle its last word is written
  logic        done_valid;
  logic [9:0]  done_row;
  logic        done_counts;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
      done_row <= 10'd0;
    end else begin
      done_valid <= (new_word & (current_word == 10'(LINE_WORDS - 1))) | (pad_write & pad_last);
      done_row <= new_word ? current_row : pad_row;
    end
  end

  assign done_counts = done_valid & (done_row == wr_rows);

  // rows begun past the completed ones
  // In the frame being written, the row at the writer's index counts as begun
  // before its first pixel comes, because that pixel's word reaches the bank
  // before the lanes could see a count that waited for it. A frame that has
  // ended counts the rows it really began. Ten or more rows take every slot,
  // so the count stops at ten.
  logic [9:0]  completed;
  logic        row_begun;
  logic [10:0] begun_now;
  logic [10:0] begun_last;

  function automatic logic [3:0] open_rows(input logic [10:0] begun, input logic [9:0] done);
    logic [10:0] open;
    open = begun - 11'(done);
    return (open > 11'(RING_SLOTS)) ? 4'(RING_SLOTS) : open[3:0];
  endfunction

  assign completed = wr_rows + 10'(done_counts);
  assign row_begun = (row != 10'(SOURCE_HEIGHT)) & ((word != 10'd0) | odd);
  assign begun_now = 11'(row) + 11'(row != 10'(SOURCE_HEIGHT));
  assign begun_last = 11'(row) + 11'(row_begun);
  assign wr_open = open_rows(begun_now, wr_rows);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_frame <= 1'b0;
      wr_rows <= 10'd0;
      wr_last_rows <= 10'd0;
      wr_last_open <= 4'd0;
    end else if (start_frame) begin
      wr_frame <= !wr_frame;
      wr_rows <= 10'd0;
      wr_last_rows <= completed;
      wr_last_open <= open_rows(begun_last, completed);
    end else if (done_counts) begin
      wr_rows <= wr_rows + 10'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_sof <= 1'b0;
    end else begin
      wr_sof <= start_frame;
    end
  end

  // status pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      long_line <= 1'b0;
      short_line <= 1'b0;
      long_frame <= 1'b0;
    end else begin
      long_line <= accept & row_in_frame & !word_in_line & !line_long;
      short_line <= line_short | open_line_cut;
      long_frame <= accept & !row_in_frame & !frame_long;
    end
  end

  // a full line always outlasts the padding of the line before it
  padding_done_first : assert property (@(posedge clk) disable iff (!rst_n) !(new_word & (current_word == 10'(LINE_WORDS - 1)) & pad_active));

endmodule
