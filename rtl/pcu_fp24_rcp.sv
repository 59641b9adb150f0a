// ============================================================================
// pcu_fp24_rcp.sv : FP24 reciprocal, radix-4 restoring division
// ============================================================================

// A start pulse loads the operand; the rounded result is registered at the
// end of the tenth cycle counted from the start cycle, and held until the
// next result. Zero in, or a flagged operand, gives a flagged result.
module pcu_fp24_rcp (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [24:0] operand,
  output logic [24:0] result
);

  logic [3:0]  step;
  logic        running;
  logic [15:0] divisor;
  logic [17:0] divisor_x3;
  logic [15:0] remainder;
  logic [16:0] quotient;
  logic [7:0]  exponent;
  logic        sign;
  logic        flag;
  logic        exact;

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

  // Step counter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      step    <= 4'd0;
    end else if (start) begin
      running <= 1'b1;
      step    <= 4'd1;
    end else if (running) begin
      running <= step != 4'd9;
      step    <= step + 4'd1;
    end
  end

  // One quotient digit in 0..3 per step
  logic [17:0] scaled;
  logic [18:0] less_one;
  logic [18:0] less_two;
  logic [18:0] less_three;
  logic [1:0]  digit;
  logic [15:0] next_remainder;

  assign scaled     = {remainder, 2'b00};
  assign less_one   = 19'(fast_sum({14'd0, scaled}, {13'd0, ~{3'b000, divisor}}, 1'b1));
  assign less_two   = 19'(fast_sum({14'd0, scaled}, {13'd0, ~{2'b00, divisor, 1'b0}}, 1'b1));
  assign less_three = 19'(fast_sum({14'd0, scaled}, {13'd0, ~{1'b0, divisor_x3}}, 1'b1));

  always_comb begin
    if (!less_three[18]) begin
      digit          = 2'd3;
      next_remainder = less_three[15:0];
    end else if (!less_two[18]) begin
      digit          = 2'd2;
      next_remainder = less_two[15:0];
    end else if (!less_one[18]) begin
      digit          = 2'd1;
      next_remainder = less_one[15:0];
    end else begin
      digit          = 2'd0;
      next_remainder = scaled[15:0];
    end
  end

  // Load, iterate. The step registers run free after the last step, which is
  // harmless because the result is taken at step 9 and the next start
  // reloads them; it keeps an enable off the step path.
  logic [15:0] operand_significand;

  assign operand_significand = {1'b1, operand[14:0]};

  always_ff @(posedge clk) begin
    if (start) begin
      divisor    <= operand_significand;
      divisor_x3 <= {2'b00, operand_significand} + {1'b0, operand_significand, 1'b0};
      remainder  <= 16'd0 - operand_significand;
      quotient   <= 17'd1;
      exponent   <= operand[22:15];
      sign       <= operand[23];
      flag       <= operand[24] | (operand[22:15] == 8'd0);
      exact      <= operand[14:0] == 15'd0;
    end else begin
      remainder <= next_remainder;
      quotient  <= {quotient[14:0], digit};
    end
  end

  // Round: 2/m = quotient / 2^16 for m > 1, so the exponent is 253 - e
  logic        round_up;
  logic        carry;
  logic [16:0] rounded;
  logic [8:0]  exponent_out;

  assign round_up     = quotient[0] & ((remainder != 16'd0) | quotient[1]);
  assign carry        = round_up & (&quotient[16:1]);
  assign rounded      = 17'(fast_sum({16'd0, quotient[16:1]}, 32'd0, round_up));
  assign exponent_out = (exact | carry) ? (9'd254 - {1'b0, exponent}) : (9'd253 - {1'b0, exponent});

  always_ff @(posedge clk) begin
    if (running && step == 4'd9) begin
      if (exponent_out[8] || exponent_out == 9'd0) begin
        result <= {flag, sign, 23'd0};
      end else begin
        result <= {flag, sign, exponent_out[7:0], exact ? 15'd0 : rounded[14:0]};
      end
    end
  end

endmodule
