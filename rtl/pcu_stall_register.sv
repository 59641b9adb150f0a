// ============================================================================
// pcu_stall_register.sv : global stall register
// ============================================================================

// The output drives the stage enables of the projection unit, the sequencer,
// the broadcast register and every tile with nothing but buffering between.
module pcu_stall_register (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] queue_full,
  input  logic        mask_full,
  output logic        stall
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall <= 1'b0;
    end else begin
      stall <= (|queue_full) | mask_full;
    end
  end

endmodule
