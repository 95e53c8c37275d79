// Line sequencer. A frame starts on the near lanes once ENABLE is set and a
// vin_sof has come since the last frame started or ENABLE rose, and every line
// is tagged with the writer's toggle as it stood then. Near lines run up to one
// line ahead, each into the buffer of its parity as soon as that buffer is
// free, and the far lanes follow line by line. Clearing ENABLE stops new lines,
// and once the started lines are out the merge is flushed and the next frame
// waits for a vin_sof taken after ENABLE rose again.
module wrp_line_sequencer (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       enable,
  input  logic       wr_sof,
  input  logic       wr_frame,

  // lanes
  output logic       lane_enable,
  input  logic [3:0] ln_done,
  output logic       far_start,
  output logic [9:0] far_line,
  output logic       far_frame,
  output logic       near_start,
  output logic [9:0] near_line,
  output logic       near_frame,
  output logic       frame_start,

  // merge
  input  logic [1:0] buffer_free,
  input  logic       merge_idle,
  input  logic       line_sent,
  output logic       alloc,
  output logic       alloc_buffer,
  output logic       flush
);

  localparam int LINES = 600;

  logic [3:0] done_seen;
  logic [3:0] busy;
  logic       near_active;
  logic [9:0] near_y;
  logic [9:0] far_y;
  logic [1:0] ahead;
  logic [1:0] pending;
  logic       stopping;
  logic       frame_pending;
  logic       running;
  logic       drained;
  logic       frame_go;
  logic       near_go;
  logic       far_go;
  logic       flush_go;

  // lane line state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_seen <= 4'b0000;
      busy <= 4'b0000;
    end else begin
      done_seen <= ln_done;
      busy <= busy & ~done_seen;
      if (far_go) begin
        busy[1:0] <= 2'b11;
      end
      if (near_go) begin
        busy[3:2] <= 2'b11;
      end
    end
  end

  // start conditions
  assign frame_go = enable & ~stopping & ~near_active & (frame_pending | wr_sof);
  assign near_go = enable & ~stopping & near_active & ~busy[2] & ~busy[3] & buffer_free[near_y[0]];
  assign far_go = enable & ~stopping & (ahead != 2'd0) & ~busy[0] & ~busy[1];

  assign running = near_active | (ahead != 2'd0) | (far_y != '0) | (|busy) | (pending != 2'd0);
  assign drained = ~|busy & (pending == 2'd0) & merge_idle;
  assign flush_go = stopping & drained;

  // vin_sof taken while ENABLE is set
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_pending <= 1'b0;
    end else if (!enable || frame_go) begin
      frame_pending <= 1'b0;
    end else if (wr_sof) begin
      frame_pending <= 1'b1;
    end
  end

  // frame and line counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      near_active <= 1'b0;
      near_y <= '0;
      near_frame <= 1'b0;
      far_y <= '0;
      far_frame <= 1'b0;
      ahead <= 2'd0;
      pending <= 2'd0;
      stopping <= 1'b0;
    end else if (flush_go) begin
      near_active <= 1'b0;
      near_y <= '0;
      far_y <= '0;
      ahead <= 2'd0;
      pending <= 2'd0;
      stopping <= 1'b0;
    end else begin
      if (!enable && running) begin
        stopping <= 1'b1;
      end

      if (frame_go) begin
        near_active <= 1'b1;
        near_frame <= wr_frame;
      end

      if (near_go) begin
        if (near_y == 10'(LINES - 1)) begin
          near_y <= '0;
          near_active <= 1'b0;
        end else begin
          near_y <= near_y + 1'b1;
        end
      end

      if (far_go) begin
        if (far_y == '0) begin
          far_frame <= near_frame;
        end
        if (far_y == 10'(LINES - 1)) begin
          far_y <= '0;
        end else begin
          far_y <= far_y + 1'b1;
        end
      end

      ahead <= ahead + 2'(near_go) - 2'(far_go);
      pending <= pending + 2'(far_go) - 2'(line_sent);
    end
  end

  // Lanes get ENABLE one cycle late, so it is still high with the last ln_start
  // decided before it fell.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_enable <= 1'b0;
      far_start <= 1'b0;
      near_start <= 1'b0;
      alloc <= 1'b0;
      flush <= 1'b0;
      frame_start <= 1'b0;
    end else begin
      lane_enable <= enable;
      far_start <= far_go;
      near_start <= near_go;
      alloc <= near_go;
      flush <= flush_go;
      frame_start <= frame_go;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      far_line <= '0;
      near_line <= '0;
      alloc_buffer <= 1'b0;
    end else begin
      if (far_go) begin
        far_line <= far_y;
      end
      if (near_go) begin
        near_line <= near_y;
        alloc_buffer <= near_y[0];
      end
    end
  end

endmodule
