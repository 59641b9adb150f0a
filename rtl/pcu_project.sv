// ============================================================================
// pcu_project.sv : projection unit, FP24 datapath on a 10-cycle schedule
// ============================================================================

module pcu_project (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                stall,
  input  logic                scan_en,

  input  logic                gin_valid,
  input  logic [319:0]        gin_data,
  output logic                gin_ready,

  input  logic                hold,
  input  pcu_pkg::cfg_t       cfg,

  output logic                out_valid,
  input  logic                out_ready,
  output pcu_pkg::proj_t      out_data,

  output logic                busy,
  output logic                range_cull
);

  // Values are FP24 with the non-finite flag in bit 24
  localparam logic [24:0] POINT3  = 25'h03e999a;
  localparam logic [24:0] POINT09 = 25'h03db852;

  localparam int LAST_PHASE = 79;
  localparam int WINDOWS    = LAST_PHASE / 10 + 1;

  localparam int CONIC_SCALED_W = 75;
  localparam int CONIC_MID_W    = 80;
  localparam int CONIC_W        = 79;

  function automatic logic [24:0] negate(input logic [24:0] value);
    return {value[24], ~value[23], value[22:0]};
  endfunction

  // Key that orders FP24 values like their real values, with -0 equal to +0
  function automatic logic [23:0] order_key(input logic [24:0] value);
    if (!value[23] || value[22:0] == 23'd0) begin
      return {1'b1, value[22:0]};
    end else begin
      return {1'b0, ~value[22:0]};
    end
  endfunction

  function automatic logic not_positive(input logic [24:0] value);
    return value[23] | (value[22:15] == 8'd0);
  endfunction

  // ==========================================================================
  // Schedule control
  // ==========================================================================

  // A Gaussian enters only on a beat boundary, so two Gaussians in flight are
  // always a multiple of 10 cycles apart and never use a unit in the same
  // cycle. Window k holds the Gaussian at phases 10k to 10k+9. While no
  // Gaussian is in flight the beat waits at its boundary, so that the first
  // Gaussian of a stream enters as soon as its reciprocal is ready.
  logic [3:0]            beat;
  logic [WINDOWS-1:0]    window_valid;
  logic [LAST_PHASE:0]   phase;
  logic                  freeze;
  logic                  run;
  logic                  entry;
  logic                  beat_wait;

  assign freeze = stall | (phase[LAST_PHASE] & out_valid & ~out_ready);
  assign run    = ~freeze;

  for (genvar p = 0; p <= LAST_PHASE; p++) begin : g_phase
    assign phase[p] = window_valid[p / 10] & (beat == 4'(p % 10));
  end

  assign beat_wait = (beat == 4'd9) & (window_valid == '0) & ~entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat         <= 4'd0;
      window_valid <= '0;
    end else if (run && !beat_wait) begin
      beat <= (beat == 4'd9) ? 4'd0 : beat + 4'd1;
      if (beat == 4'd9) begin
        window_valid <= {window_valid[WINDOWS-2:0], entry};
      end
    end
  end

  // Clock for unit pipelines, stopped while frozen
  logic run_clk;

  pcu_clock_gate u_run_gate (
    .clk         (clk),
    .enable      (run),
    .test_enable (scan_en),
    .gated_clk   (run_clk)
  );

  // ==========================================================================
  // Input slot
  // ==========================================================================

  logic         in_valid;
  logic         accept;
  logic         release_input;
  logic [3:0]   slot_count;
  logic [319:0] in_data;

  assign accept        = gin_valid & gin_ready;
  assign release_input = phase[0] & run;
  assign entry         = in_valid & (slot_count >= 4'd7);

  pcu_project_reg #(.WIDTH(320)) u_in_data (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .d           (gin_data),
    .q           (in_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid   <= 1'b0;
      gin_ready  <= 1'b0;
      slot_count <= 4'd0;
    end else begin
      in_valid  <= accept | (in_valid & ~release_input);
      gin_ready <= ~hold & ~accept & ~(in_valid & ~release_input);
      if (accept) begin
        slot_count <= 4'd0;
      end else if (in_valid && run && slot_count != 4'd15) begin
        slot_count <= slot_count + 4'd1;
      end
    end
  end

  // Depth conversion, then the reciprocal of z while the Gaussian waits
  logic [24:0] z_converted;
  logic [24:0] z_slot;
  logic [24:0] iz;

  pcu_fp24_conv u_conv_z (.value_in(in_data[95:64]), .value_out(z_converted));

  pcu_project_reg u_z_slot (
    .clk         (clk),
    .enable      (in_valid & run & (slot_count == 4'd0)),
    .test_enable (scan_en),
    .d           (z_converted),
    .q           (z_slot)
  );

  pcu_fp24_rcp u_rcp_z (
    .clk     (run_clk),
    .rst_n   (rst_n),
    .start   (in_valid & (slot_count == 4'd1)),
    .operand (z_slot),
    .result  (iz)
  );

  // ==========================================================================
  // Configuration, converted while the unit is idle
  // ==========================================================================

  logic [24:0] fx_converted;
  logic [24:0] fy_converted;
  logic [24:0] cx_converted;
  logic [24:0] cy_converted;
  logic [24:0] near_converted;
  logic [12:0] width_clamped;
  logic [12:0] height_clamped;
  logic [7:0]  last_column_next;
  logic [7:0]  last_row_next;

  pcu_fp24_conv u_conv_fx   (.value_in(cfg.fx),   .value_out(fx_converted));
  pcu_fp24_conv u_conv_fy   (.value_in(cfg.fy),   .value_out(fy_converted));
  pcu_fp24_conv u_conv_cx   (.value_in(cfg.cx),   .value_out(cx_converted));
  pcu_fp24_conv u_conv_cy   (.value_in(cfg.cy),   .value_out(cy_converted));
  pcu_fp24_conv u_conv_near (.value_in(cfg.near), .value_out(near_converted));

  assign width_clamped    = (cfg.width > 13'd4096) ? 13'd4096 : cfg.width;
  assign height_clamped   = (cfg.height > 13'd4096) ? 13'd4096 : cfg.height;
  assign last_column_next = 8'((width_clamped - 13'd1) >> 4);
  assign last_row_next    = 8'((height_clamped - 13'd1) >> 4);

  logic [24:0] fx;
  logic [24:0] fy;
  logic [24:0] cx;
  logic [24:0] cy;
  logic [24:0] near_plane;
  logic [7:0]  last_column;
  logic [7:0]  last_row;
  logic        screen_empty;

  pcu_project_reg #(.WIDTH(142)) u_config (
    .clk         (clk),
    .enable      (~busy),
    .test_enable (scan_en),
    .d           ({fx_converted, fy_converted, cx_converted, cy_converted, near_converted,
                   last_column_next, last_row_next,
                   (width_clamped == 13'd0) | (height_clamped == 13'd0)}),
    .q           ({fx, fy, cx, cy, near_plane, last_column, last_row, screen_empty})
  );

  // ==========================================================================
  // Phase 0: inputs into the first window
  // ==========================================================================

  // Near plane compare: depth key one cycle after the conversion, compare in
  // the next, well before the Gaussian can enter at slot count 7
  logic [23:0] z_key;
  logic        near_drop;

  always_ff @(posedge clk) begin
    if (in_valid && run && slot_count == 4'd1) begin
      z_key <= order_key(z_slot);
    end
    if (in_valid && run && slot_count == 4'd2) begin
      near_drop <= (z_key <= order_key(near_plane)) | near_plane[24];
    end
  end

  logic [24:0] x_converted;
  logic [24:0] y_converted;
  logic [24:0] sxx_converted;
  logic [24:0] sxy_converted;
  logic [24:0] sxz_converted;
  logic [24:0] syy_converted;
  logic [24:0] syz_converted;
  logic [24:0] szz_converted;
  logic        early_drop;

  pcu_fp24_conv u_conv_x   (.value_in(in_data[31:0]),    .value_out(x_converted));
  pcu_fp24_conv u_conv_y   (.value_in(in_data[63:32]),   .value_out(y_converted));
  pcu_fp24_conv u_conv_sxx (.value_in(in_data[127:96]),  .value_out(sxx_converted));
  pcu_fp24_conv u_conv_sxy (.value_in(in_data[159:128]), .value_out(sxy_converted));
  pcu_fp24_conv u_conv_sxz (.value_in(in_data[191:160]), .value_out(sxz_converted));
  pcu_fp24_conv u_conv_syy (.value_in(in_data[223:192]), .value_out(syy_converted));
  pcu_fp24_conv u_conv_syz (.value_in(in_data[255:224]), .value_out(syz_converted));
  pcu_fp24_conv u_conv_szz (.value_in(in_data[287:256]), .value_out(szz_converted));

  // Near plane, opacity and a non-finite near value
  assign early_drop = near_drop | (in_data[295:288] <= 8'd1);

  logic [24:0] x;
  logic [24:0] y;
  logic [24:0] sxx;
  logic [24:0] sxy;
  logic [24:0] sxz;
  logic [24:0] syy;
  logic [24:0] syz;
  logic [24:0] szz;
  logic [7:0]  opacity;
  logic [23:0] depth;
  logic [23:0] index;
  logic        drop;

  pcu_project_reg #(.WIDTH(257)) u_window0 (
    .clk         (clk),
    .enable      (run & phase[0]),
    .test_enable (scan_en),
    .d           ({x_converted, y_converted, sxx_converted, sxy_converted, sxz_converted,
                   syy_converted, syz_converted, szz_converted, in_data[295:288],
                   z_slot[23:0], in_data[319:296], early_drop | z_slot[24]}),
    .q           ({x, y, sxx, sxy, sxz, syy, syz, szz, opacity, depth, index, drop})
  );

  // ==========================================================================
  // Shared units
  // ==========================================================================

  // Operand selects are registered, so every unit starts from flops
  logic [24:0] mul_a [4];
  logic [24:0] mul_b [4];
  logic [24:0] mul_operand_a [4];
  logic [24:0] mul_operand_b [4];
  logic [24:0] mul_p [4];
  logic [24:0] add_a [3];
  logic [24:0] add_b [3];
  logic [24:0] add_operand_a [3];
  logic [24:0] add_operand_b [3];
  logic [24:0] add_s [3];

  always_ff @(posedge run_clk) begin
    mul_operand_a <= mul_a;
    mul_operand_b <= mul_b;
    add_operand_a <= add_a;
    add_operand_b <= add_b;
  end

  for (genvar i = 0; i < 4; i++) begin : g_mul
    pcu_fp24_mul u_mul (
      .clk       (run_clk),
      .operand_a (mul_operand_a[i]),
      .operand_b (mul_operand_b[i]),
      .product   (mul_p[i])
    );
  end

  for (genvar i = 0; i < 3; i++) begin : g_add
    pcu_fp24_add u_add (
      .clk       (run_clk),
      .operand_a (add_operand_a[i]),
      .operand_b (add_operand_b[i]),
      .sum       (add_s[i])
    );
  end

  // ==========================================================================
  // Value registers, by write phase
  // ==========================================================================

  // A value is read at most 10 cycles after it is written, because the next
  // Gaussian writes the same register 10 cycles later. Longer-lived values
  // are copied once per window (suffix _k for the k-th copy).
  logic [24:0] dtf;
  logic        drop_late;
  logic        drop_late_1;
  logic [24:0] idt;
  logic [24:0] rx;
  logic [24:0] ry;

  logic        drop_1, drop_2, drop_3, drop_4, drop_5;
  logic [23:0] depth_1, index_1, depth_2, index_2, depth_3, index_3, depth_4, index_4;
  logic [23:0] depth_5, index_5, depth_6, index_6, depth_7, index_7;
  logic [7:0]  opacity_1, opacity_2, opacity_3, opacity_4, opacity_5, opacity_6, opacity_7;
  logic [24:0] ja, jb, xz, yz, sxz_1, syz_1, szz_1, jc;
  logic [24:0] jd, p00a, p02a, p11a, p12a, p01a, fxz, fyy;
  logic [24:0] ja_1, jb_1, p00b, p02b, p11b, p12b, p01b, u;
  logic [24:0] v, jc_1, jd_1, t00, t02, t11, t12, t01;
  logic [24:0] s00a, s00b, s11a, s11b, s01a, s01b, u_1, v_1;
  logic [24:0] s00, s11, s01, p00, u_2, v_2, p11, sm;
  logic [24:0] m2, s01_1, m1, m3, tp0, tp1, p00_1, u_3;
  logic [24:0] v_3, p11_1, det, flo, s01_2, p00_2, u_4, v_4;
  logic [24:0] p11_2, xlo, xhi, s01_3, ylo, yhi, ca, cb;
  logic [24:0] cc;
  logic [23:0] cutoff_early;
  logic [8:0]  mean_shift_x;
  logic [8:0]  mean_shift_y;

  pcu_project_reg #(.WIDTH(100)) u_phase7 (
    .clk(clk), .enable(run & phase[7]), .test_enable(scan_en),
    .d({mul_p[0], mul_p[1], mul_p[2], mul_p[3]}),
    .q({ja, jb, xz, yz})
  );

  pcu_project_reg #(.WIDTH(132)) u_phase10 (
    .clk(clk), .enable(run & phase[10]), .test_enable(scan_en),
    .d({sxz, syz, szz, opacity, drop, depth, index}),
    .q({sxz_1, syz_1, szz_1, opacity_1, drop_1, depth_1, index_1})
  );

  pcu_project_reg #(.WIDTH(100)) u_phase12 (
    .clk(clk), .enable(run & phase[12]), .test_enable(scan_en),
    .d({negate(mul_p[0]), negate(mul_p[1]), mul_p[2], mul_p[3]}),
    .q({jc, jd, p00a, p02a})
  );

  pcu_project_reg #(.WIDTH(75)) u_phase13 (
    .clk(clk), .enable(run & phase[13]), .test_enable(scan_en),
    .d({mul_p[0], mul_p[1], mul_p[2]}),
    .q({p11a, p12a, p01a})
  );

  pcu_project_reg #(.WIDTH(50)) u_phase15 (
    .clk(clk), .enable(run & phase[15]), .test_enable(scan_en),
    .d({mul_p[0], mul_p[1]}),
    .q({fxz, fyy})
  );

  pcu_project_reg #(.WIDTH(50)) u_phase17 (
    .clk(clk), .enable(run & phase[17]), .test_enable(scan_en),
    .d({ja, jb}),
    .q({ja_1, jb_1})
  );

  pcu_project_reg #(.WIDTH(75)) u_phase18 (
    .clk(clk), .enable(run & phase[18]), .test_enable(scan_en),
    .d({mul_p[0], mul_p[1], mul_p[2]}),
    .q({p00b, p02b, p11b})
  );

  pcu_project_reg #(.WIDTH(25)) u_phase19 (
    .clk(clk), .enable(run & phase[19]), .test_enable(scan_en),
    .d(mul_p[3]),
    .q(p12b)
  );

  pcu_project_reg #(.WIDTH(82)) u_phase20 (
    .clk(clk), .enable(run & phase[20]), .test_enable(scan_en),
    .d({mul_p[3], opacity_1, drop_1, depth_1, index_1}),
    .q({p01b, opacity_2, drop_2, depth_2, index_2})
  );

  pcu_project_reg #(.WIDTH(50)) u_phase21 (
    .clk(clk), .enable(run & phase[21]), .test_enable(scan_en),
    .d({add_s[1], add_s[2]}),
    .q({u, v})
  );

  pcu_project_reg #(.WIDTH(50)) u_phase22 (
    .clk(clk), .enable(run & phase[22]), .test_enable(scan_en),
    .d({jc, jd}),
    .q({jc_1, jd_1})
  );

  pcu_project_reg #(.WIDTH(75)) u_phase24 (
    .clk(clk), .enable(run & phase[24]), .test_enable(scan_en),
    .d({add_s[0], add_s[1], add_s[2]}),
    .q({t00, t02, t11})
  );

  pcu_project_reg #(.WIDTH(25)) u_phase25 (
    .clk(clk), .enable(run & phase[25]), .test_enable(scan_en),
    .d(add_s[0]),
    .q(t12)
  );

  pcu_project_reg #(.WIDTH(25)) u_phase26 (
    .clk(clk), .enable(run & phase[26]), .test_enable(scan_en),
    .d(add_s[1]),
    .q(t01)
  );

  pcu_project_reg #(.WIDTH(75)) u_phase29 (
    .clk(clk), .enable(run & phase[29]), .test_enable(scan_en),
    .d({mul_p[0], mul_p[1], mul_p[2]}),
    .q({s00a, s00b, s11a})
  );

  pcu_project_reg #(.WIDTH(82)) u_phase30 (
    .clk(clk), .enable(run & phase[30]), .test_enable(scan_en),
    .d({mul_p[0], opacity_2, drop_2, depth_2, index_2}),
    .q({s11b, opacity_3, drop_3, depth_3, index_3})
  );

  pcu_project_reg #(.WIDTH(100)) u_phase31 (
    .clk(clk), .enable(run & phase[31]), .test_enable(scan_en),
    .d({mul_p[1], mul_p[2], u, v}),
    .q({s01a, s01b, u_1, v_1})
  );

  pcu_project_reg #(.WIDTH(25)) u_phase35 (
    .clk(clk), .enable(run & phase[35]), .test_enable(scan_en),
    .d(add_s[1]),
    .q(s00)
  );

  pcu_project_reg #(.WIDTH(25)) u_phase36 (
    .clk(clk), .enable(run & phase[36]), .test_enable(scan_en),
    .d(add_s[0]),
    .q(s11)
  );

  pcu_project_reg #(.WIDTH(25)) u_phase37 (
    .clk(clk), .enable(run & phase[37]), .test_enable(scan_en),
    .d(add_s[0]),
    .q(s01)
  );

  pcu_project_reg #(.WIDTH(57)) u_phase40 (
    .clk(clk), .enable(run & phase[40]), .test_enable(scan_en),
    .d({opacity_3, drop_3, depth_3, index_3}),
    .q({opacity_4, drop_4, depth_4, index_4})
  );

  pcu_project_reg #(.WIDTH(75)) u_phase41 (
    .clk(clk), .enable(run & phase[41]), .test_enable(scan_en),
    .d({add_s[0], u_1, v_1}),
    .q({p00, u_2, v_2})
  );

  pcu_project_reg #(.WIDTH(50)) u_phase42 (
    .clk(clk), .enable(run & phase[42]), .test_enable(scan_en),
    .d({add_s[0], add_s[1]}),
    .q({p11, sm})
  );

  pcu_project_reg #(.WIDTH(25)) u_phase43 (
    .clk(clk), .enable(run & phase[43]), .test_enable(scan_en),
    .d(mul_p[3]),
    .q(m2)
  );

  pcu_project_reg #(.WIDTH(25)) u_phase47 (
    .clk(clk), .enable(run & phase[47]), .test_enable(scan_en),
    .d(s01),
    .q(s01_1)
  );

  pcu_project_reg #(.WIDTH(25)) u_phase48 (
    .clk(clk), .enable(run & phase[48]), .test_enable(scan_en),
    .d(mul_p[3]),
    .q(m1)
  );

  pcu_project_reg #(.WIDTH(107)) u_phase50 (
    .clk(clk), .enable(run & phase[50]), .test_enable(scan_en),
    .d({mul_p[1], mul_p[2], opacity_4, drop_4, depth_4, index_4}),
    .q({m3, tp0, opacity_5, drop_5, depth_5, index_5})
  );

  pcu_project_reg #(.WIDTH(100)) u_phase51 (
    .clk(clk), .enable(run & phase[51]), .test_enable(scan_en),
    .d({mul_p[3], p00, u_2, v_2}),
    .q({tp1, p00_1, u_3, v_3})
  );

  pcu_project_reg #(.WIDTH(25)) u_phase52 (
    .clk(clk), .enable(run & phase[52]), .test_enable(scan_en),
    .d(p11),
    .q(p11_1)
  );

  pcu_project_reg #(.WIDTH(25)) u_phase55 (
    .clk(clk), .enable(run & phase[55]), .test_enable(scan_en),
    .d(add_s[2]),
    .q(det)
  );

  pcu_project_reg #(.WIDTH(25)) u_phase56 (
    .clk(clk), .enable(run & phase[56]), .test_enable(scan_en),
    .d(add_s[2]),
    .q(flo)
  );

  pcu_project_reg #(.WIDTH(43)) u_phase57 (
    .clk(clk), .enable(run & phase[57]), .test_enable(scan_en),
    .d({s01_1, mean_shift(u_3), mean_shift(v_3)}),
    .q({s01_2, mean_shift_x, mean_shift_y})
  );

  pcu_project_reg #(.WIDTH(56)) u_phase60 (
    .clk(clk), .enable(run & phase[60]), .test_enable(scan_en),
    .d({opacity_5, depth_5, index_5}),
    .q({opacity_6, depth_6, index_6})
  );

  pcu_project_reg #(.WIDTH(75)) u_phase61 (
    .clk(clk), .enable(run & phase[61]), .test_enable(scan_en),
    .d({p00_1, u_3, v_3}),
    .q({p00_2, u_4, v_4})
  );

  pcu_project_reg #(.WIDTH(25)) u_phase62 (
    .clk(clk), .enable(run & phase[62]), .test_enable(scan_en),
    .d(p11_1),
    .q(p11_2)
  );

  pcu_project_reg #(.WIDTH(75)) u_phase67 (
    .clk(clk), .enable(run & phase[67]), .test_enable(scan_en),
    .d({add_s[1], add_s[2], s01_2}),
    .q({xlo, xhi, s01_3})
  );

  pcu_project_reg #(.WIDTH(50)) u_phase68 (
    .clk(clk), .enable(run & phase[68]), .test_enable(scan_en),
    .d({add_s[1], add_s[2]}),
    .q({ylo, yhi})
  );

  pcu_project_reg #(.WIDTH(56)) u_phase70 (
    .clk(clk), .enable(run & phase[70]), .test_enable(scan_en),
    .d({opacity_6, depth_6, index_6}),
    .q({opacity_7, depth_7, index_7})
  );

  // Cutoff table, read for T p00 and T p11 and again for the tile cutoff
  logic [23:0] cutoff_rom;

  // Read at beat 4 (phase 44) and beat 5 (phase 75), so beat[0] selects
  pcu_cutoff_rom u_cutoff (.opacity(beat[0] ? opacity_7 : opacity_4), .cutoff(cutoff_rom));

  pcu_project_reg #(.WIDTH(24)) u_cutoff_early (
    .clk(clk), .enable(run & phase[44]), .test_enable(scan_en),
    .d(cutoff_rom),
    .q(cutoff_early)
  );

  pcu_project_reg #(.WIDTH(75)) u_phase74 (
    .clk(clk), .enable(run & phase[74]), .test_enable(scan_en),
    .d({mul_p[0], negate(mul_p[1]), mul_p[2]}),
    .q({ca, cb, cc})
  );

  // ==========================================================================
  // Operand selects, by issue phase
  // ==========================================================================

  // Multiplier 0
  always_comb begin
    mul_a[0] = '0;
    mul_b[0] = '0;
    if (phase[3]) begin
      mul_a[0] = fx;
      mul_b[0] = iz;
    end else if (phase[8]) begin
      mul_a[0] = ja;
      mul_b[0] = xz;
    end else if (phase[9]) begin
      mul_a[0] = jb;
      mul_b[0] = syy;
    end else if (phase[11]) begin
      mul_a[0] = fx;
      mul_b[0] = xz;
    end else if (phase[14]) begin
      mul_a[0] = jc;
      mul_b[0] = sxz_1;
    end else if (phase[25]) begin
      mul_a[0] = ja_1;
      mul_b[0] = t00;
    end else if (phase[26]) begin
      mul_a[0] = jd_1;
      mul_b[0] = t12;
    end else if (phase[70]) begin
      mul_a[0] = p11_2;
      mul_b[0] = idt;
    end
  end

  // Multiplier 1
  always_comb begin
    mul_a[1] = '0;
    mul_b[1] = '0;
    if (phase[3]) begin
      mul_a[1] = fy;
      mul_b[1] = iz;
    end else if (phase[8]) begin
      mul_a[1] = jb;
      mul_b[1] = yz;
    end else if (phase[9]) begin
      mul_a[1] = jb;
      mul_b[1] = syz;
    end else if (phase[11]) begin
      mul_a[1] = fy;
      mul_b[1] = yz;
    end else if (phase[14]) begin
      mul_a[1] = jc;
      mul_b[1] = szz_1;
    end else if (phase[25]) begin
      mul_a[1] = jc_1;
      mul_b[1] = t02;
    end else if (phase[27]) begin
      mul_a[1] = jb_1;
      mul_b[1] = t01;
    end else if (phase[46]) begin
      mul_a[1] = POINT3;
      mul_b[1] = sm;
    end else if (phase[70]) begin
      mul_a[1] = s01_3;
      mul_b[1] = idt;
    end
  end

  // Multiplier 2
  always_comb begin
    mul_a[2] = '0;
    mul_b[2] = '0;
    if (phase[3]) begin
      mul_a[2] = x;
      mul_b[2] = iz;
    end else if (phase[8]) begin
      mul_a[2] = ja;
      mul_b[2] = sxx;
    end else if (phase[9]) begin
      mul_a[2] = ja;
      mul_b[2] = sxy;
    end else if (phase[14]) begin
      mul_a[2] = jd;
      mul_b[2] = syz_1;
    end else if (phase[25]) begin
      mul_a[2] = jb_1;
      mul_b[2] = t11;
    end else if (phase[27]) begin
      mul_a[2] = jd_1;
      mul_b[2] = t02;
    end else if (phase[46]) begin
      mul_a[2] = {1'b0, cutoff_early};
      mul_b[2] = p00;
    end else if (phase[70]) begin
      mul_a[2] = p00_2;
      mul_b[2] = idt;
    end
  end

  // Multiplier 3
  always_comb begin
    mul_a[3] = '0;
    mul_b[3] = '0;
    if (phase[3]) begin
      mul_a[3] = y;
      mul_b[3] = iz;
    end else if (phase[8]) begin
      mul_a[3] = ja;
      mul_b[3] = sxz;
    end else if (phase[15]) begin
      mul_a[3] = jd;
      mul_b[3] = szz_1;
    end else if (phase[16]) begin
      mul_a[3] = jc;
      mul_b[3] = syz_1;
    end else if (phase[39]) begin
      mul_a[3] = s01;
      mul_b[3] = s01;
    end else if (phase[44]) begin
      mul_a[3] = p00;
      mul_b[3] = p11;
    end else if (phase[47]) begin
      mul_a[3] = {1'b0, cutoff_early};
      mul_b[3] = p11;
    end
  end

  // Adder 0
  always_comb begin
    add_a[0] = '0;
    add_b[0] = '0;
    if (phase[19]) begin
      add_a[0] = p00a;
      add_b[0] = p00b;
    end else if (phase[20]) begin
      add_a[0] = p12a;
      add_b[0] = p12b;
    end else if (phase[31]) begin
      add_a[0] = s11a;
      add_b[0] = s11b;
    end else if (phase[32]) begin
      add_a[0] = s01a;
      add_b[0] = s01b;
    end else if (phase[36]) begin
      add_a[0] = s00;
      add_b[0] = POINT3;
    end else if (phase[37]) begin
      add_a[0] = s11;
      add_b[0] = POINT3;
    end
  end

  // Adder 1
  always_comb begin
    add_a[1] = '0;
    add_b[1] = '0;
    if (phase[16]) begin
      add_a[1] = fxz;
      add_b[1] = cx;
    end else if (phase[19]) begin
      add_a[1] = p02a;
      add_b[1] = p02b;
    end else if (phase[21]) begin
      add_a[1] = p01a;
      add_b[1] = p01b;
    end else if (phase[30]) begin
      add_a[1] = s00a;
      add_b[1] = s00b;
    end else if (phase[37]) begin
      add_a[1] = s00;
      add_b[1] = s11;
    end else if (phase[62]) begin
      add_a[1] = u_4;
      add_b[1] = negate(rx);
    end else if (phase[63]) begin
      add_a[1] = v_4;
      add_b[1] = negate(ry);
    end
  end

  // Adder 2
  always_comb begin
    add_a[2] = '0;
    add_b[2] = '0;
    if (phase[16]) begin
      add_a[2] = fyy;
      add_b[2] = cy;
    end else if (phase[19]) begin
      add_a[2] = p11a;
      add_b[2] = p11b;
    end else if (phase[50]) begin
      add_a[2] = m1;
      add_b[2] = negate(m2);
    end else if (phase[51]) begin
      add_a[2] = m3;
      add_b[2] = POINT09;
    end else if (phase[62]) begin
      add_a[2] = u_4;
      add_b[2] = rx;
    end else if (phase[63]) begin
      add_a[2] = v_4;
      add_b[2] = ry;
    end
  end

  // ==========================================================================
  // Determinant floor, reciprocal and box half-widths
  // ==========================================================================

  // Compare first, select in the next cycle
  logic        det_not_less;
  logic [24:0] larger_of_det_floor;

  always_ff @(posedge clk) begin
    if (run && phase[57]) begin
      det_not_less <= order_key(det) >= order_key(flo);
    end
  end

  assign larger_of_det_floor = det_not_less
                             ? {det[24] | flo[24], det[23:0]}
                             : {det[24] | flo[24], flo[23:0]};

  pcu_project_reg #(.WIDTH(26)) u_dtf (
    .clk(clk), .enable(run & phase[58]), .test_enable(scan_en),
    .d({larger_of_det_floor, drop_5 | not_positive(p00_1) | not_positive(p11_1) | not_positive(larger_of_det_floor)}),
    .q({dtf, drop_late})
  );

  pcu_fp24_rcp u_rcp_det (
    .clk     (run_clk),
    .rst_n   (rst_n),
    .start   (phase[59]),
    .operand (dtf),
    .result  (idt)
  );

  pcu_fp24_sqrt u_sqrt_x (
    .clk     (run_clk),
    .rst_n   (rst_n),
    .start   (phase[51]),
    .operand (tp0),
    .result  (rx)
  );

  pcu_fp24_sqrt u_sqrt_y (
    .clk     (run_clk),
    .rst_n   (rst_n),
    .start   (phase[52]),
    .operand (tp1),
    .result  (ry)
  );

  // ==========================================================================
  // Format registers
  // ==========================================================================

  logic [10:0] xlo_floor, xhi_floor, ylo_floor, yhi_floor;
  logic [10:0] xlo_floor_q, xhi_floor_q, ylo_floor_q, yhi_floor_q;
  logic [23:0] magnitude_x_next, magnitude_y_next, magnitude_x, magnitude_y;
  logic [21:0] mean_x_next, mean_y_next, mean_x, mean_y;
  logic        drop_late_2;
  logic [7:0]  exponent_max_next, exponent_max;
  logic [23:0] cutoff_late;
  logic [CONIC_SCALED_W-1:0] conic_scaled_next, conic_scaled;
  logic [CONIC_MID_W-1:0]    conic_mid_next, conic_mid;
  logic [CONIC_W-1:0]        conic_next, conic;

  pcu_project_reg #(.WIDTH(49)) u_magnitude (
    .clk(clk), .enable(run & phase[60]), .test_enable(scan_en),
    .d({magnitude_x_next, magnitude_y_next, drop_late}),
    .q({magnitude_x, magnitude_y, drop_late_1})
  );

  pcu_project_reg #(.WIDTH(45)) u_mean (
    .clk(clk), .enable(run & phase[70]), .test_enable(scan_en),
    .d({mean_x_next, mean_y_next, drop_late_1}),
    .q({mean_x, mean_y, drop_late_2})
  );

  pcu_project_reg #(.WIDTH(22)) u_x_floor (
    .clk(clk), .enable(run & phase[70]), .test_enable(scan_en),
    .d({xlo_floor, xhi_floor}),
    .q({xlo_floor_q, xhi_floor_q})
  );

  pcu_project_reg #(.WIDTH(22)) u_y_floor (
    .clk(clk), .enable(run & phase[71]), .test_enable(scan_en),
    .d({ylo_floor, yhi_floor}),
    .q({ylo_floor_q, yhi_floor_q})
  );

  pcu_project_reg #(.WIDTH(32)) u_exponent_max (
    .clk(clk), .enable(run & phase[75]), .test_enable(scan_en),
    .d({exponent_max_next, cutoff_rom}),
    .q({exponent_max, cutoff_late})
  );

  pcu_project_reg #(.WIDTH(CONIC_SCALED_W)) u_conic_scaled (
    .clk(clk), .enable(run & phase[76]), .test_enable(scan_en),
    .d(conic_scaled_next),
    .q(conic_scaled)
  );

  pcu_project_reg #(.WIDTH(CONIC_MID_W)) u_conic_mid (
    .clk(clk), .enable(run & phase[77]), .test_enable(scan_en),
    .d(conic_mid_next),
    .q(conic_mid)
  );

  pcu_project_reg #(.WIDTH(CONIC_W)) u_conic (
    .clk(clk), .enable(run & phase[78]), .test_enable(scan_en),
    .d(conic_next),
    .q(conic)
  );

  // ==========================================================================
  // Tile formats
  // ==========================================================================

  // floor(value / 16) as {flag, negative, 9-bit count saturated at 511}
  function automatic logic [10:0] tile_floor(input logic [24:0] value);
    logic [15:0] significand;
    logic [15:0] shifted;
    logic [7:0]  exponent;
    exponent    = value[22:15];
    significand = {1'b1, value[14:0]};
    shifted     = significand >> (8'd146 - exponent);
    if (exponent == 8'd0) begin
      return {value[24], 10'd0};
    end else if (value[23]) begin
      return {value[24], 1'b1, 9'd0};
    end else if (exponent < 8'd131) begin
      return {value[24], 10'd0};
    end else if (exponent >= 8'd146 || shifted > 16'd511) begin
      return {value[24], 1'b0, 9'd511};
    end else begin
      return {value[24], 1'b0, shifted[8:0]};
    end
  endfunction

  // Mean shift count, three cycles ahead of the shift: {zero, integer,
  // too large, at the limit, count}
  function automatic logic [8:0] mean_shift(input logic [24:0] value);
    logic [7:0] exponent;
    logic [7:0] right;
    logic [7:0] left;
    exponent = value[22:15];
    right    = 8'd138 - exponent;
    left     = 8'd142 - exponent;
    if (exponent > 8'd142) begin
      return {1'b0, 1'b1, 1'b1, 1'b0, 5'd0};
    end else if (exponent >= 8'd138) begin
      return {1'b0, 1'b1, 1'b0, exponent == 8'd142, left[4:0]};
    end else begin
      return {exponent == 8'd0, 1'b0, 1'b0, 1'b0, (right > 8'd18) ? 5'd18 : right[4:0]};
    end
  endfunction

  // Mean in 1/16 pixel: {flag, out of range, sign, 20-bit truncated
  // magnitude, round up}; rounding and sign are applied together at phase 70
  function automatic logic [23:0] mean_magnitude(input logic [24:0] value, input logic [8:0] shift);
    logic [15:0] significand;
    logic [33:0] wide;
    logic [19:0] magnitude;
    logic        round_up;
    logic        too_large;
    significand = {1'b1, value[14:0]};
    wide        = {significand, 18'd0} >> shift[4:0];
    round_up    = wide[17] & ((|wide[16:0]) | wide[18]);
    magnitude   = 20'(wide[33:18]);
    too_large   = 1'b0;
    if (shift[8]) begin
      magnitude = 20'd0;
      round_up  = 1'b0;
    end else if (shift[7]) begin
      round_up = 1'b0;
      if (shift[6]) begin
        too_large = 1'b1;
      end else begin
        magnitude = 20'({significand, 4'd0} >> shift[4:0]);
        too_large = shift[5] & (~value[23] | (value[14:0] != 15'd0));
      end
    end
    return {value[24], too_large, value[23], magnitude, round_up};
  endfunction

  // -(m + r) is ~m + 1 - r, so one increment serves both signs
  function automatic logic [21:0] mean_fixed(input logic [23:0] magnitude);
    logic [19:0] folded;
    folded = magnitude[21] ? ~magnitude[20:1] : magnitude[20:1];
    return {magnitude[23:22], folded + {19'd0, magnitude[21] ^ magnitude[0]}};
  endfunction

  assign xlo_floor   = tile_floor(xlo);
  assign xhi_floor   = tile_floor(xhi);
  assign ylo_floor   = tile_floor(ylo);
  assign yhi_floor   = tile_floor(yhi);
  assign magnitude_x_next = mean_magnitude(u_3, mean_shift_x);
  assign magnitude_y_next = mean_magnitude(v_3, mean_shift_y);
  assign mean_x_next      = mean_fixed(magnitude_x);
  assign mean_y_next      = mean_fixed(magnitude_y);

  // Conic, first step: shared exponent, shift counts, cutoff scale
  logic [7:0]  exponent_a;
  logic [7:0]  exponent_b;
  logic [7:0]  exponent_c;
  logic [7:0]  shift_a;
  logic [7:0]  shift_b;
  logic [7:0]  shift_c;

  assign exponent_a = ca[22:15];
  assign exponent_b = cb[22:15];
  assign exponent_c = cc[22:15];

  always_comb begin
    exponent_max_next = exponent_a;
    if (exponent_b > exponent_max_next) begin
      exponent_max_next = exponent_b;
    end
    if (exponent_c > exponent_max_next) begin
      exponent_max_next = exponent_c;
    end
  end

  always_comb begin
    shift_a = exponent_max - exponent_a;
    shift_b = exponent_max - exponent_b;
    shift_c = exponent_max - exponent_c;
  end

  function automatic logic [4:0] clamp_shift(input logic [7:0] shift);
    return (shift > 8'd31) ? 5'd31 : shift[4:0];
  endfunction

  // K = T 2^(24-e) = sigT 2^s with s = eT - e + 9
  assign conic_scaled_next = {
    ca[24] | cb[24] | cc[24],
    {exponent_a != 8'd0, ca[14:0]},
    {exponent_b != 8'd0, cb[14:0]},
    {exponent_c != 8'd0, cc[14:0]},
    clamp_shift(shift_a),
    clamp_shift(shift_b),
    clamp_shift(shift_c),
    cb[23],
    {2'b00, cutoff_late[22:15]} - {2'b00, exponent_max} + 10'd9
  };

  // Conic, second step: shifts; b and the cutoff keep their rounding bit
  logic        scaled_flag;
  logic [15:0] scaled_a;
  logic [15:0] scaled_b;
  logic [15:0] scaled_c;
  logic [4:0]  scaled_shift_a;
  logic [4:0]  scaled_shift_b;
  logic [4:0]  scaled_shift_c;
  logic        scaled_b_negative;
  logic [9:0]  cutoff_scale;

  assign {scaled_flag, scaled_a, scaled_b, scaled_c, scaled_shift_a, scaled_shift_b, scaled_shift_c,
          scaled_b_negative, cutoff_scale} = conic_scaled;

  logic [16:0] floor_a;
  logic [16:0] floor_c;
  logic [35:0] wide_b;
  logic        round_b;
  logic [17:0] cutoff_t;
  logic        cutoff_round;
  logic [5:0]  cutoff_shift;
  logic [7:0]  cutoff_right;
  logic [36:0] cutoff_wide;

  always_comb begin
    floor_a = {scaled_a, 1'b0} >> scaled_shift_a;
    floor_c = {scaled_c, 1'b0} >> scaled_shift_c;
    wide_b  = {1'b0, scaled_b, 1'b0, 18'd0} >> scaled_shift_b;
    round_b = wide_b[17] & ((|wide_b[16:0]) | wide_b[18]);
  end

  always_comb begin
    cutoff_right = 8'd0;
    cutoff_wide  = '0;
    cutoff_round = 1'b0;
    if (!cutoff_scale[9] && cutoff_scale > 10'd65) begin
      cutoff_t     = 18'h3ffff;
      cutoff_shift = 6'd63;
    end else if (!cutoff_scale[9] && cutoff_scale >= 10'd2) begin
      cutoff_t     = {1'b1, cutoff_late[14:0], 2'b00};
      cutoff_shift = 6'(cutoff_scale - 10'd2);
    end else begin
      cutoff_right = (cutoff_scale[9] && cutoff_scale < 10'h3ef) ? 8'd19 : 8'(10'd2 - cutoff_scale);
      cutoff_wide  = {1'b1, cutoff_late[14:0], 2'b00, 19'd0} >> cutoff_right;
      cutoff_t     = cutoff_wide[36:19];
      cutoff_round = |cutoff_wide[18:0];
      cutoff_shift = 6'd0;
    end
  end

  assign conic_mid_next = {scaled_flag, floor_a, floor_c, wide_b[35:18], round_b, scaled_b_negative,
                           cutoff_t, cutoff_round, cutoff_shift};

  // Conic, third step: tile values; -(m + r) is ~m + 1 - r
  logic        mid_flag;
  logic [16:0] mid_floor_a;
  logic [16:0] mid_floor_c;
  logic [17:0] mid_truncated_b;
  logic        mid_round_b;
  logic        mid_b_negative;
  logic [17:0] mid_t;
  logic        mid_t_round;
  logic [5:0]  mid_sh;
  logic [17:0] tile_a;
  logic [17:0] tile_b;
  logic [17:0] tile_c;

  assign {mid_flag, mid_floor_a, mid_floor_c, mid_truncated_b, mid_round_b, mid_b_negative,
          mid_t, mid_t_round, mid_sh} = conic_mid;

  always_comb begin
    tile_a = 18'(mid_floor_a - 17'd1);
    tile_c = 18'(mid_floor_c - 17'd1);
    tile_b = (mid_b_negative ? ~mid_truncated_b : mid_truncated_b) + {17'd0, mid_b_negative ^ mid_round_b};
    if (mid_floor_a <= 17'd1 || mid_floor_c <= 17'd1) begin
      tile_a = 18'd0;
      tile_b = 18'd0;
      tile_c = 18'd0;
    end
  end

  assign conic_next = {mid_flag, tile_a, tile_b, tile_c, mid_t + {17'd0, mid_t_round}, mid_sh};

  // ==========================================================================
  // Culls and output
  // ==========================================================================

  logic        conic_flag;
  logic [17:0] out_a;
  logic [17:0] out_b;
  logic [17:0] out_c;
  logic [17:0] out_t;
  logic [5:0]  out_sh;
  logic        non_finite;
  logic        screen_cull;
  logic        range_out;
  logic        keep;
  logic        range_only;
  logic [7:0]  tile_x0;
  logic [7:0]  tile_x1;
  logic [7:0]  tile_y0;
  logic [7:0]  tile_y1;
  pcu_pkg::proj_t record;

  assign {conic_flag, out_a, out_b, out_c, out_t, out_sh} = conic;

  assign non_finite = conic_flag | xlo_floor_q[10] | xhi_floor_q[10] | ylo_floor_q[10]
                    | yhi_floor_q[10] | mean_x[21] | mean_y[21];

  assign screen_cull = screen_empty
                     | xhi_floor_q[9] | (~xlo_floor_q[9] & (xlo_floor_q[8:0] > {1'b0, last_column}))
                     | yhi_floor_q[9] | (~ylo_floor_q[9] & (ylo_floor_q[8:0] > {1'b0, last_row}));

  assign range_out  = mean_x[20] | mean_y[20];
  assign keep       = ~non_finite & ~drop_late_2 & ~screen_cull & ~range_out;
  assign range_only = ~non_finite & ~drop_late_2 & ~screen_cull & range_out;

  assign tile_x0 = xlo_floor_q[9] ? 8'd0 : xlo_floor_q[7:0];
  assign tile_x1 = (xhi_floor_q[8:0] > {1'b0, last_column}) ? last_column : xhi_floor_q[7:0];
  assign tile_y0 = ylo_floor_q[9] ? 8'd0 : ylo_floor_q[7:0];
  assign tile_y1 = (yhi_floor_q[8:0] > {1'b0, last_row}) ? last_row : yhi_floor_q[7:0];

  always_comb begin
    record.index = index_7;
    record.depth = depth_7;
    record.sh    = out_sh;
    record.t     = out_t;
    record.c     = out_c;
    record.b     = out_b;
    record.a     = out_a;
    record.my    = mean_y[19:0];
    record.mx    = mean_x[19:0];
    record.ty1   = tile_y1;
    record.ty0   = tile_y0;
    record.tx1   = tile_x1;
    record.tx0   = tile_x0;
  end

  pcu_project_reg #(.WIDTH($bits(pcu_pkg::proj_t))) u_out_data (
    .clk         (clk),
    .enable      (run & phase[LAST_PHASE] & keep),
    .test_enable (scan_en),
    .d           (record),
    .q           (out_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      range_cull <= 1'b0;
    end else begin
      if (run && phase[LAST_PHASE] && keep) begin
        out_valid <= 1'b1;
      end else if (out_ready && !stall) begin
        out_valid <= 1'b0;
      end
      range_cull <= run & phase[LAST_PHASE] & range_only;
    end
  end

  assign busy = in_valid | (|window_valid) | out_valid;

endmodule
