// ============================================================================
// pcu_tile_square.sv : folded partial product rows of a signed square
// ============================================================================

// Each cross product x_i x_j (i < j) appears once at weight 2^(i+j+1). The
// products with the sign bit have negative weight, so they are inverted and a
// constant row makes up the difference. The rows add up to x^2 modulo 2^WIDTH.
module pcu_tile_square #(
  parameter int N     = 8,
  parameter int WIDTH = 16
) (
  input  logic [N-1:0]               x,
  output logic [N/2+1:0][WIDTH-1:0]  rows
);

  localparam int ROWS = N / 2 + 2;

  function automatic logic [WIDTH-1:0] sign_constant();
    logic [WIDTH-1:0] value;
    value = '0;
    for (int i = 0; i < N - 1; i++) begin
      if (i + N < WIDTH) begin
        value = value - (WIDTH'(1) << (i + N));
      end
    end
    return value;
  endfunction

  always_comb begin
    rows = '0;
    for (int k = 0; k < WIDTH; k++) begin
      int slot;
      slot = 0;
      for (int i = 0; i < N; i++) begin
        int j;
        j = k - 1 - i;
        if (j > i && j < N) begin
          rows[slot][k] = (j == N - 1) ? ~(x[i] & x[j]) : (x[i] & x[j]);
          slot = slot + 1;
        end
        if (2 * i == k) begin
          rows[slot][k] = x[i];
          slot = slot + 1;
        end
      end
    end
    rows[ROWS-1] = sign_constant();
  end

endmodule
