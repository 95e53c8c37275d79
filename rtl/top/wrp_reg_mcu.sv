// MCU side of the register port. A new reg_req is taken only while the core
// is out of reset and the previous handshake has closed, and its address,
// direction and data are held here until the next one, so that the core can
// sample them whenever its synchronizer shows the request. A core reset seen
// here drops the request and the acknowledge, so a reg_req still high after
// it is taken again as a new request.
module wrp_reg_mcu (
  input  logic        mcu_clk,
  input  logic        mcu_rst_n,
  input  logic        scan_en,
  input  logic        core_rst_n,

  // register port
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // towards the core
  output logic        request,
  output logic        held_write,
  output logic [11:0] held_addr,
  output logic [31:0] held_wdata,
  input  logic        core_ack,
  input  logic [31:0] core_rdata
);

  logic core_up;
  logic ack_seen;
  logic take;
  logic held_clk;
  logic rdata_load;
  logic rdata_clk;

  // crossings from the core
  wrp_sync u_core_up_sync (
    .clk      (mcu_clk),
    .rst_n    (mcu_rst_n),
    .data_in  (core_rst_n),
    .data_out (core_up)
  );

  wrp_sync u_ack_sync (
    .clk      (mcu_clk),
    .rst_n    (mcu_rst_n),
    .data_in  (core_ack),
    .data_out (ack_seen)
  );

  // four-phase handshake
  assign take = reg_req & ~request & ~reg_ack & ~ack_seen & core_up;

  always_ff @(posedge mcu_clk or negedge mcu_rst_n) begin
    if (!mcu_rst_n) begin
      request <= 1'b0;
      reg_ack <= 1'b0;
    end else if (!core_up) begin
      request <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      if (take) begin
        request <= 1'b1;
      end else if (reg_ack & ~reg_req) begin
        request <= 1'b0;
      end

      if (request & ack_seen) begin
        reg_ack <= 1'b1;
      end else if (~request & ~ack_seen) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // request fields, held from one request to the next
  wrp_clock_gate u_held_gate (
    .clk         (mcu_clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_write <= reg_write;
    held_addr <= reg_addr;
    held_wdata <= reg_wdata;
  end

  // read data, taken as the acknowledge rises
  assign rdata_load = request & ack_seen & ~reg_ack & core_up;

  wrp_clock_gate u_rdata_gate (
    .clk         (mcu_clk),
    .enable      (rdata_load),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge mcu_rst_n) begin
    if (!mcu_rst_n) begin
      reg_rdata <= '0;
    end else begin
      reg_rdata <= core_rdata;
    end
  end

endmodule
