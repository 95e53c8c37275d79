// Performance counters. A START write clears the counters and arms every
// lane, whose window then opens with its next line start and closes after
// LINES line ends. Inside the window we count transferred pixels and the
// cycles in which the lane could have made progress. A cycle in which the lane's
// pixel waits for the top still counts while the lane sends a request, as in
// the cycle model, so no lane reads over one pixel in 4 cycles. The longest gather wait
// of each port is kept from START on, independent of the window.
module wrp_perf_counters (
  input  logic                  clk,
  input  logic                  rst_n,

  // register access
  input  logic                  ctrl_write,
  input  logic [8:0]            ctrl_wdata,
  input  logic [3:0]            read_index,
  output logic [31:0]           read_data,

  // lanes
  input  logic [3:0]            lane_start,
  input  logic [3:0]            lane_done,
  input  logic [3:0]            lane_px_valid,
  input  logic [3:0]            lane_px_ready,
  input  logic [3:0]            lane_hold,
  input  logic [3:0]            lane_request,

  // gather ports
  input  logic [3:0]            wait_valid,
  input  logic [3:0][11:0]      wait_cycles
);

  logic [3:0]        lines;
  logic              restart;
  logic [3:0]        counting;
  logic [3:0]        finished;
  logic [3:0]        on_line;
  logic [3:0]        ready_seen;
  logic [3:0][15:0]  pixels;
  logic [3:0][15:0]  cycles;
  logic [3:0][11:0]  longest;

  // control
  assign restart = ctrl_write & ctrl_wdata[8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lines <= 4'd0;
    end else if (ctrl_write) begin
      lines <= ctrl_wdata[3:0];
    end
  end

  // lane state seen at the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      on_line <= 4'b0000;
      ready_seen <= 4'b0000;
    end else begin
      on_line <= lane_start | (on_line & ~lane_done);
      ready_seen <= lane_px_ready;
    end
  end

  for (genvar l = 0; l < 4; l++) begin : g_lane
    logic        lane_armed;
    logic        lane_counting;
    logic        lane_finished;
    logic [3:0]  remaining;
    logic        open;
    logic        last_line;
    logic        transfer;
    logic        stalled;
    logic [15:0] lane_pixels;
    logic [15:0] lane_cycles;
    logic [11:0] cycle_wait;
    logic [11:0] lane_longest;

    // window
    assign open = lane_armed & lane_start[l] & (lines != 4'd0);
    assign last_line = lane_counting & lane_done[l] & (remaining == 4'd1);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_armed <= 1'b0;
        lane_counting <= 1'b0;
        lane_finished <= 1'b0;
        remaining <= 4'd0;
      end else if (restart) begin
        lane_armed <= 1'b1;
        lane_counting <= 1'b0;
        lane_finished <= 1'b0;
      end else if (open) begin
        lane_armed <= 1'b0;
        lane_counting <= 1'b1;
        remaining <= lines;
      end else if (lane_counting & lane_done[l]) begin
        remaining <= remaining - 4'd1;
        if (last_line) begin
          lane_counting <= 1'b0;
          lane_finished <= 1'b1;
        end
      end
    end

    assign counting[l] = lane_counting;
    assign finished[l] = lane_finished;

    // pixels and cycles
    assign transfer = lane_px_valid[l] & ready_seen[l];
    assign stalled = (lane_px_valid[l] & ~ready_seen[l] & ~lane_request[l]) | lane_hold[l];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_pixels <= '0;
        lane_cycles <= '0;
      end else if (restart) begin
        lane_pixels <= '0;
        lane_cycles <= '0;
      end else if (lane_counting) begin
        if (transfer & (lane_pixels != '1)) begin
          lane_pixels <= lane_pixels + 16'd1;
        end
        if (on_line[l] & ~stalled & (lane_cycles != '1)) begin
          lane_cycles <= lane_cycles + 16'd1;
        end
      end
    end

    assign pixels[l] = lane_pixels;
    assign cycles[l] = lane_cycles;

    // longest gather wait
    assign cycle_wait = wait_valid[l] ? wait_cycles[l] : 12'd0;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_longest <= '0;
      end else if (restart) begin
        lane_longest <= '0;
      end else if (cycle_wait > lane_longest) begin
        lane_longest <= cycle_wait;
      end
    end

    assign longest[l] = lane_longest;
  end

  // read data
  always_comb begin
    read_data = '0;
    case (read_index[3:2])
      2'd0: begin
        if (read_index[1:0] == 2'd0) begin
          read_data = {8'd0, finished, counting, 12'd0, lines};
        end
      end
      2'd1: read_data = {16'd0, pixels[read_index[1:0]]};
      2'd2: read_data = {16'd0, cycles[read_index[1:0]]};
      default: read_data = {20'd0, longest[read_index[1:0]]};
    endcase
  end

endmodule
