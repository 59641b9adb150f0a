// ============================================================================
// pcu_sequencer.sv : window sequencer and broadcast register
// ============================================================================

module pcu_sequencer
  import pcu_pkg::*;
#(
  parameter int TILE_ROWS = 4
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            stall,
  input  logic            scan_en,

  // Head of the projected-Gaussian queue
  input  logic            head_valid,
  input  proj_t           head,
  output logic            pop,

  // Broadcast register
  output logic            bc_valid,
  output logic [BC_W-1:0] bc_data
);

  logic       run_clk;
  logic       started;
  logic [7:0] window_x;
  logic [7:0] window_y;

  pcu_clock_gate u_run_gate (
    .clk         (clk),
    .enable      (~stall),
    .test_enable (scan_en),
    .gated_clk   (run_clk)
  );

  // --------------------------------------------------------------------------
  // Current window
  // --------------------------------------------------------------------------

  logic [7:0]  origin_x;
  logic [7:0]  origin_y;
  logic [7:0]  columns_left;
  logic [7:0]  rows_left;
  logic        last_column;
  logic        last_row;
  logic [15:0] mask;

  assign origin_x     = started ? window_x : head.tx0;
  assign origin_y     = started ? window_y : head.ty0;
  assign columns_left = head.tx1 - origin_x;
  assign rows_left    = head.ty1 - origin_y;
  assign last_column  = columns_left < 8'd4;
  assign last_row     = rows_left < 8'(TILE_ROWS);
  assign pop          = head_valid & last_column & last_row;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      for (int i = 0; i < 4; i++) begin
        mask[4*j + i] = (j < TILE_ROWS) && (columns_left >= 8'(i)) && (rows_left >= 8'(j));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Window stepping, row by row
  // --------------------------------------------------------------------------

  always_ff @(posedge run_clk) begin
    if (!rst_n) begin
      started <= 1'b0;
    end else if (head_valid) begin
      started <= ~(last_column & last_row);
    end
  end

  always_ff @(posedge run_clk) begin
    if (head_valid) begin
      if (!last_column) begin
        window_x <= origin_x + 8'd4;
        window_y <= origin_y;
      end else begin
        window_x <= head.tx0;
        window_y <= origin_y + 8'(TILE_ROWS);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Broadcast register
  // --------------------------------------------------------------------------

  logic [BC_W-1:0] word;

  always_comb begin
    word                            = '0;
    word[BC_WX_LO    +: 8]          = origin_x;
    word[BC_WY_LO    +: 8]          = origin_y;
    word[BC_MASK_LO  +: 16]         = mask;
    word[BC_MX_LO    +: MEAN_W]     = head.mx;
    word[BC_MY_LO    +: MEAN_W]     = head.my;
    word[BC_A_LO     +: CONIC_W]    = head.a;
    word[BC_B_LO     +: CONIC_W]    = head.b;
    word[BC_C_LO     +: CONIC_W]    = head.c;
    word[BC_T_LO     +: CUT_W]      = head.t;
    word[BC_SH_LO    +: SH_W]       = head.sh;
    word[BC_DEPTH_LO +: FP24_W]     = head.depth;
    word[BC_INDEX_LO +: INDEX_W]    = head.index;
  end

  always_ff @(posedge run_clk) begin
    if (!rst_n) begin
      bc_valid <= 1'b0;
    end else begin
      bc_valid <= head_valid;
    end
  end

  always_ff @(posedge run_clk) begin
    bc_data <= word;
  end

endmodule
