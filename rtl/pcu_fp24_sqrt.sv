// ============================================================================
// pcu_fp24_sqrt.sv : FP24 square root, radix-4 restoring
// ============================================================================

// Same timing as pcu_fp24_rcp: start pulse, result registered at the end of
// the tenth cycle. A zero operand returns itself; a negative one is flagged.
module pcu_fp24_sqrt (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [24:0] operand,
  output logic [24:0] result
);

  logic [3:0]  step;
  logic        running;
  logic [31:0] radicand;
  logic [16:0] root;
  logic [18:0] root_x3_plus1;
  logic [19:0] remainder;
  logic [7:0]  exponent;
  logic        zero;
  logic        sign;
  logic        flag;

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

  // Two root bits per step: remainder' = 16 remainder + next four radicand
  // bits - (8 root d + d^2), with 24 root + 9 taken from 3 root + 1.
  logic [23:0] scaled;
  logic [24:0] less_one;
  logic [24:0] less_two;
  logic [24:0] less_three;
  logic [1:0]  digit;
  logic [19:0] next_remainder;
  logic [18:0] next_x3_plus1;
  logic [16:0] x3_plus1_up;
  logic [16:0] x3_plus1_down;

  assign scaled     = {remainder, radicand[31:28]};
  assign less_one   = 25'(fast_sum({8'd0, scaled}, {7'd0, ~{5'd0, root, 3'b001}}, 1'b1));
  assign less_two   = 25'(fast_sum({8'd0, scaled}, {7'd0, ~{4'd0, root, 4'b0100}}, 1'b1));
  assign less_three = 25'(fast_sum({8'd0, scaled}, {7'd0, ~{3'd0, root_x3_plus1, 3'b001}}, 1'b1));

  // 3 (4 root + d) + 1 = 4 (3 root + 1) + 3 d - 3, so the next value only
  // steps the upper bits by one; both steps are formed ahead of the digit.
  // The decrement is written as an inverted increment to keep the two adders
  // apart in synthesis.
  assign x3_plus1_up   = root_x3_plus1[16:0] + 17'd1;
  assign x3_plus1_down = ~(~root_x3_plus1[16:0] + 17'd1);

  always_comb begin
    if (!less_three[24]) begin
      digit          = 2'd3;
      next_remainder = less_three[19:0];
      next_x3_plus1  = {x3_plus1_up, 2'b10};
    end else if (!less_two[24]) begin
      digit          = 2'd2;
      next_remainder = less_two[19:0];
      next_x3_plus1  = {root_x3_plus1[16:0], 2'b11};
    end else if (!less_one[24]) begin
      digit          = 2'd1;
      next_remainder = less_one[19:0];
      next_x3_plus1  = {root_x3_plus1[16:0], 2'b00};
    end else begin
      digit          = 2'd0;
      next_remainder = scaled[19:0];
      next_x3_plus1  = {x3_plus1_down, 2'b01};
    end
  end

  // Load: radicand is the significand shifted so that its top pair is 1..3;
  // the first root bit is 1.
  logic [33:0] radicand_full;

  always_comb begin
    if (operand[15]) begin
      radicand_full = {1'b0, 1'b1, operand[14:0], 17'd0};
    end else begin
      radicand_full = {1'b1, operand[14:0], 18'd0};
    end
  end

  // The step registers run free after the last step, as in pcu_fp24_rcp
  always_ff @(posedge clk) begin
    if (start) begin
      radicand      <= radicand_full[31:0];
      remainder     <= {18'd0, radicand_full[33:32]} - 20'd1;
      root          <= 17'd1;
      root_x3_plus1 <= 19'd4;
      exponent      <= operand[22:15];
      zero          <= operand[22:15] == 8'd0;
      sign          <= operand[23];
      flag          <= operand[24] | (operand[23] & (operand[22:15] != 8'd0));
    end else begin
      radicand      <= {radicand[27:0], 4'd0};
      remainder     <= next_remainder;
      root          <= {root[14:0], digit};
      root_x3_plus1 <= next_x3_plus1;
    end
  end

  // Round; the result exponent is floor((e - 127) / 2) + 127
  logic        round_up;
  logic        carry;
  logic [16:0] rounded;
  logic [7:0]  exponent_base;
  logic [7:0]  exponent_out;

  assign round_up      = root[0] & ((remainder != 20'd0) | root[1]);
  assign carry         = round_up & (&root[16:1]);
  assign rounded       = 17'(fast_sum({16'd0, root[16:1]}, 32'd0, round_up));
  assign exponent_base = 8'(({1'b0, exponent} + 9'd127) >> 1);
  assign exponent_out  = carry ? exponent_base + 8'd1 : exponent_base;

  always_ff @(posedge clk) begin
    if (running && step == 4'd9) begin
      if (zero) begin
        result <= {flag, sign, 23'd0};
      end else begin
        result <= {flag, 1'b0, exponent_out, rounded[14:0]};
      end
    end
  end

endmodule
