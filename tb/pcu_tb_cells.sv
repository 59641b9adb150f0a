// ============================================================================
// pcu_tb_cells.sv : kit cell models for the own bench builds
// ============================================================================

`timescale 1ns / 1ps

// Latch open while CLK is low, as in the kit's ICG
module ICGx1_ASAP7_75t_R (
  output wire GCLK,
  input  wire CLK,
  input  wire ENA,
  input  wire SE
);

  logic open_state;

  always_latch begin
    if (!CLK) begin
      open_state = ENA | SE;
    end
  end

  assign GCLK = CLK & open_state;

endmodule
