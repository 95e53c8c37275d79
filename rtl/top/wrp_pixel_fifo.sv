// Pixel buffer behind one lane's pixel port. The lane sees px_ready one cycle
// late, so a pixel transfers when px_valid is high and px_ready was high in
// the cycle before. Up to two pixels can still transfer after px_ready falls,
// and a third can sit in our input register, so ready is kept high only while
// all of them fit.
module wrp_pixel_fifo #(
  parameter int DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        px_valid,
  input  logic [23:0] px_data,
  output logic        px_ready,

  output logic        out_valid,
  output logic [23:0] out_data,
  input  logic        out_pop,
  output logic        idle
);

  localparam int PTR_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic                  ready_seen;
  logic                  in_valid;
  logic [23:0]           in_data;
  logic [PTR_BITS-1:0]   write_ptr;
  logic [PTR_BITS-1:0]   read_ptr;
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] count_next;
  logic [COUNT_BITS+1:0] committed;
  logic [23:0]           entry [DEPTH];
  logic [DEPTH-1:0]      entry_clk;
  logic                  pop;

  // input register at the lane boundary
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_seen <= 1'b0;
      in_valid <= 1'b0;
    end else begin
      ready_seen <= px_ready;
      in_valid <= px_valid & ready_seen;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= px_data;
  end

  // storage, one gated clock per entry
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    wrp_clock_gate u_gate (
      .clk         (clk),
      .enable      (in_valid & (write_ptr == PTR_BITS'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    logic [23:0] value;

    always_ff @(posedge entry_clk[i]) begin
      value <= in_data;
    end

    assign entry[i] = value;
  end

  // pointers and occupancy
  assign pop = out_pop & out_valid;
  assign count_next = count + COUNT_BITS'(in_valid) - COUNT_BITS'(pop);

  // pixels stored after this edge plus those that may still transfer
  assign committed = (COUNT_BITS + 2)'(count_next) + (COUNT_BITS + 2)'(ready_seen) + (COUNT_BITS + 2)'(px_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
      px_ready <= 1'b0;
    end else begin
      if (in_valid) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
      count <= count_next;
      px_ready <= committed < (COUNT_BITS + 2)'(DEPTH);
    end
  end

  assign out_valid = count != '0;
  assign out_data = entry[read_ptr];
  assign idle = ~in_valid & ~out_valid;

endmodule
