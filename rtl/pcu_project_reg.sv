// ============================================================================
// pcu_project_reg.sv : clock-gated value register
// ============================================================================

module pcu_project_reg #(
  parameter int WIDTH = 25
) (
  input  logic             clk,
  input  logic             enable,
  input  logic             test_enable,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic gated_clk;

  pcu_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    q <= d;
  end

endmodule
