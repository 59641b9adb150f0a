// ============================================================================
// pcu_key_mux.sv : one-hot 16:1 key multiplexer of one port
// ============================================================================

module pcu_key_mux (
  input  logic [15:0]       select,
  input  logic [15:0][63:0] tile_key,
  output logic [63:0]       key
);

  always_comb begin
    key = '0;
    for (int t = 0; t < 16; t++) begin
      key = key | ({64{select[t]}} & tile_key[t]);
    end
  end

endmodule
