// Core side of the register port. The synchronized request level starts an
// access, and the MCU side's held fields are copied in that same cycle. The
// access always runs to its end, but if the MCU side was reset meanwhile it
// ends without an acknowledge, because that request no longer exists there.
module wrp_reg_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        mcu_rst_n,

  // from the MCU side
  input  logic        request,
  input  logic        held_write,
  input  logic [11:0] held_addr,
  input  logic [31:0] held_wdata,
  output logic        ack,

  // access in the core
  output logic        start,
  output logic        write,
  output logic [11:0] addr,
  output logic [31:0] wdata,
  input  logic        done
);

  typedef enum logic [1:0] {
    IDLE,
    BUSY,
    ACKED
  } state_t;

  state_t state;
  logic   request_seen;
  logic   mcu_up;
  logic   take;
  logic   orphan;
  logic   fields_clk;

  // crossings from the MCU side
  wrp_sync u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (request),
    .data_out (request_seen)
  );

  wrp_sync u_mcu_up_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (mcu_rst_n),
    .data_out (mcu_up)
  );

  assign take = (state == IDLE) & request_seen & mcu_up;

  // access fields, copied once per request
  wrp_clock_gate u_fields_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (fields_clk)
  );

  always_ff @(posedge fields_clk) begin
    write <= held_write;
    addr <= held_addr;
    wdata <= held_wdata;
  end

  // handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      start <= 1'b0;
      orphan <= 1'b0;
      ack <= 1'b0;
    end else begin
      start <= take;
      case (state)
        IDLE: begin
          orphan <= 1'b0;
          if (take) begin
            state <= BUSY;
          end
        end
        BUSY: begin
          if (!mcu_up) begin
            orphan <= 1'b1;
          end
          if (done) begin
            if (orphan | ~mcu_up) begin
              state <= IDLE;
            end else begin
              state <= ACKED;
              ack <= 1'b1;
            end
          end
        end
        default: begin
          if (~request_seen | ~mcu_up) begin
            state <= IDLE;
            ack <= 1'b0;
          end
        end
      endcase
    end
  end

endmodule
