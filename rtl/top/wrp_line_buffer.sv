// Near-plane ping-pong line buffer. Lanes 2 and 3 write the line that the
// sequencer allocated to buffer y[0] (lane p's pixel n at word 2n+p, lane 2
// first on the shared write port), and once both halves are in, the read side
// prefetches the line in order for the merge. A buffer is free again as soon
// as the read of its last word has been issued.
module wrp_line_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        flush,

  // near lanes
  input  logic [1:0]        px_valid,
  input  logic [1:0][23:0]  px_data,
  output logic [1:0]        px_ready,

  // allocation by the line sequencer
  input  logic        alloc,
  input  logic        alloc_buffer,
  output logic [1:0]  buffer_free,
  output logic        write_idle,

  // prefetched pixels for the merge
  output logic        out_valid,
  output logic [23:0] out_data,
  input  logic        out_pop
);

  localparam int LINE_PAIRS = 200;
  localparam int LINE_WORDS = 400;
  localparam int PREFETCH = 4;

  logic [1:0]        lane_valid;
  logic [1:0][23:0]  lane_data;
  logic [1:0]        lane_pop;
  logic [1:0]        lane_idle;

  logic [1:0][7:0]   pixel_index;
  logic [1:0]        lane_buffer;
  logic [1:0][1:0]   half_done;
  logic [1:0]        allocated;
  logic [1:0]        complete;

  logic              write_lane;
  logic              write_last;
  logic              write_buffer;
  logic [1:0]        write_enable;
  logic [8:0]        write_addr;
  logic [23:0]       write_data;

  logic              read_buffer;
  logic [8:0]        read_index;
  logic              issue;
  logic              issue_last;
  logic [1:0]        read_enable;
  logic [8:0]        read_addr;
  logic [1:0]        read_stage1;
  logic [1:0]        read_stage2;
  logic [1:0][31:0]  sram_data;
  logic [1:0][23:0]  read_data;
  logic [1:0]        read_clk;

  logic [2:0]        reserved;
  logic [2:0]        stored;
  logic [1:0]        fill_ptr;
  logic [1:0]        drain_ptr;
  logic              fill;
  logic              drain;
  logic [23:0]       fill_data;
  logic [23:0]       slot [PREFETCH];
  logic [PREFETCH-1:0] slot_clk;

  // lane input buffers
  for (genvar p = 0; p < 2; p++) begin : g_lane
    wrp_pixel_fifo #(
      .DEPTH (4)
    ) u_fifo (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .px_valid  (px_valid[p]),
      .px_data   (px_data[p]),
      .px_ready  (px_ready[p]),
      .out_valid (lane_valid[p]),
      .out_data  (lane_data[p]),
      .out_pop   (lane_pop[p]),
      .idle      (lane_idle[p])
    );
  end

  // write port arbitration, lane 2 first
  assign write_lane = ~lane_valid[0];
  assign lane_pop[0] = lane_valid[0];
  assign lane_pop[1] = ~lane_valid[0] & lane_valid[1];
  assign write_last = pixel_index[write_lane] == 8'(LINE_PAIRS - 1);
  assign write_buffer = lane_buffer[write_lane];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 2'b00;
    end else begin
      write_enable <= 2'b00;
      if (|lane_valid) begin
        write_enable[write_buffer] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    write_addr <= {pixel_index[write_lane], write_lane};
    write_data <= lane_data[write_lane];
  end

  // per-lane position and line completion
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_index <= '0;
      lane_buffer <= 2'b00;
      half_done <= '0;
      complete <= 2'b00;
      allocated <= 2'b00;
    end else if (flush) begin
      pixel_index <= '0;
      lane_buffer <= 2'b00;
      half_done <= '0;
      complete <= 2'b00;
      allocated <= 2'b00;
    end else begin
      if (|lane_valid) begin
        if (write_last) begin
          pixel_index[write_lane] <= '0;
          lane_buffer[write_lane] <= ~write_buffer;
          if (half_done[write_buffer][~write_lane]) begin
            half_done[write_buffer] <= 2'b00;
            complete[write_buffer] <= 1'b1;
          end else begin
            half_done[write_buffer][write_lane] <= 1'b1;
          end
        end else begin
          pixel_index[write_lane] <= pixel_index[write_lane] + 1'b1;
        end
      end

      if (alloc) begin
        allocated[alloc_buffer] <= 1'b1;
      end

      if (issue_last) begin
        allocated[read_buffer] <= 1'b0;
        complete[read_buffer] <= 1'b0;
      end
    end
  end

  assign buffer_free = ~allocated;
  assign write_idle = &lane_idle & ~|write_enable;

  // line buffer macros
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    wrp_sram_2p u_sram (
      .clk          (clk),
      .write_enable (write_enable[b]),
      .write_addr   (write_addr),
      .write_data   ({8'h00, write_data}),
      .read_enable  (read_enable[b]),
      .read_addr    (read_addr),
      .read_data    (sram_data[b])
    );

    // DOUT arrives late in the cycle, so it goes straight into this register
    wrp_clock_gate u_read_gate (
      .clk         (clk),
      .enable      (read_stage1[b]),
      .test_enable (scan_en),
      .gated_clk   (read_clk[b])
    );

    always_ff @(posedge read_clk[b]) begin
      read_data[b] <= sram_data[b][23:0];
    end
  end

  // read issue, one slot reserved per word in flight
  assign issue = complete[read_buffer] & (reserved != 3'(PREFETCH));
  assign issue_last = issue & (read_index == 9'(LINE_WORDS - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_buffer <= 1'b0;
      read_index <= '0;
      read_enable <= 2'b00;
      read_stage1 <= 2'b00;
      read_stage2 <= 2'b00;
    end else if (flush) begin
      read_buffer <= 1'b0;
      read_index <= '0;
      read_enable <= 2'b00;
      read_stage1 <= 2'b00;
      read_stage2 <= 2'b00;
    end else begin
      read_enable <= 2'b00;
      if (issue) begin
        read_enable[read_buffer] <= 1'b1;
        if (issue_last) begin
          read_index <= '0;
          read_buffer <= ~read_buffer;
        end else begin
          read_index <= read_index + 1'b1;
        end
      end
      read_stage1 <= read_enable;
      read_stage2 <= read_stage1;
    end
  end

  always_ff @(posedge clk) begin
    read_addr <= read_index;
  end

  // prefetch queue
  assign fill = |read_stage2;
  assign fill_data = read_stage2[1] ? read_data[1] : read_data[0];
  assign drain = out_pop & out_valid;

  for (genvar i = 0; i < PREFETCH; i++) begin : g_slot
    wrp_clock_gate u_gate (
      .clk         (clk),
      .enable      (fill & (fill_ptr == 2'(i))),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[i])
    );

    logic [23:0] value;

    always_ff @(posedge slot_clk[i]) begin
      value <= fill_data;
    end

    assign slot[i] = value;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved <= '0;
      stored <= '0;
      fill_ptr <= '0;
      drain_ptr <= '0;
    end else if (flush) begin
      reserved <= '0;
      stored <= '0;
      fill_ptr <= '0;
      drain_ptr <= '0;
    end else begin
      reserved <= reserved + 3'(issue) - 3'(drain);
      stored <= stored + 3'(fill) - 3'(drain);
      if (fill) begin
        fill_ptr <= fill_ptr + 1'b1;
      end
      if (drain) begin
        drain_ptr <= drain_ptr + 1'b1;
      end
    end
  end

  assign out_valid = stored != '0;
  assign out_data = slot[drain_ptr];

endmodule
