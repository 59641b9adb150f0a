// ============================================================================
// pcu_tile_csa_tree.sv : carry-save adder tree down to a few rows
// ============================================================================

// Each level adds the rows in groups of three and hands the rest to a copy of
// itself, until at most OUT_ROWS rows are left. The sum of the outputs equals
// the sum of the inputs modulo 2^WIDTH. Unused outputs are zero.
module pcu_tile_csa_tree #(
  parameter int ROWS     = 3,
  parameter int WIDTH    = 8,
  parameter int OUT_ROWS = 2
) (
  input  logic [ROWS-1:0][WIDTH-1:0]     rows,
  output logic [OUT_ROWS-1:0][WIDTH-1:0] result
);

  localparam int GROUPS    = ROWS / 3;
  localparam int LEFT      = ROWS % 3;
  localparam int NEXT_ROWS = 2 * GROUPS + LEFT;

  if (ROWS <= OUT_ROWS) begin : g_done
    for (genvar r = 0; r < OUT_ROWS; r++) begin : g_row
      if (r < ROWS) begin : g_pass
        assign result[r] = rows[r];
      end else begin : g_zero
        assign result[r] = '0;
      end
    end
  end else begin : g_level
    logic [NEXT_ROWS-1:0][WIDTH-1:0] next_rows;

    // Full adders
    for (genvar g = 0; g < GROUPS; g++) begin : g_adder
      logic [WIDTH-1:0] x;
      logic [WIDTH-1:0] y;
      logic [WIDTH-1:0] z;
      logic [WIDTH-2:0] majority;

      assign x        = rows[3*g];
      assign y        = rows[3*g+1];
      assign z        = rows[3*g+2];
      assign majority = (x[WIDTH-2:0] & y[WIDTH-2:0])
                      | (x[WIDTH-2:0] & z[WIDTH-2:0])
                      | (y[WIDTH-2:0] & z[WIDTH-2:0]);

      assign next_rows[2*g]   = x ^ y ^ z;
      assign next_rows[2*g+1] = {majority, 1'b0};
    end

    // Rows passed down
    for (genvar r = 0; r < LEFT; r++) begin : g_pass
      assign next_rows[2*GROUPS+r] = rows[3*GROUPS+r];
    end

    pcu_tile_csa_tree #(
      .ROWS     (NEXT_ROWS),
      .WIDTH    (WIDTH),
      .OUT_ROWS (OUT_ROWS)
    ) u_next (
      .rows   (next_rows),
      .result (result)
    );
  end

endmodule
