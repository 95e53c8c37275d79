// Mesh store: one 512x64 macro shared by the position engine and the register port
module wrp_lane_mesh (
  input  logic        clk,
  input  logic        rst_n,

  // position engine reads, which always win the macro
  input  logic        fetch_valid,
  input  logic [8:0]  fetch_address,
  output logic [63:0] mesh_data,

  // register port access, registered at the lane pins
  input  logic        cfg_valid_q,
  input  logic        cfg_write_q,
  input  logic [9:0]  cfg_node_q,
  input  logic [31:0] cfg_wdata_q,
  output logic        cfg_done,
  output logic [31:0] cfg_rdata
);

  logic        cfg_taken;
  logic        cfg_go;
  logic        sram_enable;
  logic        sram_write;
  logic [8:0]  sram_addr;
  logic [63:0] sram_mask;
  logic [63:0] sram_rdata;
  logic        step1;
  logic        step1_read;
  logic        step1_upper;
  logic        step2;
  logic        step2_read;
  logic        step2_upper;

  // arbitration
  assign cfg_go = cfg_valid_q & ~cfg_taken & ~fetch_valid;
  assign sram_enable = fetch_valid | cfg_go;
  assign sram_write = cfg_go & cfg_write_q;
  assign sram_addr = fetch_valid ? fetch_address : cfg_node_q[9:1];
  assign sram_mask = cfg_node_q[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  wrp_sram_1p u_sram (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .addr       (sram_addr),
    .write_data ({cfg_wdata_q, cfg_wdata_q}),
    .write_mask (sram_mask),
    .read_data  (sram_rdata)
  );

  // The macro's clock-to-output leaves no room for logic, so its output is
  // registered every cycle without an enable. The macro holds its last read.
  // It stays ungated: a gated clock here would be a second derived clock beside
  // the macro model's, and a cycle-based simulator may order the two either way.
  always_ff @(posedge clk) begin
    mesh_data <= sram_rdata;
  end

  // The request stays high until cfg_done has been seen, so one access is made
  // per request and the next starts after cfg_valid has been low.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_taken <= 1'b0;
    end else if (!cfg_valid_q) begin
      cfg_taken <= 1'b0;
    end else if (cfg_go) begin
      cfg_taken <= 1'b1;
    end
  end

  // completion, two cycles after the macro access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step1 <= 1'b0;
      step1_read <= 1'b0;
      step1_upper <= 1'b0;
      step2 <= 1'b0;
      step2_read <= 1'b0;
      step2_upper <= 1'b0;
      cfg_done <= 1'b0;
      cfg_rdata <= 32'd0;
    end else begin
      step1 <= cfg_go;
      step1_read <= ~cfg_write_q;
      step1_upper <= cfg_node_q[0];
      step2 <= step1;
      step2_read <= step1_read;
      step2_upper <= step1_upper;
      cfg_done <= step2;
      if (step2 && step2_read) begin
        cfg_rdata <= step2_upper ? mesh_data[63:32] : mesh_data[31:0];
      end
    end
  end

endmodule
