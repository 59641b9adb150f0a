// ============================================================================
// pcu_fp24_conv.sv : FP32 to FP24 conversion, round to nearest even
// ============================================================================

// Result bit 24 is the non-finite flag (inf or NaN input, or overflow after
// rounding). Subnormal inputs read as zero.
module pcu_fp24_conv (
  input  logic [31:0] value_in,
  output logic [24:0] value_out
);

  logic        sign;
  logic [7:0]  exponent;
  logic [22:0] fraction;
  logic        round_up;
  logic [15:0] rounded;
  logic [8:0]  exponent_out;

  assign sign     = value_in[31];
  assign exponent = value_in[30:23];
  assign fraction = value_in[22:0];

  // Round at bit 8
  assign round_up     = fraction[7] & ((|fraction[6:0]) | fraction[8]);
  assign rounded      = {1'b0, fraction[22:8]} + {15'd0, round_up};
  assign exponent_out = {1'b0, exponent} + {8'd0, rounded[15]};

  always_comb begin
    if (exponent == 8'd255) begin
      value_out = {1'b1, 24'd0};
    end else if (exponent == 8'd0) begin
      value_out = {1'b0, sign, 23'd0};
    end else begin
      value_out = {exponent_out == 9'd255, sign, exponent_out[7:0], rounded[14:0]};
    end
  end

endmodule
