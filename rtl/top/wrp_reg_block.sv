// Register block and mesh access. Control and performance counter registers
// answer in one cycle. A mesh write goes to both lanes of its plane and a mesh
// read to lane 0 or 2, and each lane's cfg_valid stays up until that lane's own
// cfg_done.
module wrp_reg_block
  import wrp_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // access from the register port
  input  logic             start,
  input  logic             write,
  input  logic [11:0]      addr,
  input  logic [8:0]       wdata,
  output logic             done,
  output logic [31:0]      rdata,

  // status sources
  input  logic             long_line,
  input  logic             short_line,
  input  logic             long_frame,
  input  logic             overrun,
  input  logic             wr_frame,
  input  logic [9:0]       wr_rows,

  // control
  output logic             enable,

  // lane mesh access
  output logic [3:0]       cfg_valid,
  input  logic [3:0]       cfg_done,
  input  logic [31:0]      far_rdata,
  input  logic [31:0]      near_rdata,

  // performance counter sources
  input  logic [3:0]            lane_start,
  input  logic [3:0]            lane_done,
  input  logic [3:0]            lane_px_valid,
  input  logic [3:0]            lane_px_ready,
  input  logic [3:0]            lane_hold,
  input  logic [3:0]            lane_request,
  input  logic [3:0]            wait_valid,
  input  logic [3:0][11:0]      wait_cycles
);

  localparam logic [1:0] REGION_CONTROL = 2'b00;
  localparam logic [1:0] REGION_FAR = 2'b01;
  localparam logic [1:0] REGION_NEAR = 2'b10;
  localparam logic [31:0] ID_VALUE = 32'h5752_5000 | 32'(ROWS);

  logic        control;
  logic        far_mesh;
  logic        near_mesh;
  logic        perf;
  logic [1:0]  index;
  logic [3:0]  status;
  logic [31:0] control_rdata;
  logic        mesh_busy;
  logic        mesh_write;
  logic [3:0]  remaining;
  logic        read_lane_done;
  logic [31:0] read_lane_data;
  logic [31:0] perf_rdata;

  // address decode
  assign control = (addr[11:10] == REGION_CONTROL) & (addr[9:2] == '0);
  assign far_mesh = addr[11:10] == REGION_FAR;
  assign near_mesh = addr[11:10] == REGION_NEAR;
  assign perf = addr[11:4] == 8'h01;
  assign index = addr[1:0];

  // control registers
  always_comb begin
    control_rdata = '0;
    if (control) begin
      case (index)
        2'd0: control_rdata = {31'd0, enable};
        2'd1: control_rdata = {28'd0, status};
        2'd2: control_rdata = {15'd0, wr_frame, 6'd0, wr_rows};
        default: control_rdata = ID_VALUE;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      status <= 4'b0000;
    end else begin
      if (start & write & control & (index == 2'd0)) begin
        enable <= wdata[0];
      end
      if (start & write & control & (index == 2'd1)) begin
        status <= (status & ~wdata[3:0]) | {overrun, long_frame, short_line, long_line};
      end else begin
        status <= status | {overrun, long_frame, short_line, long_line};
      end
    end
  end

  // performance counters
  wrp_perf_counters u_perf_counters (
    .clk           (clk),
    .rst_n         (rst_n),
    .ctrl_write    (start & write & perf & (addr[3:0] == 4'd0)),
    .ctrl_wdata    (wdata),
    .read_index    (addr[3:0]),
    .read_data     (perf_rdata),
    .lane_start    (lane_start),
    .lane_done     (lane_done),
    .lane_px_valid (lane_px_valid),
    .lane_px_ready (lane_px_ready),
    .lane_hold     (lane_hold),
    .lane_request  (lane_request),
    .wait_valid    (wait_valid),
    .wait_cycles   (wait_cycles)
  );

  // mesh access
  assign remaining = cfg_valid & ~cfg_done;
  assign read_lane_done = |(cfg_valid & cfg_done);
  assign read_lane_data = cfg_valid[2] ? near_rdata : far_rdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_valid <= 4'b0000;
      mesh_busy <= 1'b0;
      mesh_write <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        if (far_mesh | near_mesh) begin
          mesh_busy <= 1'b1;
          mesh_write <= write;
          case ({near_mesh, write})
            2'b00: cfg_valid <= 4'b0001;
            2'b01: cfg_valid <= 4'b0011;
            2'b10: cfg_valid <= 4'b0100;
            default: cfg_valid <= 4'b1100;
          endcase
        end else begin
          done <= 1'b1;
        end
      end else if (mesh_busy) begin
        cfg_valid <= remaining;
        if (remaining == 4'b0000) begin
          mesh_busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  // read data, stable from done until the next access ends
  always_ff @(posedge clk) begin
    if (start) begin
      rdata <= write ? '0 : (control_rdata | (perf ? perf_rdata : '0));
    end else if (mesh_busy & ~mesh_write & read_lane_done) begin
      rdata <= read_lane_data;
    end
  end

endmodule
