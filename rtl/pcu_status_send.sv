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
  output logic [31:0] snapshot,

  // Drain handshake after a core reset
  output logic        drain,
  input  logic        drained_async
);

  localparam int QUIET_CYCLES = 16;

  logic [31:0] count;
  logic [4:0]  quiet;
  logic        quiet_done;
  logic        ack_sync;
  logic        drained_sync;
  logic        drain_done;
  logic        load;

  pcu_sync u_ack_sync (
    .clk (clk),
    .d   (ack_async),
    .q   (ack_sync)
  );

  pcu_sync u_drained_sync (
    .clk (clk),
    .d   (drained_async),
    .q   (drained_sync)
  );

  // Range-cull count, saturating
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (range_cull && count != '1) begin
      count <= count + 32'd1;
    end
  end

  // A copy from before a core reset can still be due on the register-port
  // side when cfg_clk restarts after a stop, however long the reset. S is
  // reloaded only once a drain raised after the reset has been answered and
  // withdrawn, because drained falls only while that side's synchronized
  // request and acknowledge are both 0.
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

  // req stays low for 16 cycles between requests, longer than three cfg_clk
  // periods. After a register-port reset that side can acknowledge, without a
  // copy, a request it sampled in its last reset cycles, and the wait keeps
  // the core from taking that acknowledge for its next request.
  assign quiet_done = quiet == 5'(QUIET_CYCLES);
  assign load       = rst_n & drain_done & ~drained_sync & ~req & ~ack_sync & quiet_done;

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
