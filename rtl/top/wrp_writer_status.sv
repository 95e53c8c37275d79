// Writer status at one lane pair's pins, as that pair's current line sees it.
//
// The writer's one-bit frame toggle can't tell one vin_sof from three, so we
// count the vin_sofs that come after the frame a line reads, up to two. Once
// one has come, ln_wr_frame differs from the line's tag and the ended frame's
// row count and cut flag stand on ln_wr_last_rows and ln_wr_last_cut. Once a
// second has come, the frames in between have written slots too, so
// ln_wr_rows carries the highest slot that any frame after the line's has
// taken.
module wrp_writer_status (
  input  logic       clk,
  input  logic       rst_n,

  // writer
  input  logic       wr_sof,
  input  logic [9:0] wr_rows,
  input  logic [9:0] wr_last_rows,
  input  logic       wr_last_cut,

  // sequencer
  input  logic       frame_start,
  input  logic       line_start,
  input  logic [9:0] line,
  input  logic       line_frame,

  // lane pins
  output logic       ln_wr_frame,
  output logic [9:0] ln_wr_rows,
  output logic [9:0] ln_wr_last_rows,
  output logic       ln_wr_last_cut
);

  localparam int RING_SLOTS = wrp_pkg::RING_SLOTS;

  typedef struct packed {
    logic [1:0] after;
    logic [9:0] rows;
    logic       cut;
    logic [3:0] taken;
  } ended_t;

  // one more vin_sof after the frame
  function automatic ended_t step(input ended_t state, input logic sof,
                                  input logic [9:0] last_rows, input logic last_cut);
    ended_t next;
    logic [10:0] begun;
    next = state;
    begun = 11'(last_rows) + 11'(last_cut);
    if (sof) begin
      if (state.after == 2'd0) begin
        next.after = 2'd1;
        next.rows = last_rows;
        next.cut = last_cut;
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
  logic [9:0] slots_next;

  // since the sequencer's frame started
  assign frame_next = step(frame_start ? ended_t'('0) : frame_state, wr_sof, wr_last_rows, wr_last_cut);

  // since the frame of the pair's line
  assign new_frame = line_start & (line == 10'd0);
  assign line_next = new_frame ? frame_next : step(line_state, wr_sof, wr_last_rows, wr_last_cut);
  assign tag_next = new_frame ? line_frame : tag;

  // A frame after the line's has taken slots 0 to taken - 1.
  assign slots_next = ((line_next.after == 2'd2) && (line_next.taken != 4'd0)
                       && (10'(line_next.taken - 4'd1) > wr_rows))
                      ? 10'(line_next.taken - 4'd1) : wr_rows;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_state <= '0;
      line_state <= '0;
      tag <= 1'b0;
      ln_wr_frame <= 1'b0;
      ln_wr_rows <= '0;
      ln_wr_last_rows <= '0;
      ln_wr_last_cut <= 1'b0;
    end else begin
      frame_state <= frame_next;
      line_state <= line_next;
      tag <= tag_next;
      ln_wr_frame <= tag_next ^ (line_next.after != 2'd0);
      ln_wr_rows <= slots_next;
      ln_wr_last_rows <= line_next.rows;
      ln_wr_last_cut <= line_next.cut;
    end
  end

endmodule
