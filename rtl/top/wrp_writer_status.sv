// Writer status at one lane pair's pins, as that pair's current line sees it.
//
// The writer's one-bit frame toggle can't tell one vin_sof from three, so we
// count the vin_sofs that come after the frame a line reads, up to two. Before
// the first, the pins carry the frame being written. Once one has come,
// ln_wr_frame differs from the line's tag, ln_wr_last_rows and ln_wr_open hold
// the ended frame's counts, and ln_wr_rows holds the rows that later frames
// have begun, that is the slots they may have written.
module wrp_writer_status (
  input  logic       clk,
  input  logic       rst_n,

  // writer
  input  logic       wr_sof,
  input  logic [9:0] wr_rows,
  input  logic [3:0] wr_open,
  input  logic [9:0] wr_last_rows,
  input  logic [3:0] wr_last_open,

  // sequencer
  input  logic       frame_start,
  input  logic       line_start,
  input  logic [9:0] line,
  input  logic       line_frame,

  // lane pins
  output logic       ln_wr_frame,
  output logic [9:0] ln_wr_rows,
  output logic [9:0] ln_wr_last_rows,
  output logic [3:0] ln_wr_open
);

  localparam int RING_SLOTS = wrp_pkg::RING_SLOTS;

  typedef struct packed {
    logic [1:0] after;
    logic [9:0] rows;
    logic [3:0] open;
    logic [3:0] taken;
  } ended_t;

  // one more vin_sof after the frame
  function automatic ended_t step(input ended_t state, input logic sof,
                                  input logic [9:0] last_rows, input logic [3:0] last_open);
    ended_t next;
    logic [10:0] begun;
    next = state;
    begun = 11'(last_rows) + 11'(last_open);
    if (sof) begin
      if (state.after == 2'd0) begin
        next.after = 2'd1;
        next.rows = last_rows;
        next.open = last_open;
      end else begin
        next.after = 2'd2;
        if (begun >= 11'(RING_SLOTS)) begin
          next.taken = 4'(RING_SLOTS);
        end else if (4'(begun) > state.taken) begin
          next.taken = 4'(begun);
        end
      end
    end
    return next;
  endfunction

  ended_t frame_next;
  ended_t frame_state;
  ended_t line_next;
  ended_t line_state;
  logic   tag_next;
  logic   tag;
  logic   new_frame;
  logic [10:0] begun;
  logic [9:0] rows_next;
  logic [3:0] open_next;

  // since the sequencer's frame started
  assign frame_next = step(frame_start ? ended_t'('0) : frame_state, wr_sof, wr_last_rows, wr_last_open);

  // since the frame of the pair's line
  assign new_frame = line_start & (line == 10'd0);
  assign line_next = new_frame ? frame_next : step(line_state, wr_sof, wr_last_rows, wr_last_open);
  assign tag_next = new_frame ? line_frame : tag;

  // A frame after the line's has taken slots 0 to taken - 1.
  assign begun = 11'(wr_rows) + 11'(wr_open);

  always_comb begin
    if (line_next.after == 2'd0) begin
      rows_next = wr_rows;
      open_next = wr_open;
    end else begin
      rows_next = ((line_next.after == 2'd2) && (11'(line_next.taken) > begun)) ? 10'(line_next.taken) : 10'(begun);
      open_next = line_next.open;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_state <= '0;
      line_state <= '0;
      tag <= 1'b0;
      ln_wr_frame <= 1'b0;
      ln_wr_rows <= '0;
      ln_wr_last_rows <= '0;
      ln_wr_open <= '0;
    end else begin
      frame_state <= frame_next;
      line_state <= line_next;
      tag <= tag_next;
      ln_wr_frame <= tag_next ^ (line_next.after != 2'd0);
      ln_wr_rows <= rows_next;
      ln_wr_last_rows <= line_next.rows;
      ln_wr_open <= open_next;
    end
  end

endmodule
