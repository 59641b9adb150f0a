// ============================================================================
// pcu_tile_adder.sv : parallel-prefix adder for carry-save pairs
// ============================================================================

// Kogge-Stone carry network, so that every sum bit has a logarithmic depth.
module pcu_tile_adder #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [LEVELS:0][WIDTH-1:0] generate_bits;
  logic [LEVELS:0][WIDTH-1:0] propagate_bits;

  assign generate_bits[0]  = a & b;
  assign propagate_bits[0] = a ^ b;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << level;

    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (i >= SPAN) begin : g_merge
        assign generate_bits[level+1][i]  = generate_bits[level][i] | (propagate_bits[level][i] & generate_bits[level][i-SPAN]);
        assign propagate_bits[level+1][i] = propagate_bits[level][i] & propagate_bits[level][i-SPAN];
      end else begin : g_keep
        assign generate_bits[level+1][i]  = generate_bits[level][i];
        assign propagate_bits[level+1][i] = propagate_bits[level][i];
      end
    end
  end

  assign sum = propagate_bits[0] ^ {generate_bits[LEVELS][WIDTH-2:0], 1'b0};

endmodule
