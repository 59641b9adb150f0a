// ============================================================================
// pcu_sync.sv : two-flop synchronizer for a level signal
// ============================================================================

module pcu_sync (
  input  logic clk,
  input  logic clear_n,
  input  logic d,
  output logic q
);

  logic stage1;
  logic stage2;

  // clear_n empties the first stage at once, also while clk is stopped. The
  // second stage has no such clear, because its output drives logic that an
  // asynchronous clear would race at an edge.
  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      stage1 <= 1'b0;
    end else begin
      stage1 <= d;
    end
  end

  always_ff @(posedge clk) begin
    stage2 <= stage1;
  end

  assign q = stage2;

endmodule
