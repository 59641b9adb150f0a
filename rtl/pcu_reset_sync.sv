// ============================================================================
// pcu_reset_sync.sv : two-flop reset synchronizer, synchronous release
// ============================================================================

// The output is used as a synchronous reset. No ASAP7 scan flop has an
// asynchronous reset, so assertion is synchronized as well as release.
module pcu_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst_n_sync
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_n_async;
    stage2 <= stage1;
  end

  assign rst_n_sync = stage2;

endmodule
