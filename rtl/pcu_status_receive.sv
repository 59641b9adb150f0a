// ============================================================================
// pcu_status_receive.sv : range-cull count, register-port side
// ============================================================================

module pcu_status_receive (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        req_async,
  input  logic [31:0] snapshot,
  output logic        ack,
  output logic [31:0] read_count,

  // Drain handshake after a core reset
  input  logic        drain_async,
  output logic        drained
);

  logic        req_sync;
  logic        drain_sync;
  logic        armed;
  logic        copy;
  logic [31:0] range_culls;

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

  // A request raised before this side left reset carries an old count. It is
  // acknowledged but not copied, so the first count shown is a fresh one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (!req_sync) begin
      armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack <= 1'b0;
    end else if (req_sync && !ack) begin
      ack <= 1'b1;
    end else if (!req_sync) begin
      ack <= 1'b0;
    end
  end

  assign copy = req_sync & ~ack & armed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      range_culls <= '0;
    end else if (copy) begin
      range_culls <= snapshot;
    end
  end

  // A read returns the count that the next edge copies, if there is one. S is
  // held while copy is 1. If cfg_clk stops with a copy pending, reads before
  // and after the restart then show the same count.
  assign read_count = copy ? snapshot : range_culls;

  // drained falls only at an edge where req_sync and ack are 0. The core
  // holds req at 0 while it drains, so the request synchronizer and ack are
  // then empty of any request from before the core reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drained <= 1'b0;
    end else if (drain_sync) begin
      drained <= 1'b1;
    end else if (!req_sync && !ack) begin
      drained <= 1'b0;
    end
  end

endmodule
