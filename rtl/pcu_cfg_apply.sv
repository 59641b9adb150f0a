// ============================================================================
// pcu_cfg_apply.sv : configuration transfer, core side
// ============================================================================

module pcu_cfg_apply
  import pcu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // Four-phase handshake with the register port
  input  logic req_async,
  input  cfg_t transfer,
  output logic ack,
  output logic want,

  // Drain handshake after a register-port reset
  input  logic drain_async,
  output logic drained,

  // Projection unit
  input  logic project_busy,
  input  logic queue_empty,
  input  logic gin_ready,
  output logic hold,
  output cfg_t cfg
);

  logic req_sync;
  logic drain_sync;
  logic rst_settled;
  logic apply;

  pcu_sync u_req_sync (
    .clk (clk),
    .d   (req_async),
    .q   (req_sync)
  );

  pcu_sync u_drain_sync (
    .clk (clk),
    .d   (drain_async),
    .q   (drain_sync)
  );

  assign hold = want | (req_sync & ~ack);

  // The register-port side may load X while it reads this side's reset as 0
  // (pcu_cfg_send). The first edge after the reset is then not an apply
  // edge, so that the request synchronizer has been refilled by an edge that
  // was in reset before anything is applied. rst_settled is the reset as it
  // was at the previous edge.
  always_ff @(posedge clk) begin
    rst_settled <= rst_n;
  end

  // gin_ready must already be low, so that no Gaussian is taken at the edge
  // that changes the configuration.
  assign apply = rst_n & rst_settled & req_sync & ~ack & ~project_busy & queue_empty & ~gin_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack  <= 1'b0;
      want <= 1'b1;
    end else begin
      if (apply) begin
        ack  <= 1'b1;
        want <= 1'b0;
      end else if (!req_sync) begin
        ack <= 1'b0;
      end
    end
  end

  // drained falls only at an edge where req_sync and ack are 0. The
  // register-port side holds req at 0 while it drains, so the request
  // synchronizer and ack are then empty of any request from before that
  // side's reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drained <= 1'b0;
    end else if (drain_sync) begin
      drained <= 1'b1;
    end else if (!req_sync && !ack) begin
      drained <= 1'b0;
    end
  end

  // Active configuration, loaded from X while X is held
  logic config_clk;

  pcu_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (apply),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    cfg <= transfer;
  end

endmodule
