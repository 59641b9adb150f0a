// ============================================================================
// pcu_status_send.sv : range-cull count and its snapshot, core side
// ============================================================================

module pcu_status_send (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        range_cull,

  // Four-phase handshake with the register port
  output logic        req,
  input  logic        ack_async,
  output logic [31:0] snapshot
);

  localparam int QUIET_CYCLES = 16;

  logic [31:0] count;
  logic [4:0]  quiet;
  logic        quiet_done;
  logic        ack_sync;
  logic        load;

  pcu_sync u_ack_sync (
    .clk (clk),
    .d   (ack_async),
    .q   (ack_sync)
  );

  // Range-cull count, saturating
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (range_cull && count != '1) begin
      count <= count + 32'd1;
    end
  end

  // The snapshot changes only after req has been low for 16 cycles, also
  // after a core reset. A request cut short by the reset may still be seen on
  // the register-port side for up to three of its cycles.
  assign quiet_done = quiet == 5'(QUIET_CYCLES);
  assign load       = ~req & ~ack_sync & quiet_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req   <= 1'b0;
      quiet <= '0;
    end else begin
      if (load) begin
        req <= 1'b1;
      end else if (ack_sync) begin
        req <= 1'b0;
      end
      if (req) begin
        quiet <= '0;
      end else if (!quiet_done) begin
        quiet <= quiet + 5'd1;
      end
    end
  end

  // Snapshot S, not reset
  logic snapshot_clk;

  pcu_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot <= count;
  end

endmodule
