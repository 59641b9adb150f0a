// ============================================================================
// pcu_tile_recode.sv : radix-4 Booth digits of a multiplier
// ============================================================================

module pcu_tile_recode #(
  parameter int B_W      = 8,
  parameter bit B_SIGNED = 1'b0,
  parameter int DIGITS   = 4
) (
  input  logic [B_W-1:0]    b,
  output logic [DIGITS-1:0] one,
  output logic [DIGITS-1:0] two,
  output logic [DIGITS-1:0] negative
);

  logic signed [B_W:0]      b_signed;
  logic signed [2*DIGITS:0] b_recode;

  assign b_signed = B_SIGNED ? {b[B_W-1], b} : {1'b0, b};
  assign b_recode = {(2 * DIGITS)'(b_signed), 1'b0};

  for (genvar k = 0; k < DIGITS; k++) begin : g_digit
    logic [2:0] triplet;

    assign triplet     = b_recode[2*k+2:2*k];
    assign one[k]      = triplet[0] ^ triplet[1];
    assign two[k]      = (triplet == 3'b011) | (triplet == 3'b100);
    assign negative[k] = triplet[2];
  end

endmodule
