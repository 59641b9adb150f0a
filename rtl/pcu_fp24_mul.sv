// ============================================================================
// pcu_fp24_mul.sv : FP24 multiplier, four-cycle pipeline
// ============================================================================

// Operands and result carry the non-finite flag in bit 24. The operands must
// come straight from registers. The product is valid in the fourth cycle
// after the operands and is captured by the caller.
module pcu_fp24_mul (
  input  logic        clk,
  input  logic [24:0] operand_a,
  input  logic [24:0] operand_b,
  output logic [24:0] product
);

  function automatic logic [31:0] carry_save_sum(input logic [31:0] x, input logic [31:0] y, input logic [31:0] z);
    return x ^ y ^ z;
  endfunction

  function automatic logic [31:0] carry_save_carry(input logic [31:0] x, input logic [31:0] y, input logic [31:0] z);
    return {((x[30:0] & y[30:0]) | (x[30:0] & z[30:0]) | (y[30:0] & z[30:0])), 1'b0};
  endfunction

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
  // Cycle 1: partial products, reduced from 16 rows to 3
  // ==========================================================================

  logic [15:0] significand_a;
  logic [15:0] significand_b;
  logic        zero_a;
  logic        zero_b;

  assign zero_a        = operand_a[22:15] == 8'd0;
  assign zero_b        = operand_b[22:15] == 8'd0;
  assign significand_a = {~zero_a, operand_a[14:0]};
  assign significand_b = {~zero_b, operand_b[14:0]};

  logic [31:0] rows_16 [16];
  logic [31:0] rows_11 [11];
  logic [31:0] rows_8  [8];
  logic [31:0] rows_6  [6];
  logic [31:0] rows_4  [4];
  logic [31:0] rows_3  [3];

  for (genvar i = 0; i < 16; i++) begin : g_partial
    assign rows_16[i] = {16'd0, significand_b[i] ? significand_a : 16'd0} << i;
  end

  for (genvar i = 0; i < 5; i++) begin : g_level_11
    assign rows_11[2*i]     = carry_save_sum(rows_16[3*i], rows_16[3*i+1], rows_16[3*i+2]);
    assign rows_11[2*i + 1] = carry_save_carry(rows_16[3*i], rows_16[3*i+1], rows_16[3*i+2]);
  end
  assign rows_11[10] = rows_16[15];

  for (genvar i = 0; i < 3; i++) begin : g_level_8
    assign rows_8[2*i]     = carry_save_sum(rows_11[3*i], rows_11[3*i+1], rows_11[3*i+2]);
    assign rows_8[2*i + 1] = carry_save_carry(rows_11[3*i], rows_11[3*i+1], rows_11[3*i+2]);
  end
  assign rows_8[6] = rows_11[9];
  assign rows_8[7] = rows_11[10];

  for (genvar i = 0; i < 2; i++) begin : g_level_6
    assign rows_6[2*i]     = carry_save_sum(rows_8[3*i], rows_8[3*i+1], rows_8[3*i+2]);
    assign rows_6[2*i + 1] = carry_save_carry(rows_8[3*i], rows_8[3*i+1], rows_8[3*i+2]);
  end
  assign rows_6[4] = rows_8[6];
  assign rows_6[5] = rows_8[7];

  for (genvar i = 0; i < 2; i++) begin : g_level_4
    assign rows_4[2*i]     = carry_save_sum(rows_6[3*i], rows_6[3*i+1], rows_6[3*i+2]);
    assign rows_4[2*i + 1] = carry_save_carry(rows_6[3*i], rows_6[3*i+1], rows_6[3*i+2]);
  end

  assign rows_3[0] = carry_save_sum(rows_4[0], rows_4[1], rows_4[2]);
  assign rows_3[1] = carry_save_carry(rows_4[0], rows_4[1], rows_4[2]);
  assign rows_3[2] = rows_4[3];

  // Exponent candidates for a product below 2, in [2, 4) and after a
  // rounding carry, each with its overflow and underflow flag
  logic [9:0] exponent_sum;

  assign exponent_sum = {2'b00, operand_a[22:15]} + {2'b00, operand_b[22:15]} - 10'd127;

  logic [31:0] rows_s1 [3];
  logic [9:0]  exponent_s1;
  logic        sign_s1;
  logic        zero_s1;
  logic        flag_s1;

  always_ff @(posedge clk) begin
    rows_s1     <= rows_3;
    exponent_s1 <= exponent_sum;
    sign_s1     <= operand_a[23] ^ operand_b[23];
    zero_s1     <= zero_a | zero_b;
    flag_s1     <= operand_a[24] | operand_b[24];
  end

  // ==========================================================================
  // Cycle 2: three rows to two, low 23 bits of the carry-propagate add
  // ==========================================================================

  logic [31:0] rows_2 [2];
  logic [23:0] low_sum;

  assign rows_2[0] = carry_save_sum(rows_s1[0], rows_s1[1], rows_s1[2]);
  assign rows_2[1] = carry_save_carry(rows_s1[0], rows_s1[1], rows_s1[2]);
  assign low_sum   = 24'(fast_sum({9'd0, rows_2[0][22:0]}, {9'd0, rows_2[1][22:0]}, 1'b0));

  function automatic logic [11:0] exponent_case(input logic [9:0] exponent);
    return {~exponent[9] & (exponent[8:0] >= 9'd255), exponent[9] | (exponent == 10'd0), exponent};
  endfunction

  logic [8:0]  high_a_s2;
  logic [8:0]  high_b_s2;
  logic        low_carry_s2;
  logic [8:0]  low_s2;
  logic        low_sticky_s2;
  logic [11:0] exponent_0_s2;
  logic [11:0] exponent_1_s2;
  logic [11:0] exponent_2_s2;
  logic        sign_s2;
  logic        zero_s2;
  logic        flag_s2;

  always_ff @(posedge clk) begin
    high_a_s2     <= rows_2[0][31:23];
    high_b_s2     <= rows_2[1][31:23];
    low_carry_s2  <= low_sum[23];
    low_s2        <= low_sum[22:14];
    low_sticky_s2 <= |low_sum[13:0];
    exponent_0_s2 <= exponent_case(exponent_s1);
    exponent_1_s2 <= exponent_case(exponent_s1 + 10'd1);
    exponent_2_s2 <= exponent_case(exponent_s1 + 10'd2);
    sign_s2       <= sign_s1;
    zero_s2       <= zero_s1;
    flag_s2       <= flag_s1;
  end

  // ==========================================================================
  // Cycle 3: high 9 bits of the add, normalize, round
  // ==========================================================================

  // The high part is added with and without one more, and both normalize
  // cases are rounded in full, so the top sum bit only selects
  logic [8:0]  high_sum;
  logic [8:0]  high_sum_plus;
  logic [8:0]  carry_plus_one;
  logic [8:0]  plus_sum;
  logic [8:0]  plus_carry;
  logic        high;
  logic [15:0] kept_high;
  logic [15:0] kept_low;
  logic [15:0] plus_high;
  logic [15:0] plus_low;
  logic        round_high;
  logic        round_low;
  logic        carry_high;
  logic        carry_low;

  assign carry_plus_one = {7'd0, low_carry_s2, ~low_carry_s2};
  assign plus_sum       = 9'(carry_save_sum({23'd0, high_a_s2}, {23'd0, high_b_s2}, {23'd0, carry_plus_one}));
  assign plus_carry     = 9'(carry_save_carry({23'd0, high_a_s2}, {23'd0, high_b_s2}, {23'd0, carry_plus_one}));
  assign high_sum       = 9'(fast_sum({23'd0, high_a_s2}, {23'd0, high_b_s2}, low_carry_s2));
  assign high_sum_plus  = 9'(fast_sum({23'd0, plus_sum}, {23'd0, plus_carry}, 1'b0));
  assign high           = high_sum[8];

  // Product in [2, 4): round at bit 16
  assign kept_high  = {high_sum, low_s2[8:2]};
  assign plus_high  = (&low_s2[8:2]) ? {high_sum_plus, 7'd0} : {high_sum, low_s2[8:2] + 7'd1};
  assign round_high = low_s2[1] & (low_s2[0] | low_sticky_s2 | low_s2[2]);
  assign carry_high = round_high & (&high_sum) & (&low_s2[8:2]);

  // Product in [1, 2): round at bit 15
  assign kept_low   = {high_sum[7:0], low_s2[8:1]};
  assign plus_low   = (&low_s2[8:1]) ? {high_sum_plus[7:0], 8'd0} : {high_sum[7:0], low_s2[8:1] + 8'd1};
  assign round_low  = low_s2[0] & (low_sticky_s2 | low_s2[1]);
  assign carry_low  = round_low & (&high_sum[7:0]) & (&low_s2[8:1]);

  logic [14:0] rounded_s3;
  logic [11:0] exponent_s3;
  logic        sign_s3;
  logic        zero_s3;
  logic        flag_s3;

  always_ff @(posedge clk) begin
    if (high) begin
      rounded_s3  <= round_high ? plus_high[14:0] : kept_high[14:0];
      exponent_s3 <= carry_high ? exponent_2_s2 : exponent_1_s2;
    end else begin
      rounded_s3  <= round_low ? plus_low[14:0] : kept_low[14:0];
      exponent_s3 <= carry_low ? exponent_1_s2 : exponent_0_s2;
    end
    sign_s3 <= sign_s2;
    zero_s3 <= zero_s2;
    flag_s3 <= flag_s2;
  end

  // ==========================================================================
  // Cycle 4: flush and flag
  // ==========================================================================

  // exponent_s3 holds {overflow, underflow, exponent}
  always_comb begin
    if (zero_s3 | exponent_s3[10]) begin
      product = {flag_s3, sign_s3, 23'd0};
    end else begin
      product = {flag_s3 | exponent_s3[11], sign_s3, exponent_s3[7:0], rounded_s3};
    end
  end

endmodule
