// ============================================================================
// pcu_top.sv : Lancelet-PCU top level
// ============================================================================

module pcu_top
  import pcu_pkg::*;
#(
  // Three rows of tiles (a 4 x 3 window): with the tile at about 28,000
  // placed cells, 12 tiles bring the placed design nearest 400,000 cells.
  parameter int TILE_ROWS = 3
) (
  input  logic                     clk,
  input  logic                     cfg_clk,
  input  logic                     rst_n,
  input  logic                     cfg_rst_n,

  // Gaussian input
  input  logic                     gin_valid,
  output logic                     gin_ready,
  input  logic [GIN_W-1:0]         gin_data,

  // Register port
  input  logic                     reg_req,
  input  logic                     reg_we,
  input  logic [15:0]              reg_addr,
  input  logic [31:0]              reg_wdata,
  output logic                     reg_ack,
  output logic [31:0]              reg_rdata,

  // Key ports
  output logic [KEY_PORTS-1:0]     key_valid,
  input  logic [KEY_PORTS-1:0]     key_ready,
  output logic [KEY_PORTS*KEY_W-1:0] key_data,

  // Color bus
  input  logic                     color_in_valid,
  input  logic [COLOR_W-1:0]       color_in_data,
  output logic                     color_out_valid,
  output logic [COLOR_W-1:0]       color_out_data,

  // Scan
  input  logic                     scan_en,
  input  logic [SCAN_CHAINS-1:0]   scan_in,
  output logic [SCAN_CHAINS-1:0]   scan_out
);

  localparam int TILES = 4 * TILE_ROWS;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_rst_n;
  logic port_rst_n;

  pcu_reset_sync u_core_reset (
    .clk         (clk),
    .rst_n_async (rst_n),
    .rst_n_sync  (core_rst_n)
  );

  pcu_reset_sync u_cfg_reset (
    .clk         (cfg_clk),
    .rst_n_async (cfg_rst_n),
    .rst_n_sync  (port_rst_n)
  );

  // ==========================================================================
  // Register port and configuration transfer (cfg_clk)
  // ==========================================================================

  cfg_t        shadow;
  cfg_t        reset_values;
  cfg_t        transfer;
  logic        commit;
  logic        commit_ready;
  logic        transfer_busy;
  logic        cfg_req;
  logic        cfg_ack;
  logic        cfg_want;
  logic        cfg_drain;
  logic        cfg_drained;
  logic [31:0] range_culls;
  logic [31:0] cull_snapshot;
  logic        status_req;
  logic        status_ack;
  logic        status_drain;
  logic        status_drained;

  pcu_reg_port u_reg_port (
    .clk           (cfg_clk),
    .rst_n         (port_rst_n),
    .scan_en       (scan_en),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .shadow        (shadow),
    .reset_values  (reset_values),
    .commit_ready  (commit_ready),
    .commit        (commit),
    .transfer_busy (transfer_busy),
    .range_culls   (range_culls)
  );

  pcu_cfg_send u_cfg_send (
    .clk              (cfg_clk),
    .rst_n            (port_rst_n),
    .scan_en          (scan_en),
    .shadow           (shadow),
    .reset_values     (reset_values),
    .commit           (commit),
    .commit_ready     (commit_ready),
    .busy             (transfer_busy),
    .req              (cfg_req),
    .ack_async        (cfg_ack),
    .want_async       (cfg_want),
    .transfer         (transfer),
    .drain            (cfg_drain),
    .drained_async    (cfg_drained),
    .core_rst_n_async (core_rst_n)
  );

  pcu_status_receive u_status_receive (
    .clk         (cfg_clk),
    .rst_n       (port_rst_n),
    .req_async   (status_req),
    .snapshot    (cull_snapshot),
    .ack         (status_ack),
    .read_count  (range_culls),
    .drain_async (status_drain),
    .drained     (status_drained)
  );

  // ==========================================================================
  // Configuration apply and range-cull count (clk)
  // ==========================================================================

  cfg_t active_cfg;
  logic hold;
  logic project_busy;
  logic queue_empty;
  logic range_cull;

  pcu_cfg_apply u_cfg_apply (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .req_async    (cfg_req),
    .transfer     (transfer),
    .ack          (cfg_ack),
    .want         (cfg_want),
    .drain_async  (cfg_drain),
    .drained      (cfg_drained),
    .project_busy (project_busy),
    .queue_empty  (queue_empty),
    .gin_ready    (gin_ready),
    .hold         (hold),
    .cfg          (active_cfg)
  );

  pcu_status_send u_status_send (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .range_cull    (range_cull),
    .req           (status_req),
    .ack_async     (status_ack),
    .snapshot      (cull_snapshot),
    .drain         (status_drain),
    .drained_async (status_drained)
  );

  // ==========================================================================
  // Projection, queue, sequencer and stall
  // ==========================================================================

  logic  stall;
  logic  project_valid;
  logic  project_ready;
  proj_t project_data;
  logic  head_valid;
  proj_t head;
  logic  head_pop;
  logic  bc_valid;
  logic [BC_W-1:0] bc_data;

  pcu_project u_project (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .stall      (stall),
    .scan_en    (scan_en),
    .gin_valid  (gin_valid),
    .gin_data   (gin_data),
    .gin_ready  (gin_ready),
    .hold       (hold),
    .cfg        (active_cfg),
    .out_valid  (project_valid),
    .out_ready  (project_ready),
    .out_data   (project_data),
    .busy       (project_busy),
    .range_cull (range_cull)
  );

  pcu_proj_queue u_queue (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .stall      (stall),
    .scan_en    (scan_en),
    .push_valid (project_valid),
    .push_ready (project_ready),
    .push_data  (project_data),
    .head_valid (head_valid),
    .head_data  (head),
    .pop        (head_pop),
    .empty      (queue_empty)
  );

  pcu_sequencer #(
    .TILE_ROWS (TILE_ROWS)
  ) u_sequencer (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .stall      (stall),
    .scan_en    (scan_en),
    .head_valid (head_valid),
    .head       (head),
    .pop        (head_pop),
    .bc_valid   (bc_valid),
    .bc_data    (bc_data)
  );

  logic [15:0] queue_full;
  logic        mask_full;

  pcu_stall_register u_stall (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .queue_full (queue_full),
    .mask_full  (mask_full),
    .stall      (stall)
  );

  // ==========================================================================
  // Tile array
  // ==========================================================================

  logic [15:0]       hit;
  logic [15:0][63:0] tile_key;
  logic [15:0]       key_pop;

  for (genvar k = 0; k < TILES; k++) begin : g_tile
    // The core reset is registered once more beside each tile, which splits
    // its fanout across the die. keep stops synthesis from merging the copies.
    logic tile_rst_n;

    (* keep *) always_ff @(posedge clk) begin
      tile_rst_n <= core_rst_n;
    end

    pcu_tile u_tile (
      .clk        (clk),
      .rst_n      (tile_rst_n),
      .tile_pos   (4'(k)),
      .bc_valid   (bc_valid),
      .bc_data    (bc_data),
      .stall      (stall),
      .hit        (hit[k]),
      .queue_full (queue_full[k]),
      .key_data   (tile_key[k]),
      .key_pop    (key_pop[k]),
      .scan_en    (scan_en),
      .scan_in    (scan_in[k]),
      .scan_out   (scan_out[k])
    );
  end

  // Window positions without a tile (TILE_ROWS = 3)
  for (genvar k = TILES; k < 16; k++) begin : g_no_tile
    assign hit[k]        = 1'b0;
    assign queue_full[k] = 1'b0;
    assign tile_key[k]   = '0;
    assign scan_out[k]   = 1'b0;
  end

  // The cfg_clk chain is stitched by the flow.
  assign scan_out[16] = 1'b0;

  // ==========================================================================
  // Crossbar and key ports
  // ==========================================================================

  pcu_crossbar u_crossbar (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .hit       (hit),
    .tile_key  (tile_key),
    .key_pop   (key_pop),
    .mask_full (mask_full),
    .key_valid (key_valid),
    .key_ready (key_ready),
    .key_data  (key_data)
  );

  // ==========================================================================
  // Color bus
  // ==========================================================================

  pcu_color_pipe u_color (
    .clk       (clk),
    .in_valid  (color_in_valid),
    .in_data   (color_in_data),
    .out_valid (color_out_valid),
    .out_data  (color_out_data)
  );

endmodule
