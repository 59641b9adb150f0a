// ============================================================================
// pcu_fp24_add.sv : FP24 adder, five-cycle pipeline
// ============================================================================

// Subtraction is done by the caller flipping the sign of operand_b. Bit 24
// of every value is the non-finite flag. An exact zero sum is +0 unless both
// operands are -0. The operands must come straight from registers. The sum
// is valid in the fifth cycle after the operands and is captured by the
// caller.
module pcu_fp24_add (
  input  logic        clk,
  input  logic [24:0] operand_a,
  input  logic [24:0] operand_b,
  output logic [24:0] sum
);

  // Sum of two 32-bit values and a carry in, with a Sklansky carry prefix.
  // Written out because synthesis maps a plain + on this path as a ripple
  // carry chain. Narrower sums zero-extend their operands, and synthesis
  // trims the unused upper bits.
  function automatic logic [32:0] fast_sum(input logic [31:0] x, input logic [31:0] y, input logic carry_in);
    logic [31:0] generate_bits;
    logic [31:0] propagate_bits;
    logic [31:0] half_sum;
    int          low_end;
    half_sum         = x ^ y;
    generate_bits    = x & y;
    propagate_bits   = half_sum;
    generate_bits[0] = generate_bits[0] | (half_sum[0] & carry_in);
    for (int level = 0; level < 5; level++) begin
      for (int i = 31; i >= 0; i--) begin
        if (((i >> level) & 1) == 1) begin
          low_end           = ((i >> level) << level) - 1;
          generate_bits[i]  = generate_bits[i] | (propagate_bits[i] & generate_bits[low_end]);
          propagate_bits[i] = propagate_bits[i] & propagate_bits[low_end];
        end
      end
    end
    return {generate_bits[31], half_sum ^ {generate_bits[30:0], carry_in}};
  endfunction

  // ==========================================================================
  // Cycle 1: order by magnitude, exponent difference
  // ==========================================================================

  logic       a_is_larger;
  logic [8:0] difference_ab;
  logic [8:0] difference_ba;

  assign a_is_larger   = operand_a[22:0] >= operand_b[22:0];
  assign difference_ab = {1'b0, operand_a[22:15]} - {1'b0, operand_b[22:15]};
  assign difference_ba = {1'b0, operand_b[22:15]} - {1'b0, operand_a[22:15]};

  function automatic logic [4:0] clamp_shift(input logic [8:0] difference);
    return (difference > 9'd19) ? 5'd19 : difference[4:0];
  endfunction

  logic [15:0] larger_s1;
  logic [15:0] smaller_s1;
  logic [4:0]  shift_s1;
  logic [7:0]  exponent_s1;
  logic        sign_s1;
  logic        subtract_s1;
  logic        both_negative_s1;
  logic        flag_s1;

  always_ff @(posedge clk) begin
    if (a_is_larger) begin
      larger_s1   <= {operand_a[22:15] != 8'd0, operand_a[14:0]};
      smaller_s1  <= {operand_b[22:15] != 8'd0, operand_b[14:0]};
      shift_s1    <= clamp_shift(difference_ab);
      exponent_s1 <= operand_a[22:15];
      sign_s1     <= operand_a[23];
    end else begin
      larger_s1   <= {operand_b[22:15] != 8'd0, operand_b[14:0]};
      smaller_s1  <= {operand_a[22:15] != 8'd0, operand_a[14:0]};
      shift_s1    <= clamp_shift(difference_ba);
      exponent_s1 <= operand_b[22:15];
      sign_s1     <= operand_b[23];
    end
    subtract_s1      <= operand_a[23] ^ operand_b[23];
    both_negative_s1 <= operand_a[23] & operand_b[23];
    flag_s1          <= operand_a[24] | operand_b[24];
  end

  // ==========================================================================
  // Cycle 2: align the smaller operand, guard, round and sticky below it
  // ==========================================================================

  logic [34:0] shifted_wide;
  logic [18:0] aligned;

  assign shifted_wide = {smaller_s1, 19'd0} >> shift_s1;
  assign aligned      = {shifted_wide[34:17], |shifted_wide[16:0]};

  logic [18:0] larger_s2;
  logic [18:0] aligned_s2;
  logic [7:0]  exponent_s2;
  logic        sign_s2;
  logic        subtract_s2;
  logic        both_negative_s2;
  logic        flag_s2;

  always_ff @(posedge clk) begin
    larger_s2        <= {larger_s1, 3'b000};
    aligned_s2       <= aligned;
    exponent_s2      <= exponent_s1;
    sign_s2          <= sign_s1;
    subtract_s2      <= subtract_s1;
    both_negative_s2 <= both_negative_s1;
    flag_s2          <= flag_s1;
  end

  // ==========================================================================
  // Cycle 3: add or subtract
  // ==========================================================================

  logic [19:0] raw_sum;

  assign raw_sum = subtract_s2 ? ({1'b0, larger_s2} - {1'b0, aligned_s2})
                               : ({1'b0, larger_s2} + {1'b0, aligned_s2});

  logic [19:0] raw_sum_s3;
  logic [7:0]  exponent_s3;
  logic [8:0]  exponent_up_s3;
  logic        sign_s3;
  logic        both_negative_s3;
  logic        flag_s3;

  always_ff @(posedge clk) begin
    raw_sum_s3       <= raw_sum;
    exponent_s3      <= exponent_s2;
    exponent_up_s3   <= {1'b0, exponent_s2} + 9'd1;
    sign_s3          <= sign_s2;
    both_negative_s3 <= both_negative_s2;
    flag_s3          <= flag_s2;
  end

  // ==========================================================================
  // Cycle 4: count leading zeros, normalize
  // ==========================================================================

  logic [4:0]  leading_zeros;
  logic [18:0] normalized;
  logic [9:0]  exponent_normalized;
  logic [9:0]  exponent_carry;

  always_comb begin
    leading_zeros = 5'd19;
    for (int i = 0; i < 19; i++) begin
      if (raw_sum_s3[i]) begin
        leading_zeros = 5'(18 - i);
      end
    end
  end

  always_comb begin
    if (raw_sum_s3[19]) begin
      normalized          = {raw_sum_s3[19:2], |raw_sum_s3[1:0]};
      exponent_normalized = {1'b0, exponent_up_s3};
      exponent_carry      = {1'b0, exponent_up_s3} + 10'd1;
    end else begin
      normalized          = raw_sum_s3[18:0] << leading_zeros;
      exponent_normalized = {2'b00, exponent_s3} - {5'd0, leading_zeros};
      exponent_carry      = {1'b0, exponent_up_s3} - {5'd0, leading_zeros};
    end
  end

  logic [18:0] normalized_s4;
  logic [9:0]  exponent_s4;
  logic [9:0]  exponent_carry_s4;
  logic        zero_s4;
  logic        sign_s4;
  logic        both_negative_s4;
  logic        flag_s4;

  always_ff @(posedge clk) begin
    normalized_s4     <= normalized;
    exponent_s4       <= exponent_normalized;
    exponent_carry_s4 <= exponent_carry;
    zero_s4           <= raw_sum_s3 == 20'd0;
    sign_s4           <= sign_s3;
    both_negative_s4  <= both_negative_s3;
    flag_s4           <= flag_s3;
  end

  // ==========================================================================
  // Cycle 5: round
  // ==========================================================================

  // Both exponents are ready from cycle 4, so the rounding carry only selects
  function automatic logic [1:0] exponent_range(input logic [9:0] exponent);
    return {~exponent[9] & (exponent[8:0] >= 9'd255), exponent[9] | (exponent == 10'd0)};
  endfunction

  logic [15:0] kept;
  logic        round_up;
  logic        carry;
  logic [16:0] rounded;
  logic [1:0]  range_plain;
  logic [1:0]  range_carry;
  logic [7:0]  exponent_final;
  logic        overflow;
  logic        underflow;

  assign kept        = normalized_s4[18:3];
  assign round_up    = normalized_s4[2] & ((|normalized_s4[1:0]) | kept[0]);
  assign carry       = round_up & (&kept);
  assign rounded     = 17'(fast_sum({16'd0, kept}, 32'd0, round_up));
  assign range_plain = exponent_range(exponent_s4);
  assign range_carry = exponent_range(exponent_carry_s4);

  assign exponent_final = carry ? exponent_carry_s4[7:0] : exponent_s4[7:0];
  assign overflow       = carry ? range_carry[1] : range_plain[1];
  assign underflow      = carry ? range_carry[0] : range_plain[0];

  always_comb begin
    if (zero_s4) begin
      sum = {flag_s4, both_negative_s4, 23'd0};
    end else if (underflow) begin
      sum = {flag_s4, sign_s4, 23'd0};
    end else begin
      sum = {flag_s4 | overflow, sign_s4, exponent_final, rounded[14:0]};
    end
  end

endmodule
