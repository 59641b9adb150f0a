// ============================================================================
// pcu_tile.sv : culling tile, exact rectangle test and key queue
// ============================================================================

module pcu_tile
  import pcu_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic [3:0]        tile_pos,
  input  logic              bc_valid,
  input  logic [BC_W-1:0]   bc_data,
  input  logic              stall,
  output logic              hit,
  output logic              queue_full,
  output logic [KEY_W-1:0]  key_data,
  input  logic              key_pop,
  input  logic              scan_en,
  input  logic              scan_in,
  output logic              scan_out
);

  localparam int STAGES = 9;

  // Booth digits of the 17-bit and 18-bit coefficients and of the offsets
  localparam int COEFFICIENT_DIGITS = 9;
  localparam int OFFSET_DIGITS      = 11;

  // --------------------------------------------------------------------------
  // Reset and stage clocks
  // --------------------------------------------------------------------------

  logic rst_n_q;
  logic reset;
  logic stage_enable;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  assign reset = ~rst_n_q;

  // The stages also run while reset is held, so that a stall that is still
  // set cannot keep stale valid bits.
  assign stage_enable = ~(stall & rst_n_q);

  logic [STAGES:1] stage_clk;

  for (genvar s = 1; s <= STAGES; s++) begin : g_stage_gate
    pcu_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_enable),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[s])
    );
  end

  // --------------------------------------------------------------------------
  // Stage 1: broadcast capture
  // --------------------------------------------------------------------------

  logic            s1_valid;
  logic [BC_W-1:0] s1_word;

  always_ff @(posedge stage_clk[1]) begin
    if (reset) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= bc_valid;
    end
  end

  always_ff @(posedge stage_clk[1]) begin
    s1_word <= bc_data;
  end

  // Fields
  logic [7:0]         origin_column;
  logic [7:0]         origin_row;
  logic [15:0]        in_box_mask;
  logic [MEAN_W-1:0]  mean_x;
  logic [MEAN_W-1:0]  mean_y;
  logic [16:0]        conic_a;
  logic [17:0]        conic_b;
  logic [16:0]        conic_c;
  logic [CUT_W-1:0]   cutoff;
  logic [SH_W-1:0]    cutoff_shift;
  logic [FP24_W-1:0]  depth;
  logic [INDEX_W-1:0] index;

  // Conic a and c are never negative, so their sign bits are not used.
  assign origin_column = s1_word[BC_WX_LO +: 8];
  assign origin_row    = s1_word[BC_WY_LO +: 8];
  assign in_box_mask   = s1_word[BC_MASK_LO +: 16];
  assign mean_x        = s1_word[BC_MX_LO +: MEAN_W];
  assign mean_y        = s1_word[BC_MY_LO +: MEAN_W];
  assign conic_a       = s1_word[BC_A_LO +: 17];
  assign conic_b       = s1_word[BC_B_LO +: CONIC_W];
  assign conic_c       = s1_word[BC_C_LO +: 17];
  assign cutoff        = s1_word[BC_T_LO +: CUT_W];
  assign cutoff_shift  = s1_word[BC_SH_LO +: SH_W];
  assign depth         = s1_word[BC_DEPTH_LO +: FP24_W];
  assign index         = s1_word[BC_INDEX_LO +: INDEX_W];

  // --------------------------------------------------------------------------
  // Stage 2: rectangle set-up, coefficient digits
  // --------------------------------------------------------------------------

  logic [8:0]         column;
  logic [8:0]         row;
  logic [8:0]         column_next;
  logic [8:0]         row_next;
  logic signed [20:0] mean_x_wide;
  logic signed [20:0] mean_y_wide;
  logic signed [20:0] dx0;
  logic signed [20:0] dy0;
  logic signed [20:0] dx1_negated;
  logic signed [20:0] dy1_negated;

  assign column      = 9'(origin_column) + 9'(tile_pos[1:0]);
  assign row         = 9'(origin_row) + 9'(tile_pos[3:2]);
  assign column_next = column + 9'd1;
  assign row_next    = row + 9'd1;
  assign mean_x_wide = {mean_x[MEAN_W-1], mean_x};
  assign mean_y_wide = {mean_y[MEAN_W-1], mean_y};

  // Offsets from the mean to the rectangle sides, 1/16 px
  assign dx0         = $signed({4'b0, column, 8'b0}) - mean_x_wide;
  assign dy0         = $signed({4'b0, row, 8'b0}) - mean_y_wide;
  assign dx1_negated = mean_x_wide - $signed({4'b0, column_next, 8'b0});
  assign dy1_negated = mean_y_wide - $signed({4'b0, row_next, 8'b0});

  // Sides facing the mean, and the mean itself
  logic [3:0] facing;
  logic       mean_inside;

  assign facing[0]   = ~dx0[20];
  assign facing[1]   = ~dx1_negated[20];
  assign facing[2]   = ~dy0[20];
  assign facing[3]   = ~dy1_negated[20];
  assign mean_inside = (dx0 <= 0) && (dx1_negated <= 0) && (dy0 <= 0) && (dy1_negated <= 0);

  // Coefficient digits
  logic [COEFFICIENT_DIGITS-1:0] a_one;
  logic [COEFFICIENT_DIGITS-1:0] a_two;
  logic [COEFFICIENT_DIGITS-1:0] a_negative;
  logic [COEFFICIENT_DIGITS-1:0] b_one;
  logic [COEFFICIENT_DIGITS-1:0] b_two;
  logic [COEFFICIENT_DIGITS-1:0] b_negative;
  logic [COEFFICIENT_DIGITS-1:0] c_one;
  logic [COEFFICIENT_DIGITS-1:0] c_two;
  logic [COEFFICIENT_DIGITS-1:0] c_negative;

  pcu_tile_recode #(
    .B_W      (17),
    .B_SIGNED (1'b0),
    .DIGITS   (COEFFICIENT_DIGITS)
  ) u_a_digits (
    .b        (conic_a),
    .one      (a_one),
    .two      (a_two),
    .negative (a_negative)
  );

  pcu_tile_recode #(
    .B_W      (18),
    .B_SIGNED (1'b1),
    .DIGITS   (COEFFICIENT_DIGITS)
  ) u_b_digits (
    .b        (conic_b),
    .one      (b_one),
    .two      (b_two),
    .negative (b_negative)
  );

  pcu_tile_recode #(
    .B_W      (17),
    .B_SIGNED (1'b0),
    .DIGITS   (COEFFICIENT_DIGITS)
  ) u_c_digits (
    .b        (conic_c),
    .one      (c_one),
    .two      (c_two),
    .negative (c_negative)
  );

  // Stage 2 registers
  logic                          s2_valid;
  logic [15:0]                   s2_key_tile;
  logic [47:0]                   s2_key_gaussian;
  logic                          s2_mask;
  logic                          s2_mean_inside;
  logic [3:0]                    s2_facing;
  logic signed [20:0]            s2_dx0;
  logic signed [20:0]            s2_dy0;
  logic [16:0]                   s2_a;
  logic [17:0]                   s2_b;
  logic [16:0]                   s2_c;
  logic [COEFFICIENT_DIGITS-1:0] s2_a_one;
  logic [COEFFICIENT_DIGITS-1:0] s2_a_two;
  logic [COEFFICIENT_DIGITS-1:0] s2_a_negative;
  logic [COEFFICIENT_DIGITS-1:0] s2_b_one;
  logic [COEFFICIENT_DIGITS-1:0] s2_b_two;
  logic [COEFFICIENT_DIGITS-1:0] s2_b_negative;
  logic [COEFFICIENT_DIGITS-1:0] s2_c_one;
  logic [COEFFICIENT_DIGITS-1:0] s2_c_two;
  logic [COEFFICIENT_DIGITS-1:0] s2_c_negative;
  logic [CUT_W-1:0]              s2_cutoff;
  logic [SH_W-1:0]               s2_cutoff_shift;

  always_ff @(posedge stage_clk[2]) begin
    if (reset) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge stage_clk[2]) begin
    s2_key_tile     <= {row[7:0], column[7:0]};
    s2_key_gaussian <= {depth, index};
    s2_mask         <= in_box_mask[tile_pos];
    s2_mean_inside  <= mean_inside;
    s2_facing       <= facing;
    s2_dx0          <= dx0;
    s2_dy0          <= dy0;
    s2_a            <= conic_a;
    s2_b            <= conic_b;
    s2_c            <= conic_c;
    s2_a_one        <= a_one;
    s2_a_two        <= a_two;
    s2_a_negative   <= a_negative;
    s2_b_one        <= b_one;
    s2_b_two        <= b_two;
    s2_b_negative   <= b_negative;
    s2_c_one        <= c_one;
    s2_c_two        <= c_two;
    s2_c_negative   <= c_negative;
    s2_cutoff       <= cutoff;
    s2_cutoff_shift <= cutoff_shift;
  end

  // --------------------------------------------------------------------------
  // Stage 3: gradient product rows, offset digits
  // --------------------------------------------------------------------------

  // Gradient halves gx = a dx + b dy and gy = b dx + c dy at corner (0,0)
  logic [COEFFICIENT_DIGITS:0][38:0]       ax_rows;
  logic [COEFFICIENT_DIGITS:0][38:0]       by_rows;
  logic [COEFFICIENT_DIGITS:0][38:0]       bx_rows;
  logic [COEFFICIENT_DIGITS:0][38:0]       cy_rows;
  logic [4:0][38:0]                        gx_rows;
  logic [4:0][38:0]                        gy_rows;

  pcu_tile_booth #(
    .A_W      (21),
    .A_SIGNED (1'b1),
    .DIGITS   (COEFFICIENT_DIGITS),
    .WIDTH    (39)
  ) u_ax (
    .a        (s2_dx0),
    .one      (s2_a_one),
    .two      (s2_a_two),
    .negative (s2_a_negative),
    .rows     (ax_rows)
  );

  pcu_tile_booth #(
    .A_W      (21),
    .A_SIGNED (1'b1),
    .DIGITS   (COEFFICIENT_DIGITS),
    .WIDTH    (39)
  ) u_by (
    .a        (s2_dy0),
    .one      (s2_b_one),
    .two      (s2_b_two),
    .negative (s2_b_negative),
    .rows     (by_rows)
  );

  pcu_tile_booth #(
    .A_W      (21),
    .A_SIGNED (1'b1),
    .DIGITS   (COEFFICIENT_DIGITS),
    .WIDTH    (39)
  ) u_bx (
    .a        (s2_dx0),
    .one      (s2_b_one),
    .two      (s2_b_two),
    .negative (s2_b_negative),
    .rows     (bx_rows)
  );

  pcu_tile_booth #(
    .A_W      (21),
    .A_SIGNED (1'b1),
    .DIGITS   (COEFFICIENT_DIGITS),
    .WIDTH    (39)
  ) u_cy (
    .a        (s2_dy0),
    .one      (s2_c_one),
    .two      (s2_c_two),
    .negative (s2_c_negative),
    .rows     (cy_rows)
  );

  pcu_tile_csa_tree #(
    .ROWS     (2 * COEFFICIENT_DIGITS + 2),
    .WIDTH    (39),
    .OUT_ROWS (5)
  ) u_gx_rows (
    .rows   ({ax_rows, by_rows}),
    .result (gx_rows)
  );

  pcu_tile_csa_tree #(
    .ROWS     (2 * COEFFICIENT_DIGITS + 2),
    .WIDTH    (39),
    .OUT_ROWS (5)
  ) u_gy_rows (
    .rows   ({bx_rows, cy_rows}),
    .result (gy_rows)
  );

  // Offset digits for q
  logic [OFFSET_DIGITS-1:0] dx_one;
  logic [OFFSET_DIGITS-1:0] dx_two;
  logic [OFFSET_DIGITS-1:0] dx_negative;
  logic [OFFSET_DIGITS-1:0] dy_one;
  logic [OFFSET_DIGITS-1:0] dy_two;
  logic [OFFSET_DIGITS-1:0] dy_negative;

  pcu_tile_recode #(
    .B_W      (21),
    .B_SIGNED (1'b1),
    .DIGITS   (OFFSET_DIGITS)
  ) u_dx_digits (
    .b        (s2_dx0),
    .one      (dx_one),
    .two      (dx_two),
    .negative (dx_negative)
  );

  pcu_tile_recode #(
    .B_W      (21),
    .B_SIGNED (1'b1),
    .DIGITS   (OFFSET_DIGITS)
  ) u_dy_digits (
    .b        (s2_dy0),
    .one      (dy_one),
    .two      (dy_two),
    .negative (dy_negative)
  );

  // Stage 3 registers
  logic                     s3_valid;
  logic [15:0]              s3_key_tile;
  logic [47:0]              s3_key_gaussian;
  logic                     s3_mask;
  logic                     s3_mean_inside;
  logic [3:0]               s3_facing;
  logic [4:0][38:0]         s3_gx_rows;
  logic [4:0][38:0]         s3_gy_rows;
  logic [OFFSET_DIGITS-1:0] s3_dx_one;
  logic [OFFSET_DIGITS-1:0] s3_dx_two;
  logic [OFFSET_DIGITS-1:0] s3_dx_negative;
  logic [OFFSET_DIGITS-1:0] s3_dy_one;
  logic [OFFSET_DIGITS-1:0] s3_dy_two;
  logic [OFFSET_DIGITS-1:0] s3_dy_negative;
  logic [16:0]              s3_a;
  logic [17:0]              s3_b;
  logic [16:0]              s3_c;
  logic [CUT_W-1:0]         s3_cutoff;
  logic [SH_W-1:0]          s3_cutoff_shift;

  always_ff @(posedge stage_clk[3]) begin
    if (reset) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge stage_clk[3]) begin
    s3_key_tile     <= s2_key_tile;
    s3_key_gaussian <= s2_key_gaussian;
    s3_mask         <= s2_mask;
    s3_mean_inside  <= s2_mean_inside;
    s3_facing       <= s2_facing;
    s3_gx_rows      <= gx_rows;
    s3_gy_rows      <= gy_rows;
    s3_dx_one       <= dx_one;
    s3_dx_two       <= dx_two;
    s3_dx_negative  <= dx_negative;
    s3_dy_one       <= dy_one;
    s3_dy_two       <= dy_two;
    s3_dy_negative  <= dy_negative;
    s3_a            <= s2_a;
    s3_b            <= s2_b;
    s3_c            <= s2_c;
    s3_cutoff       <= s2_cutoff;
    s3_cutoff_shift <= s2_cutoff_shift;
  end

  // --------------------------------------------------------------------------
  // Stage 4: gradients at corner (0,0), cutoff, coefficient sums
  // --------------------------------------------------------------------------

  logic [1:0][38:0]   gx_pair;
  logic [1:0][38:0]   gy_pair;
  logic signed [38:0] gx00;
  logic signed [38:0] gy00;

  pcu_tile_csa_tree #(
    .ROWS     (5),
    .WIDTH    (39),
    .OUT_ROWS (2)
  ) u_gx_pair (
    .rows   (s3_gx_rows),
    .result (gx_pair)
  );

  pcu_tile_csa_tree #(
    .ROWS     (5),
    .WIDTH    (39),
    .OUT_ROWS (2)
  ) u_gy_pair (
    .rows   (s3_gy_rows),
    .result (gy_pair)
  );

  pcu_tile_adder #(
    .WIDTH (39)
  ) u_gx00 (
    .a   (gx_pair[0]),
    .b   (gx_pair[1]),
    .sum (gx00)
  );

  pcu_tile_adder #(
    .WIDTH (39)
  ) u_gy00 (
    .a   (gy_pair[0]),
    .b   (gy_pair[1]),
    .sum (gy00)
  );

  // Corner threshold K = t * 2^sh, limited to 2^58 - 1 (above every |q|)
  logic [80:0] threshold_wide;
  logic [57:0] threshold;

  assign threshold_wide = 81'(s3_cutoff) << s3_cutoff_shift;
  assign threshold      = (threshold_wide[80:58] != '0) ? '1 : threshold_wide[57:0];

  // Coefficient sums for the far corners
  logic signed [18:0] ab_sum;
  logic signed [18:0] bc_sum;
  logic signed [19:0] abc_sum;

  assign ab_sum  = $signed({2'b0, s3_a}) + $signed({s3_b[17], s3_b});
  assign bc_sum  = $signed({s3_b[17], s3_b}) + $signed({2'b0, s3_c});
  assign abc_sum = $signed({3'b0, s3_a}) + $signed({s3_b, 1'b0}) + $signed({3'b0, s3_c});

  // Stage 4 registers
  logic                     s4_valid;
  logic [15:0]              s4_key_tile;
  logic [47:0]              s4_key_gaussian;
  logic                     s4_mask;
  logic                     s4_mean_inside;
  logic [3:0]               s4_facing;
  logic signed [38:0]       s4_gx00;
  logic signed [38:0]       s4_gy00;
  logic [57:0]              s4_threshold;
  logic [OFFSET_DIGITS-1:0] s4_dx_one;
  logic [OFFSET_DIGITS-1:0] s4_dx_two;
  logic [OFFSET_DIGITS-1:0] s4_dx_negative;
  logic [OFFSET_DIGITS-1:0] s4_dy_one;
  logic [OFFSET_DIGITS-1:0] s4_dy_two;
  logic [OFFSET_DIGITS-1:0] s4_dy_negative;
  logic [16:0]              s4_a;
  logic [17:0]              s4_b;
  logic [16:0]              s4_c;
  logic signed [18:0]       s4_ab_sum;
  logic signed [18:0]       s4_bc_sum;
  logic signed [19:0]       s4_abc_sum;

  always_ff @(posedge stage_clk[4]) begin
    if (reset) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge stage_clk[4]) begin
    s4_key_tile     <= s3_key_tile;
    s4_key_gaussian <= s3_key_gaussian;
    s4_mask         <= s3_mask;
    s4_mean_inside  <= s3_mean_inside;
    s4_facing       <= s3_facing;
    s4_gx00         <= gx00;
    s4_gy00         <= gy00;
    s4_threshold    <= threshold;
    s4_dx_one       <= s3_dx_one;
    s4_dx_two       <= s3_dx_two;
    s4_dx_negative  <= s3_dx_negative;
    s4_dy_one       <= s3_dy_one;
    s4_dy_two       <= s3_dy_two;
    s4_dy_negative  <= s3_dy_negative;
    s4_a            <= s3_a;
    s4_b            <= s3_b;
    s4_c            <= s3_c;
    s4_ab_sum       <= ab_sum;
    s4_bc_sum       <= bc_sum;
    s4_abc_sum      <= abc_sum;
  end

  // --------------------------------------------------------------------------
  // Stage 5: q - K rows, corner steps, edge choice
  // --------------------------------------------------------------------------

  // q00 - K - 1 = dx0 gx00 + dy0 gy00 + ~K
  logic [OFFSET_DIGITS:0][59:0] qx_rows;
  logic [OFFSET_DIGITS:0][59:0] qy_rows;
  logic [5:0][59:0]             base_rows;

  pcu_tile_booth #(
    .A_W      (39),
    .A_SIGNED (1'b1),
    .DIGITS   (OFFSET_DIGITS),
    .WIDTH    (60)
  ) u_qx (
    .a        (s4_gx00),
    .one      (s4_dx_one),
    .two      (s4_dx_two),
    .negative (s4_dx_negative),
    .rows     (qx_rows)
  );

  pcu_tile_booth #(
    .A_W      (39),
    .A_SIGNED (1'b1),
    .DIGITS   (OFFSET_DIGITS),
    .WIDTH    (60)
  ) u_qy (
    .a        (s4_gy00),
    .one      (s4_dy_one),
    .two      (s4_dy_two),
    .negative (s4_dy_negative),
    .rows     (qy_rows)
  );

  pcu_tile_csa_tree #(
    .ROWS     (2 * OFFSET_DIGITS + 3),
    .WIDTH    (60),
    .OUT_ROWS (6)
  ) u_base_rows (
    .rows   ({qx_rows, qy_rows, ~{2'b0, s4_threshold}}),
    .result (base_rows)
  );

  // Steps from q00 to the other corners
  logic [59:0]      step_10;
  logic [59:0]      step_01;
  logic [1:0][59:0] step_11_pair;
  logic [59:0]      step_11;

  pcu_tile_adder #(
    .WIDTH (60)
  ) u_step_10 (
    .a   (60'(s4_gx00) << 9),
    .b   (60'(s4_a) << 16),
    .sum (step_10)
  );

  pcu_tile_adder #(
    .WIDTH (60)
  ) u_step_01 (
    .a   (60'(s4_gy00) << 9),
    .b   (60'(s4_c) << 16),
    .sum (step_01)
  );

  pcu_tile_csa_tree #(
    .ROWS     (3),
    .WIDTH    (60),
    .OUT_ROWS (2)
  ) u_step_11_pair (
    .rows   ({60'(s4_gx00) << 9, 60'(s4_gy00) << 9, 60'(s4_abc_sum) << 16}),
    .result (step_11_pair)
  );

  pcu_tile_adder #(
    .WIDTH (60)
  ) u_step_11 (
    .a   (step_11_pair[0]),
    .b   (step_11_pair[1]),
    .sum (step_11)
  );

  // Gradient halves at the other corners, index (x, y)
  logic signed [38:0] gx10;
  logic signed [38:0] gx01;
  logic signed [38:0] gx11;
  logic signed [38:0] gy10;
  logic signed [38:0] gy01;
  logic signed [38:0] gy11;

  logic [5:0][38:0] corner_gradient_base;
  logic [5:0][38:0] corner_gradient_step;
  logic [5:0][38:0] corner_gradient;

  assign corner_gradient_base = {s4_gy00, s4_gy00, s4_gy00, s4_gx00, s4_gx00, s4_gx00};
  assign corner_gradient_step = {39'($signed({s4_bc_sum, 8'b0})),
                                 39'({s4_c, 8'b0}),
                                 39'($signed({s4_b, 8'b0})),
                                 39'($signed({s4_ab_sum, 8'b0})),
                                 39'($signed({s4_b, 8'b0})),
                                 39'({s4_a, 8'b0})};

  for (genvar k = 0; k < 6; k++) begin : g_corner_gradient
    pcu_tile_adder #(
      .WIDTH (39)
    ) u_adder (
      .a   (corner_gradient_base[k]),
      .b   (corner_gradient_step[k]),
      .sum (corner_gradient[k])
    );
  end

  assign gx10 = corner_gradient[0];
  assign gx01 = corner_gradient[1];
  assign gx11 = corner_gradient[2];
  assign gy10 = corner_gradient[3];
  assign gy01 = corner_gradient[4];
  assign gy11 = corner_gradient[5];

  // Edges holding their one-dimensional minimum: left, right, bottom, top
  logic [3:0] in_range;

  assign in_range[0] = (s4_gy00 <= 0) && (gy01 >= 0);
  assign in_range[1] = (gy10 <= 0) && (gy11 >= 0);
  assign in_range[2] = (s4_gx00 <= 0) && (gx10 >= 0);
  assign in_range[3] = (gx01 <= 0) && (gx11 >= 0);

  // With a positive determinant the minimum over the rectangle can lie only
  // on an edge that faces the mean, so those come first. Otherwise every
  // edge in range passes its test, so any of them will do.
  logic [3:0] facing_in_range;
  logic [3:0] candidates;
  logic [3:0] edge_pick;
  logic       edge_valid;
  logic       edge_vertical;

  assign facing_in_range = s4_facing & in_range;
  assign candidates      = (facing_in_range != '0) ? facing_in_range : in_range;
  assign edge_pick       = candidates & (~candidates + 4'd1);
  assign edge_valid      = candidates != '0;
  assign edge_vertical   = edge_pick[0] | edge_pick[1];

  // Gradient half at the lower corner of the chosen edge. On an edge in
  // range the value lies in [-256 coefficient, 0].
  logic signed [25:0] edge_gradient;
  logic [16:0]        edge_coefficient;

  always_comb begin
    if (edge_pick[1]) begin
      edge_gradient = gy10[25:0];
    end else if (edge_pick[2]) begin
      edge_gradient = s4_gx00[25:0];
    end else if (edge_pick[3]) begin
      edge_gradient = gx01[25:0];
    end else begin
      edge_gradient = s4_gy00[25:0];
    end
  end

  assign edge_coefficient = edge_vertical ? s4_c : s4_a;

  logic [COEFFICIENT_DIGITS-1:0] coefficient_one;
  logic [COEFFICIENT_DIGITS-1:0] coefficient_two;
  logic [COEFFICIENT_DIGITS-1:0] coefficient_negative;

  pcu_tile_recode #(
    .B_W      (17),
    .B_SIGNED (1'b0),
    .DIGITS   (COEFFICIENT_DIGITS)
  ) u_coefficient_digits (
    .b        (edge_coefficient),
    .one      (coefficient_one),
    .two      (coefficient_two),
    .negative (coefficient_negative)
  );

  // Stage 5 registers
  logic                          s5_valid;
  logic [15:0]                   s5_key_tile;
  logic [47:0]                   s5_key_gaussian;
  logic                          s5_mask;
  logic                          s5_mean_inside;
  logic [5:0][59:0]              s5_base_rows;
  logic [59:0]                   s5_step_10;
  logic [59:0]                   s5_step_01;
  logic [59:0]                   s5_step_11;
  logic                          s5_edge_valid;
  logic                          s5_edge_corner_x1;
  logic                          s5_edge_corner_y1;
  logic signed [25:0]            s5_edge_gradient;
  logic                          s5_coefficient_zero;
  logic [COEFFICIENT_DIGITS-1:0] s5_coefficient_one;
  logic [COEFFICIENT_DIGITS-1:0] s5_coefficient_two;
  logic [COEFFICIENT_DIGITS-1:0] s5_coefficient_negative;

  always_ff @(posedge stage_clk[5]) begin
    if (reset) begin
      s5_valid <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
    end
  end

  always_ff @(posedge stage_clk[5]) begin
    s5_key_tile             <= s4_key_tile;
    s5_key_gaussian         <= s4_key_gaussian;
    s5_mask                 <= s4_mask;
    s5_mean_inside          <= s4_mean_inside;
    s5_base_rows            <= base_rows;
    s5_step_10              <= step_10;
    s5_step_01              <= step_01;
    s5_step_11              <= step_11;
    s5_edge_valid           <= edge_valid;
    s5_edge_corner_x1       <= edge_pick[1];
    s5_edge_corner_y1       <= edge_pick[3];
    s5_edge_gradient        <= edge_gradient;
    s5_coefficient_zero     <= edge_coefficient == '0;
    s5_coefficient_one      <= coefficient_one;
    s5_coefficient_two      <= coefficient_two;
    s5_coefficient_negative <= coefficient_negative;
  end

  // --------------------------------------------------------------------------
  // Stage 6: corner tests, q - K at the edge corner, gradient square rows
  // --------------------------------------------------------------------------

  logic [1:0][59:0] base_pair;

  pcu_tile_csa_tree #(
    .ROWS     (6),
    .WIDTH    (60),
    .OUT_ROWS (2)
  ) u_base_pair (
    .rows   (s5_base_rows),
    .result (base_pair)
  );

  // q - K - 1 at the corners, negative when q <= K
  logic [1:0][59:0] corner_10_pair;
  logic [1:0][59:0] corner_01_pair;
  logic [1:0][59:0] corner_11_pair;
  logic [59:0]      corner_00;
  logic [59:0]      corner_10;
  logic [59:0]      corner_01;
  logic [59:0]      corner_11;
  logic             corner_hit;

  pcu_tile_csa_tree #(
    .ROWS     (3),
    .WIDTH    (60),
    .OUT_ROWS (2)
  ) u_corner_10_pair (
    .rows   ({base_pair, s5_step_10}),
    .result (corner_10_pair)
  );

  pcu_tile_csa_tree #(
    .ROWS     (3),
    .WIDTH    (60),
    .OUT_ROWS (2)
  ) u_corner_01_pair (
    .rows   ({base_pair, s5_step_01}),
    .result (corner_01_pair)
  );

  pcu_tile_csa_tree #(
    .ROWS     (3),
    .WIDTH    (60),
    .OUT_ROWS (2)
  ) u_corner_11_pair (
    .rows   ({base_pair, s5_step_11}),
    .result (corner_11_pair)
  );

  pcu_tile_adder #(
    .WIDTH (60)
  ) u_corner_00 (
    .a   (base_pair[0]),
    .b   (base_pair[1]),
    .sum (corner_00)
  );

  pcu_tile_adder #(
    .WIDTH (60)
  ) u_corner_10 (
    .a   (corner_10_pair[0]),
    .b   (corner_10_pair[1]),
    .sum (corner_10)
  );

  pcu_tile_adder #(
    .WIDTH (60)
  ) u_corner_01 (
    .a   (corner_01_pair[0]),
    .b   (corner_01_pair[1]),
    .sum (corner_01)
  );

  pcu_tile_adder #(
    .WIDTH (60)
  ) u_corner_11 (
    .a   (corner_11_pair[0]),
    .b   (corner_11_pair[1]),
    .sum (corner_11)
  );
  assign corner_hit = corner_00[59] | corner_10[59] | corner_01[59] | corner_11[59];

  // q - K at the lower corner of the chosen edge. Every step is a multiple
  // of 512, so the 1 that undoes the -1 of the base fills bit 0.
  logic [59:0]      edge_step;
  logic [1:0][59:0] excess_pair;

  always_comb begin
    if (s5_edge_corner_x1) begin
      edge_step = s5_step_10;
    end else if (s5_edge_corner_y1) begin
      edge_step = s5_step_01;
    end else begin
      edge_step = '0;
    end
  end

  pcu_tile_csa_tree #(
    .ROWS     (3),
    .WIDTH    (60),
    .OUT_ROWS (2)
  ) u_excess_pair (
    .rows   ({base_pair, edge_step[59:1], 1'b1}),
    .result (excess_pair)
  );

  // Square of the edge gradient half
  logic [14:0][51:0] square_rows;
  logic [3:0][51:0]  square_partial;

  pcu_tile_square #(
    .N     (26),
    .WIDTH (52)
  ) u_square (
    .x    (s5_edge_gradient),
    .rows (square_rows)
  );

  pcu_tile_csa_tree #(
    .ROWS     (15),
    .WIDTH    (52),
    .OUT_ROWS (4)
  ) u_square_partial (
    .rows   (square_rows),
    .result (square_partial)
  );

  // Stage 6 registers
  logic                          s6_valid;
  logic [15:0]                   s6_key_tile;
  logic [47:0]                   s6_key_gaussian;
  logic                          s6_mask;
  logic                          s6_mean_inside;
  logic                          s6_corner_hit;
  logic [1:0][59:0]              s6_excess_pair;
  logic [3:0][51:0]              s6_square_rows;
  logic                          s6_edge_valid;
  logic                          s6_coefficient_zero;
  logic [COEFFICIENT_DIGITS-1:0] s6_coefficient_one;
  logic [COEFFICIENT_DIGITS-1:0] s6_coefficient_two;
  logic [COEFFICIENT_DIGITS-1:0] s6_coefficient_negative;

  always_ff @(posedge stage_clk[6]) begin
    if (reset) begin
      s6_valid <= 1'b0;
    end else begin
      s6_valid <= s5_valid;
    end
  end

  always_ff @(posedge stage_clk[6]) begin
    s6_key_tile             <= s5_key_tile;
    s6_key_gaussian         <= s5_key_gaussian;
    s6_mask                 <= s5_mask;
    s6_mean_inside          <= s5_mean_inside;
    s6_corner_hit           <= corner_hit;
    s6_excess_pair          <= excess_pair;
    s6_square_rows          <= square_partial;
    s6_edge_valid           <= s5_edge_valid;
    s6_coefficient_zero     <= s5_coefficient_zero;
    s6_coefficient_one      <= s5_coefficient_one;
    s6_coefficient_two      <= s5_coefficient_two;
    s6_coefficient_negative <= s5_coefficient_negative;
  end

  // --------------------------------------------------------------------------
  // Stage 7: q - K in range, gradient square pair
  // --------------------------------------------------------------------------

  // The edge test can pass only for 0 <= q - K <= 2^16 coefficient < 2^33.
  // A zero coefficient passes on the range check alone.
  logic [59:0]      excess_total;
  logic             edge_open;
  logic [1:0][51:0] square_pair;

  pcu_tile_adder #(
    .WIDTH (60)
  ) u_excess_total (
    .a   (s6_excess_pair[0]),
    .b   (s6_excess_pair[1]),
    .sum (excess_total)
  );

  assign edge_open    = s6_edge_valid && ((excess_total[59:33] == '0) || s6_coefficient_zero);

  pcu_tile_csa_tree #(
    .ROWS     (4),
    .WIDTH    (52),
    .OUT_ROWS (2)
  ) u_square_pair (
    .rows   (s6_square_rows),
    .result (square_pair)
  );

  // Stage 7 registers
  logic                          s7_valid;
  logic [15:0]                   s7_key_tile;
  logic [47:0]                   s7_key_gaussian;
  logic                          s7_mask;
  logic                          s7_mean_inside;
  logic                          s7_corner_hit;
  logic                          s7_edge_open;
  logic [32:0]                   s7_excess;
  logic [1:0][51:0]              s7_square_pair;
  logic [COEFFICIENT_DIGITS-1:0] s7_coefficient_one;
  logic [COEFFICIENT_DIGITS-1:0] s7_coefficient_two;
  logic [COEFFICIENT_DIGITS-1:0] s7_coefficient_negative;

  always_ff @(posedge stage_clk[7]) begin
    if (reset) begin
      s7_valid <= 1'b0;
    end else begin
      s7_valid <= s6_valid;
    end
  end

  always_ff @(posedge stage_clk[7]) begin
    s7_key_tile             <= s6_key_tile;
    s7_key_gaussian         <= s6_key_gaussian;
    s7_mask                 <= s6_mask;
    s7_mean_inside          <= s6_mean_inside;
    s7_corner_hit           <= s6_corner_hit;
    s7_edge_open            <= edge_open;
    s7_excess               <= excess_total[32:0];
    s7_square_pair          <= square_pair;
    s7_coefficient_one      <= s6_coefficient_one;
    s7_coefficient_two      <= s6_coefficient_two;
    s7_coefficient_negative <= s6_coefficient_negative;
  end

  // --------------------------------------------------------------------------
  // Stage 8: edge product rows
  // --------------------------------------------------------------------------

  // On a vertical edge c q(corner) = gy^2 + d dx^2, so d dx^2 <= c K becomes
  // c (q - K) <= gy^2 with small operands. The horizontal edge uses a and gx.
  // The rows add up to coefficient (q - K) - gy^2 - 1.
  logic [COEFFICIENT_DIGITS:0][51:0] product_rows;
  logic [2:0][51:0]                  check_rows;

  pcu_tile_booth #(
    .A_W      (33),
    .A_SIGNED (1'b0),
    .DIGITS   (COEFFICIENT_DIGITS),
    .WIDTH    (52)
  ) u_product (
    .a        (s7_excess),
    .one      (s7_coefficient_one),
    .two      (s7_coefficient_two),
    .negative (s7_coefficient_negative),
    .rows     (product_rows)
  );

  pcu_tile_csa_tree #(
    .ROWS     (COEFFICIENT_DIGITS + 4),
    .WIDTH    (52),
    .OUT_ROWS (3)
  ) u_check_rows (
    .rows   ({product_rows, ~s7_square_pair, 52'd1}),
    .result (check_rows)
  );

  // Stage 8 registers
  logic             s8_valid;
  logic [KEY_W-1:0] s8_key;
  logic             s8_mask;
  logic             s8_mean_inside;
  logic             s8_corner_hit;
  logic             s8_edge_open;
  logic [2:0][51:0] s8_check_rows;

  always_ff @(posedge stage_clk[8]) begin
    if (reset) begin
      s8_valid <= 1'b0;
    end else begin
      s8_valid <= s7_valid;
    end
  end

  always_ff @(posedge stage_clk[8]) begin
    s8_key         <= {s7_key_tile, s7_key_gaussian};
    s8_mask        <= s7_mask;
    s8_mean_inside <= s7_mean_inside;
    s8_corner_hit  <= s7_corner_hit;
    s8_edge_open   <= s7_edge_open;
    s8_check_rows  <= check_rows;
  end

  // --------------------------------------------------------------------------
  // Stage 9: window result
  // --------------------------------------------------------------------------

  logic [1:0][51:0] check_pair;
  logic [51:0]      check;
  logic             edge_hit;
  logic             window_hit;

  pcu_tile_csa_tree #(
    .ROWS     (3),
    .WIDTH    (52),
    .OUT_ROWS (2)
  ) u_check_pair (
    .rows   (s8_check_rows),
    .result (check_pair)
  );

  pcu_tile_adder #(
    .WIDTH (52)
  ) u_check (
    .a   (check_pair[0]),
    .b   (check_pair[1]),
    .sum (check)
  );

  assign edge_hit   = s8_edge_open & check[51];
  assign window_hit = s8_mask & (s8_mean_inside | s8_corner_hit | edge_hit);

  // Stage 9 registers
  logic             s9_valid;
  logic [KEY_W-1:0] s9_key;
  logic             s9_hit;

  always_ff @(posedge stage_clk[9]) begin
    if (reset) begin
      s9_valid <= 1'b0;
    end else begin
      s9_valid <= s8_valid;
    end
  end

  always_ff @(posedge stage_clk[9]) begin
    s9_key <= s8_key;
    s9_hit <= window_hit;
  end

  // --------------------------------------------------------------------------
  // Key queue
  // --------------------------------------------------------------------------

  logic push;

  pcu_tile_queue u_queue (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .push_request (s9_valid & s9_hit),
    .stall        (stall),
    .push_key     (s9_key),
    .pop          (key_pop),
    .push         (push),
    .head_key     (key_data),
    .full         (queue_full)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      hit <= 1'b0;
    end else begin
      hit <= push;
    end
  end

  // Scan chain is stitched by the flow
  assign scan_out = 1'b0;

endmodule
