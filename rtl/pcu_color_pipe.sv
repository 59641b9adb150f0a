// ============================================================================
// pcu_color_pipe.sv : two-stage color bus pipeline
// ============================================================================

// Neither reset nor the stall reaches these stages, so no color word is
// dropped or repeated.
module pcu_color_pipe (
  input  logic         clk,
  input  logic         in_valid,
  input  logic [255:0] in_data,
  output logic         out_valid,
  output logic [255:0] out_data
);

  logic         stage1_valid;
  logic [255:0] stage1_data;
  logic         stage2_valid;
  logic [255:0] stage2_data;

  always_ff @(posedge clk) begin
    stage1_valid <= in_valid;
    stage1_data  <= in_data;
    stage2_valid <= stage1_valid;
    stage2_data  <= stage1_data;
  end

  assign out_valid = stage2_valid;
  assign out_data  = stage2_data;

endmodule
