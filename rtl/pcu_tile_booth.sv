// ============================================================================
// pcu_tile_booth.sv : radix-4 Booth partial product rows
// ============================================================================

// The rows add up to a * b modulo 2^WIDTH, where b is given by its recoded
// digits. The sign extension of every row is replaced by its inverted sign bit
// and one constant row. The increment of a negative digit sits in the free low
// bits of the next row, and that of the last digit in the constant row.
module pcu_tile_booth #(
  parameter int A_W      = 8,
  parameter bit A_SIGNED = 1'b0,
  parameter int DIGITS   = 4,
  parameter int WIDTH    = 16
) (
  input  logic [A_W-1:0]                 a,
  input  logic [DIGITS-1:0]              one,
  input  logic [DIGITS-1:0]              two,
  input  logic [DIGITS-1:0]              negative,
  output logic [DIGITS:0][WIDTH-1:0]     rows
);

  localparam int PP_W = A_W + 2;

  if (2 * DIGITS - 2 >= PP_W - 1) begin : g_check
    $error("pcu_tile_booth: multiplicand too narrow for the folded increments");
  end

  function automatic logic [WIDTH-1:0] sign_constant();
    logic [WIDTH-1:0] value;
    value = '0;
    for (int k = 0; k < DIGITS; k++) begin
      if (2 * k + PP_W - 1 < WIDTH) begin
        value = value - (WIDTH'(1) << (2 * k + PP_W - 1));
      end
    end
    return value;
  endfunction

  localparam logic [WIDTH-1:0] CONSTANT = sign_constant();

  // Multiplicand and its double
  logic signed [A_W:0]    a_signed;
  logic signed [PP_W-1:0] a_single;
  logic signed [PP_W-1:0] a_double;

  assign a_signed = A_SIGNED ? {a[A_W-1], a} : {1'b0, a};
  assign a_single = PP_W'(a_signed);
  assign a_double = {a_signed, 1'b0};

  // Partial product rows
  for (genvar k = 0; k < DIGITS; k++) begin : g_digit
    logic [PP_W-1:0] magnitude;
    logic [PP_W-1:0] product;

    assign magnitude = ({PP_W{one[k]}} & a_single) | ({PP_W{two[k]}} & a_double);
    assign product   = magnitude ^ {PP_W{negative[k]}};

    for (genvar j = 0; j < WIDTH; j++) begin : g_bit
      if (j >= 2 * k && j < 2 * k + PP_W - 1) begin : g_low
        assign rows[k][j] = product[j-2*k];
      end else if (j == 2 * k + PP_W - 1) begin : g_sign
        assign rows[k][j] = ~product[PP_W-1];
      end else if (k > 0 && j == 2 * k - 2) begin : g_increment
        assign rows[k][j] = negative[k-1];
      end else begin : g_zero
        assign rows[k][j] = 1'b0;
      end
    end
  end

  // Constant row with the last increment
  for (genvar j = 0; j < WIDTH; j++) begin : g_constant
    if (j == 2 * DIGITS - 2) begin : g_increment
      assign rows[DIGITS][j] = negative[DIGITS-1];
    end else begin : g_fixed
      assign rows[DIGITS][j] = CONSTANT[j];
    end
  end

endmodule
