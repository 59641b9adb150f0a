// ============================================================================
// pcu_cfg_send.sv : configuration transfer, register-port side
// ============================================================================

module pcu_cfg_send
  import pcu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  cfg_t shadow,
  input  cfg_t reset_values,
  input  logic commit,
  output logic commit_ready,
  output logic busy,

  // Four-phase handshake with the core
  output logic req,
  input  logic ack_async,
  input  logic want_async,
  output cfg_t transfer
);

  typedef enum logic [2:0] {
    START,
    IDLE,
    LOAD,
    REQUEST,
    RELEASE
  } state_t;

  state_t state;
  logic   ack_sync;
  logic   want_sync;
  logic   load_transfer;

  pcu_sync u_ack_sync (
    .clk     (clk),
    .clear_n (1'b1),
    .d       (ack_async),
    .q       (ack_sync)
  );

  pcu_sync u_want_sync (
    .clk     (clk),
    .clear_n (1'b1),
    .d       (want_async),
    .q       (want_sync)
  );

  assign commit_ready  = (state == IDLE) & ~ack_sync;
  assign busy          = state != IDLE;
  assign load_transfer = (rst_n & (state == START) & ~ack_sync) | commit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= START;
      req   <= 1'b0;
    end else begin
      case (state)
        START: begin
          if (!ack_sync) begin
            state <= LOAD;
          end
        end
        IDLE: begin
          if (commit || (want_sync && !ack_sync)) begin
            state <= LOAD;
          end
        end
        LOAD: begin
          req   <= 1'b1;
          state <= REQUEST;
        end
        REQUEST: begin
          if (ack_sync) begin
            req   <= 1'b0;
            state <= RELEASE;
          end
        end
        RELEASE: begin
          if (!ack_sync) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= START;
        end
      endcase
    end
  end

  // Transfer register X, not reset. START loads the reset values rather than
  // the shadow, because a write accepted while START waits for ack_s belongs
  // to the next COMMIT.
  logic transfer_clk;

  pcu_clock_gate u_transfer_gate (
    .clk         (clk),
    .enable      (load_transfer),
    .test_enable (scan_en),
    .gated_clk   (transfer_clk)
  );

  always_ff @(posedge transfer_clk) begin
    transfer <= (state == START) ? reset_values : shadow;
  end

endmodule
