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
  output cfg_t transfer,

  // Drain handshake after a register-port reset
  output logic drain,
  input  logic drained_async,

  // The core's synchronized reset
  input  logic core_rst_n_async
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
  logic   drained_sync;
  logic   core_rst_n_sync;
  logic   core_in_reset;
  logic   drain_done;
  logic   start_done;
  logic   load_transfer;

  pcu_sync u_ack_sync (
    .clk (clk),
    .d   (ack_async),
    .q   (ack_sync)
  );

  pcu_sync u_want_sync (
    .clk (clk),
    .d   (want_async),
    .q   (want_sync)
  );

  pcu_sync u_drained_sync (
    .clk (clk),
    .d   (drained_async),
    .q   (drained_sync)
  );

  pcu_sync u_core_reset_sync (
    .clk (clk),
    .d   (core_rst_n_async),
    .q   (core_rst_n_sync)
  );

  // The core's request synchronizer can keep a request from before a
  // register-port reset for as long as clk is stopped, and the core may still
  // apply X on it. START loads X only once one of two things shows that the
  // core can no longer apply such a request:
  // - a drain raised after the reset has been answered and withdrawn, because
  //   drained falls only at an edge where the core's synchronized request and
  //   ack are both 0;
  // - the core's synchronized reset, sampled in START, reads 0. Every START
  //   sample is taken after this side's reset began and so after req fell.
  //   The core is then in reset at its next edge, which refills its request
  //   synchronizer with req as it is from then on, and it applies nothing
  //   before the second edge after its reset (pcu_cfg_apply). This lets X be
  //   loaded during an overlapping core reset, so that the core applies it
  //   as soon as its reset ends.
  assign core_in_reset = ~core_rst_n_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain      <= 1'b0;
      drain_done <= 1'b0;
    end else if (!drain_done) begin
      if (!drain && !drained_sync) begin
        drain <= 1'b1;
      end else if (drain && drained_sync) begin
        drain      <= 1'b0;
        drain_done <= 1'b1;
      end
    end
  end

  assign start_done    = ((drain_done & ~drained_sync) | core_in_reset) & ~ack_sync;
  assign commit_ready  = (state == IDLE) & ~ack_sync;
  assign busy          = state != IDLE;
  assign load_transfer = (rst_n & (state == START) & start_done) | commit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= START;
      req   <= 1'b0;
    end else begin
      case (state)
        START: begin
          if (start_done) begin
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
  // the shadow, because a write accepted while START waits belongs to the
  // next COMMIT.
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
