// ============================================================================
// pcu_status_receive.sv : range-cull count, register-port side
// ============================================================================

module pcu_status_receive (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        req_async,
  input  logic [31:0] snapshot,
  output logic        ack,
  output logic [31:0] range_culls
);

  logic req_sync;
  logic armed;

  pcu_sync u_req_sync (
    .clk (clk),
    .d   (req_async),
    .q   (req_sync)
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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      range_culls <= '0;
    end else if (req_sync && !ack && armed) begin
      range_culls <= snapshot;
    end
  end

endmodule
