// ============================================================================
// pcu_pkg.sv : shared widths and broadcast word fields
// ============================================================================

package pcu_pkg;

  // Broadcast word
  localparam int BC_W        = 198;
  localparam int BC_WX_LO    = 0;     // origin column, 8 bits
  localparam int BC_WY_LO    = 8;     // origin row, 8 bits
  localparam int BC_MASK_LO  = 16;    // in-box mask, 16 bits
  localparam int BC_MX_LO    = 32;    // mean x, signed 16.4
  localparam int BC_MY_LO    = 52;    // mean y, signed 16.4
  localparam int BC_A_LO     = 72;    // conic a, 18 bits
  localparam int BC_B_LO     = 90;    // conic b, 18 bits signed
  localparam int BC_C_LO     = 108;   // conic c, 18 bits
  localparam int BC_T_LO     = 126;   // cutoff significand, 18 bits
  localparam int BC_SH_LO    = 144;   // cutoff shift, 6 bits
  localparam int BC_DEPTH_LO = 150;   // FP24 depth, 24 bits
  localparam int BC_INDEX_LO = 174;   // Gaussian index, 24 bits

  localparam int MEAN_W  = 20;
  localparam int CONIC_W = 18;
  localparam int CUT_W   = 18;
  localparam int SH_W    = 6;
  localparam int FP24_W  = 24;
  localparam int INDEX_W = 24;

  // Keys and ports
  localparam int KEY_W      = 64;
  localparam int KEY_PORTS  = 4;
  localparam int GIN_W      = 320;
  localparam int COLOR_W    = 256;
  localparam int SCAN_CHAINS = 17;

  // Queues
  localparam int TILE_QUEUE_DEPTH = 8;
  localparam int TILE_QUEUE_SKID  = 3;    // queue_full below this many free entries
  localparam int PORT_BUF_DEPTH   = 3;
  localparam int MASK_FIFO_DEPTH  = 12;
  localparam int MASK_FIFO_SKID   = 4;    // mask FIFO full below this many free entries

  // Projected Gaussian, from the projection unit to the sequencer
  typedef struct packed {
    logic [23:0] index;
    logic [23:0] depth;
    logic [5:0]  sh;
    logic [17:0] t;
    logic [17:0] c;
    logic [17:0] b;
    logic [17:0] a;
    logic [19:0] my;
    logic [19:0] mx;
    logic [7:0]  ty1;
    logic [7:0]  ty0;
    logic [7:0]  tx1;
    logic [7:0]  tx0;
  } proj_t;

  // Active configuration, as written (FP32 and pixels)
  typedef struct packed {
    logic [12:0] height;
    logic [12:0] width;
    logic [31:0] near;
    logic [31:0] cy;
    logic [31:0] cx;
    logic [31:0] fy;
    logic [31:0] fx;
  } cfg_t;

endpackage
