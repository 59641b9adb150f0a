// ============================================================================
// pcu_crossbar.sv : mask FIFO, grant, key multiplexers and port buffers
// ============================================================================

module pcu_crossbar (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // Tiles
  input  logic [15:0]       hit,
  input  logic [15:0][63:0] tile_key,
  output logic [15:0]       key_pop,

  // Stall source
  output logic              mask_full,

  // Key ports
  output logic [3:0]        key_valid,
  input  logic [3:0]        key_ready,
  output logic [255:0]      key_data
);

  logic [3:0][15:0] candidate;
  logic [3:0]       candidate_valid;
  logic [3:0][15:0] granted;
  logic [3:0]       retire;
  logic [3:0][15:0] port_select;
  logic [3:0]       port_write;
  logic [3:0][1:0]  buffer_count;

  pcu_mask_fifo u_mask_fifo (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .hit             (hit),
    .granted         (granted),
    .retire          (retire),
    .candidate       (candidate),
    .candidate_valid (candidate_valid),
    .full            (mask_full)
  );

  pcu_grant u_grant (
    .clk             (clk),
    .rst_n           (rst_n),
    .candidate       (candidate),
    .candidate_valid (candidate_valid),
    .buffer_count    (buffer_count),
    .granted         (granted),
    .retire          (retire),
    .key_pop         (key_pop),
    .port_select     (port_select),
    .port_write      (port_write)
  );

  for (genvar p = 0; p < 4; p++) begin : g_port
    logic [63:0] selected_key;

    pcu_key_mux u_mux (
      .select   (port_select[p]),
      .tile_key (tile_key),
      .key      (selected_key)
    );

    pcu_port_buffer u_buffer (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .write     (port_write[p]),
      .write_key (selected_key),
      .key_valid (key_valid[p]),
      .key_ready (key_ready[p]),
      .key_data  (key_data[64*p +: 64]),
      .count     (buffer_count[p])
    );
  end

endmodule
