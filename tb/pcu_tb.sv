// ============================================================================
// pcu_tb.sv : self-checking top-level testbench for pcu_top
// ============================================================================

`timescale 1ns / 1ps

module pcu_tb;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [15:0] ADDR_ID          = 16'h0000;
  localparam logic [15:0] ADDR_STATUS      = 16'h0004;
  localparam logic [15:0] ADDR_COMMIT      = 16'h0008;
  localparam logic [15:0] ADDR_FX          = 16'h0010;
  localparam logic [15:0] ADDR_CX          = 16'h0018;
  localparam logic [15:0] ADDR_NEAR        = 16'h0020;
  localparam logic [15:0] ADDR_SCREEN      = 16'h0024;
  localparam logic [15:0] ADDR_RANGE_CULLS = 16'h0028;

  localparam logic [31:0] ID_VALUE    = 32'h5043_5501;
  localparam logic [31:0] SCREEN_MASK = 32'h1FFF_1FFF;

  // FX, FY, CX, CY, NEAR and SCREEN sit at 0x10 + 4 * i
  localparam int CONFIG_WORDS = 6;

  // ==========================================================================
  // Limits and encodings
  // ==========================================================================

  localparam int CASES             = 17;
  localparam int CASE_WORKLOAD     = 0;
  localparam int CASE_RANDOM       = 1;
  localparam int CASE_EXTREMES     = 2;
  localparam int CASE_CAMERA_A     = 3;
  localparam int CASE_CAMERA_B     = 4;
  localparam int CASE_BIGBOX       = 5;
  localparam int CASE_BACKPRESSURE = 6;
  localparam int CASE_SCREEN4096   = 7;
  localparam int CASE_SCREEN_CLAMP = 8;
  localparam int CASE_TILES        = 9;
  localparam int CASE_CUTOFF       = 10;
  localparam int CASE_NEAR_MISS    = 11;
  localparam int CASE_GRANT        = 12;
  localparam int CASE_RANGE_CULLS  = 13;
  localparam int CASE_GRANT_RETIRE = 14;
  localparam int CASE_STREAM_ROWS3 = 15;
  localparam int CASE_STREAM_ROWS4 = 16;

  localparam int MAX_GAUSSIANS = 16384;
  localparam int MAX_KEYS      = 1 << 19;
  localparam int MAX_WRITES    = 64;
  localparam int MAX_SLOTS     = 4096;

  localparam int EXPECT_EXACT  = 0;
  localparam int EXPECT_EITHER = 1;
  localparam int EXPECT_SUBSET = 2;

  localparam int CORE_RESET_CYCLES = 24;
  localparam int CFG_RESET_CYCLES  = 8;

  // clk cycles after a core reset before the status crossing may load a new count
  localparam int SNAPSHOT_QUIET = 16;

  // Gaussians offered while the initial resets are held
  localparam int START_GAUSSIANS = 4;

  // clk cycles between Gaussians at the sustained rate
  localparam int BEAT_CYCLES = 10;

  // edges after a reset input falls during which a port may still complete a transfer
  localparam int RESET_EDGES = 3;

  localparam int REG_TIMEOUT   = 20000;
  localparam int RANGE_SETTLE  = 40;
  localparam int DRAIN_QUIET   = 64;
  localparam int ACCEPT_QUIET  = 120;
  localparam int RELEASE_QUIET = 200;

  // ==========================================================================
  // Ports of the design
  // ==========================================================================

  logic         clk;
  logic         cfg_clk;
  logic         rst_n;
  logic         cfg_rst_n;
  logic         gin_valid;
  logic         gin_ready;
  logic [319:0] gin_data;
  logic         reg_req;
  logic         reg_we;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [3:0]   key_valid;
  logic [3:0]   key_ready;
  logic [255:0] key_data;
  logic         color_in_valid;
  logic [255:0] color_in_data;
  logic         color_out_valid;
  logic [255:0] color_out_data;
  logic         scan_en;
  logic [16:0]  scan_in;
  logic [16:0]  scan_out;

  pcu_top dut (
    .clk             (clk),
    .cfg_clk         (cfg_clk),
    .rst_n           (rst_n),
    .cfg_rst_n       (cfg_rst_n),
    .gin_valid       (gin_valid),
    .gin_ready       (gin_ready),
    .gin_data        (gin_data),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .key_valid       (key_valid),
    .key_ready       (key_ready),
    .key_data        (key_data),
    .color_in_valid  (color_in_valid),
    .color_in_data   (color_in_data),
    .color_out_valid (color_out_valid),
    .color_out_data  (color_out_data),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ==========================================================================
  // Color bus and port checkers
  // ==========================================================================

  logic   color_sparse;
  longint color_words;
  logic   armed_core;
  logic   armed_cfg;

  pcu_tb_color color (
    .clk             (clk),
    .sparse          (color_sparse),
    .drive           (clk_drive),
    .color_in_valid  (color_in_valid),
    .color_in_data   (color_in_data),
    .color_out_valid (color_out_valid),
    .color_out_data  (color_out_data),
    .color_words     (color_words)
  );

  pcu_tb_ports ports (
    .clk        (clk),
    .cfg_clk    (cfg_clk),
    .rst_n      (rst_n),
    .cfg_rst_n  (cfg_rst_n),
    .armed_core (armed_core),
    .armed_cfg  (armed_cfg),
    .gin_valid  (gin_valid),
    .gin_ready  (gin_ready),
    .key_valid  (key_valid),
    .key_ready  (key_ready),
    .key_data   (key_data),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_out   (scan_out)
  );

  pcu_tb_crossbar crossbar (
    .clk       (clk),
    .key_valid (key_valid),
    .key_ready (key_ready),
    .key_data  (key_data)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  // run settings
  string  test_name;
  int     seed;
  int     tile_rows;
  real    clk_period;
  real    cfg_period;
  real    clk_drive;
  real    cfg_drive;
  bit     clk_stop;
  bit     clk_park;
  bit     cfg_stop;
  bit     cfg_park;
  longint watchdog_cycles;
  int     errors;

  // cycle counts
  longint cycle;
  int     cfg_high_edges;

  // test vectors
  logic [319:0] gin_mem       [MAX_GAUSSIANS];
  logic [31:0]  count_mem     [MAX_GAUSSIANS];
  logic [63:0]  key_mem       [MAX_KEYS];
  int           expect_first  [MAX_GAUSSIANS];
  int           gaussian_case [MAX_GAUSSIANS];
  int           case_header      [CASES];
  int           case_loaded      [CASES];
  int           case_first       [CASES];
  int           case_gaussians   [CASES];
  int           case_keys        [CASES];
  int           case_writes      [CASES];
  longint       case_range_culls [CASES];
  logic [31:0]  case_config      [CASES][CONFIG_WORDS];
  int           gaussians_loaded;
  int           keys_loaded;

  // scoreboard
  int          slot_gaussian     [MAX_SLOTS];
  int          slot_other        [MAX_SLOTS];
  int          slot_mode         [MAX_SLOTS];
  longint      slot_accept_cycle [MAX_SLOTS];
  realtime     slot_accept_time  [MAX_SLOTS];
  int          slot_order        [MAX_SLOTS];
  logic [1:0]  slot_match        [MAX_SLOTS];
  logic [63:0] slot_keys         [MAX_SLOTS][$];
  int          slot_by_index     [int];
  int          slots;
  int          accepted;
  longint      accepted_total;
  longint      keys_received;
  longint      bank_keys [4];
  longint      first_accept_cycle;
  longint      last_accept_cycle;
  longint      last_key_cycle;

  // Gaussian input and key ports
  int     offer_queue [$];
  int     gin_current;
  int     gin_gap;
  int     gin_gap_max;
  int     gin_gap_zero;
  bit     gin_random;
  bit     gin_withdraw;
  bit     gin_idle_random;
  bit     ready_random;
  int     ready_percent [4];
  bit     key_monitor_on;
  bit     traffic_done;

  // register port
  bit          reg_random;
  realtime     reg_free_time;
  realtime     last_ack_time;
  int          reg_latency;
  logic [31:0] shadow_model [CONFIG_WORDS];
  int          active_case;
  int          reset_case;

  // resets
  longint  core_reset_cycle;
  realtime cfg_release_time;
  int      resets_done;

  // Gaussians picked for reset scenarios
  int usable_b [$];
  int usable_r [$];
  int rotate;
  int zero_key [$];

  // Gaussians that met the configuration committed before both resets
  int older_seen;
  int older_seen_total;

  // commit times of the camera run
  realtime switch_ack  [2];
  realtime switch_idle [2];

  // Both crossings as seen inside the design. Only the own bench
  // (pcu_tb_own) sets these, so test=crossing and test=cfg_crossing run there
  // alone.
  bit       probe_live;
  bit       probe_request;
  bit [2:0] probe_apply;

  // point of a sweep, for the own bench's messages
  string point_label;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) begin
      clk_period = 1.0;
    end
    if (!$value$plusargs("cfg_period_ns=%f", cfg_period)) begin
      cfg_period = 5.0;
    end
    clk_drive = 0.1 * clk_period;
    cfg_drive = 0.2 * cfg_period;
    clk     = 1'b0;
    cfg_clk = 1'b0;
    fork
      forever begin
        #(clk_period / 2.0);
        // a stopped clock parks low
        if (clk || !(clk_stop || clk_park)) begin
          clk = ~clk;
        end
        // a parked clock rises again half a period after the park ends
        if (clk_park && !clk) begin
          wait (!clk_park);
        end
      end
      begin
        // keeps cfg_clk edges clear of clk edges
        #(0.23 * clk_period);
        forever begin
          #(cfg_period / 2.0);
          if (cfg_clk || !(cfg_stop || cfg_park)) begin
            cfg_clk = ~cfg_clk;
          end
          // a parked clock rises again half a period after the park ends
          if (cfg_park && !cfg_clk) begin
            wait (!cfg_park);
          end
        end
      end
    join
  end

  // ==========================================================================
  // Reporting
  // ==========================================================================

  task automatic fail(input string message);
    errors = errors + 1;
    if (errors <= 40) begin
      $display("ERROR %s cycle %0d (%0t): %s", test_name, cycle, $realtime, message);
    end
  endtask

  // Ends the run at the end of this time step; the caller goes no further.
  task automatic fatal(input string message);
    fail(message);
    $display("BENCH FAIL");
    $finish;
    forever #1000;
  endtask

  task automatic note(input string message);
    $display("note %s cycle %0d: %s", test_name, cycle, message);
  endtask

  // ==========================================================================
  // Test vectors
  // ==========================================================================

  function automatic string case_name(input int c);
    case (c)
      CASE_WORKLOAD:     return "workload";
      CASE_RANDOM:       return "random";
      CASE_EXTREMES:     return "extremes";
      CASE_CAMERA_A:     return "camera_a";
      CASE_CAMERA_B:     return "camera_b";
      CASE_BIGBOX:       return "bigbox";
      CASE_BACKPRESSURE: return "backpressure";
      CASE_SCREEN4096:   return "screen4096";
      CASE_SCREEN_CLAMP: return "screen_clamp";
      CASE_TILES:        return "tiles";
      CASE_CUTOFF:       return "cutoff";
      CASE_NEAR_MISS:    return "near_miss";
      CASE_GRANT:        return "grant";
      CASE_RANGE_CULLS:  return "range_culls";
      CASE_GRANT_RETIRE: return "grant_retire";
      CASE_STREAM_ROWS3: return "stream_rows3";
      CASE_STREAM_ROWS4: return "stream_rows4";
      default:           return "unknown";
    endcase
  endfunction

  function automatic string case_prefix(input int c);
    return {"tests/cases/", case_name(c)};
  endfunction

  function automatic logic [31:0] reset_value(input int i);
    case (i)
      0:       return 32'h4448_0000;
      1:       return 32'h4448_0000;
      2:       return 32'h4470_0000;
      3:       return 32'h4407_0000;
      4:       return 32'h3E4C_CCCD;
      default: return 32'h0438_0780;
    endcase
  endfunction

  function automatic bit same_config(input int c1, input int c2);
    for (int i = 0; i < CONFIG_WORDS; i++) begin
      if (case_config[c1][i] != case_config[c2][i]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit reset_config(input int c);
    for (int i = 0; i < CONFIG_WORDS; i++) begin
      if (case_config[c][i] != reset_value(i)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Integer part of a non-negative FP32 value below 2^31. Verilator's
  // $bitstoshortreal returns 0, so the word is decoded here.
  function automatic int fp32_floor(input logic [31:0] word);
    int     shift;
    longint significand;
    if (word[30:23] == 8'd0) begin
      return 0;
    end
    shift       = int'(word[30:23]) - 150;
    significand = longint'({1'b1, word[22:0]});
    return int'(shift >= 0 ? significand << shift : significand >> -shift);
  endfunction

  function automatic int count_of(input int g);
    return g < 0 ? 0 : int'(count_mem[g]);
  endfunction

  function automatic int index_of(input int g);
    return int'(gin_mem[g][319:296]);
  endfunction

  // Summary and register writes of one case
  task automatic load_header(input int c);
    logic [31:0] summary [4];
    logic [47:0] writes [MAX_WRITES];
    string       prefix;
    int          offset;

    if (case_header[c] != 0) begin
      return;
    end
    prefix = case_prefix(c);
    foreach (summary[i]) begin
      summary[i] = '1;
    end
    $readmemh({prefix, "_sum.hex"}, summary);
    if (summary[0] === '1 || summary[1] === '1 || summary[2] === '1 || summary[3] === '1) begin
      fatal($sformatf("cannot read %s_sum.hex", prefix));
    end
    case_writes[c]      = int'(summary[0]);
    case_gaussians[c]   = int'(summary[1]);
    case_keys[c]        = int'(summary[2]);
    case_range_culls[c] = longint'(summary[3]);
    if (case_writes[c] > MAX_WRITES) begin
      fatal($sformatf("case %s has %0d register writes, the bench holds %0d", case_name(c), case_writes[c], MAX_WRITES));
    end

    for (int i = 0; i < CONFIG_WORDS; i++) begin
      case_config[c][i] = reset_value(i);
    end
    if (case_writes[c] > 0) begin
      foreach (writes[i]) begin
        writes[i] = '1;
      end
      $readmemh({prefix, "_cfg.hex"}, writes);
      if (writes[case_writes[c] - 1] === '1) begin
        fatal($sformatf("cannot read %0d words from %s_cfg.hex", case_writes[c], prefix));
      end
      for (int w = 0; w < case_writes[c]; w++) begin
        offset = int'(writes[w][47:34]) - int'(ADDR_FX[15:2]);
        if (offset < 0 || offset >= CONFIG_WORDS) begin
          fatal($sformatf("case %s writes address %04h, which holds no configuration", case_name(c), writes[w][47:32]));
        end else if (offset == CONFIG_WORDS - 1) begin
          case_config[c][offset] = writes[w][31:0] & SCREEN_MASK;
        end else begin
          case_config[c][offset] = writes[w][31:0];
        end
      end
    end
    case_header[c] = 1;
  endtask

  // Gaussians, counts and expected keys of one case
  task automatic load_case(input int c);
    string       prefix;
    int          first;
    int          key_first;
    int          total;
    int          index;
    int          previous_index;
    int          listed;
    int          g;
    int          position [int];
    int          length [int];
    int          seen [int];
    logic [63:0] previous;

    load_header(c);
    if (case_loaded[c] != 0) begin
      return;
    end
    prefix    = case_prefix(c);
    first     = gaussians_loaded;
    key_first = keys_loaded;
    if (first + case_gaussians[c] + 1 > MAX_GAUSSIANS || key_first + case_keys[c] + 1 > MAX_KEYS) begin
      fatal($sformatf("case %s does not fit the bench's vector memories", case_name(c)));
    end

    for (int i = first; i <= first + case_gaussians[c]; i++) begin
      gin_mem[i]   = '1;
      count_mem[i] = '1;
    end
    for (int k = key_first; k <= key_first + case_keys[c]; k++) begin
      key_mem[k] = '1;
    end
    if (case_gaussians[c] > 0) begin
      $readmemh({prefix, "_gin.hex"}, gin_mem, first);
      $readmemh({prefix, "_count.hex"}, count_mem, first);
      if (gin_mem[first + case_gaussians[c] - 1] === '1 || count_mem[first + case_gaussians[c] - 1] === '1) begin
        fatal($sformatf("%s_gin.hex or _count.hex holds fewer than %0d words", prefix, case_gaussians[c]));
      end
      if (gin_mem[first + case_gaussians[c]] !== '1 || count_mem[first + case_gaussians[c]] !== '1) begin
        fatal($sformatf("%s_gin.hex or _count.hex holds more than %0d words", prefix, case_gaussians[c]));
      end
    end
    if (case_keys[c] > 0) begin
      $readmemh({prefix, "_keys.hex"}, key_mem, key_first);
      if (key_mem[key_first + case_keys[c] - 1] === '1 || key_mem[key_first + case_keys[c]] !== '1) begin
        fatal($sformatf("%s_keys.hex does not hold %0d keys", prefix, case_keys[c]));
      end
    end

    // keys grouped by index and strictly ascending within it
    previous_index = -1;
    for (int k = key_first; k < key_first + case_keys[c]; k++) begin
      index = int'(key_mem[k][23:0]);
      if (k > key_first) begin
        previous = key_mem[k - 1];
        if ({key_mem[k][23:0], key_mem[k][63:24]} <= {previous[23:0], previous[63:24]}) begin
          fatal($sformatf("%s_keys.hex is out of order or repeats a key at line %0d", prefix, k - key_first + 1));
        end
      end
      if (index != previous_index) begin
        position[index] = k;
        length[index]   = 0;
      end
      length[index]  = length[index] + 1;
      previous_index = index;
    end

    // each Gaussian's keys agree with its count
    total = 0;
    for (int i = 0; i < case_gaussians[c]; i++) begin
      g     = first + i;
      index = index_of(g);
      if (seen.exists(index)) begin
        fatal($sformatf("case %s uses index %06h twice", case_name(c), index));
      end
      seen[index]      = 1;
      gaussian_case[g] = c;
      expect_first[g]  = position.exists(index) ? position[index] : key_first;
      listed           = length.exists(index) ? length[index] : 0;
      if (listed != int'(count_mem[g])) begin
        fatal($sformatf("case %s Gaussian %0d: %0d keys listed, the count file says %0d", case_name(c), i, listed, count_mem[g]));
      end
      total = total + listed;
    end
    if (total != case_keys[c]) begin
      fatal($sformatf("case %s: the counts add up to %0d keys, the key file holds %0d", case_name(c), total, case_keys[c]));
    end

    case_first[c]    = first;
    gaussians_loaded = first + case_gaussians[c];
    keys_loaded      = key_first + case_keys[c];
    case_loaded[c]   = 1;
    $display("case %s: %0d Gaussians, %0d keys, %0d register writes, %0d range culls", case_name(c),
             case_gaussians[c], case_keys[c], case_writes[c], case_range_culls[c]);
  endtask

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  task automatic clear_segment();
    for (int s = 0; s < slots; s++) begin
      slot_keys[s].delete();
    end
    slot_by_index.delete();
    offer_queue.delete();
    slots              = 0;
    accepted           = 0;
    first_accept_cycle = -1;
    last_accept_cycle  = -1;
  endtask

  task automatic add_offer(input int g, input int other, input int mode);
    int s;
    int index;
    index = index_of(g);
    if (slots >= MAX_SLOTS) begin
      fatal("more Gaussians in one segment than the bench holds");
    end
    if (slot_by_index.exists(index)) begin
      fatal($sformatf("the bench offered index %06h twice in one segment", index));
    end
    s                    = slots;
    slots                = slots + 1;
    slot_gaussian[s]     = g;
    slot_other[s]        = other;
    slot_mode[s]         = mode;
    slot_accept_cycle[s] = -1;
    slot_accept_time[s]  = 0;
    slot_order[s]        = -1;
    slot_match[s]        = 2'b00;
    slot_keys[s].delete();
    slot_by_index[index] = s;
    offer_queue.push_back(s);
  endtask

  task automatic offer_range(input int c, input int first, input int count, input int other_case, input int mode);
    for (int i = first; i < first + count; i++) begin
      add_offer(case_first[c] + i, other_case >= 0 ? case_first[other_case] + i : -1, mode);
    end
  endtask

  task automatic record_accept(input int s);
    slot_accept_cycle[s] = cycle;
    slot_accept_time[s]  = $realtime;
    slot_order[s]        = accepted;
    accepted             = accepted + 1;
    accepted_total       = accepted_total + 1;
    if (first_accept_cycle < 0) begin
      first_accept_cycle = cycle;
    end
    last_accept_cycle = cycle;
  endtask

  task automatic receive_key(input logic [63:0] key, input int bank);
    int s;
    int index;
    index           = int'(key[23:0]);
    keys_received   = keys_received + 1;
    bank_keys[bank] = bank_keys[bank] + 1;
    last_key_cycle  = cycle;
    if (!slot_by_index.exists(index)) begin
      fail($sformatf("key %016h on port %0d carries index %06h, which belongs to no Gaussian in flight", key, bank, key[23:0]));
      return;
    end
    s = slot_by_index[index];
    if (slot_accept_cycle[s] < 0 || slot_accept_cycle[s] >= cycle) begin
      fail($sformatf("key %016h on port %0d arrived before its Gaussian was accepted", key, bank));
    end else if (core_reset_cycle >= 0 && slot_accept_cycle[s] < core_reset_cycle + RESET_EDGES
                 && cycle >= core_reset_cycle + RESET_EDGES) begin
      fail($sformatf("key %016h on port %0d belongs to a Gaussian accepted at cycle %0d, before the core reset at cycle %0d",
                     key, bank, slot_accept_cycle[s], core_reset_cycle));
    end
    slot_keys[s].push_back(key);
  endtask

  function automatic bit slot_settled(input int s);
    int n;
    n = slot_keys[s].size();
    if (slot_accept_cycle[s] < 0) begin
      return 1'b0;
    end
    case (slot_mode[s])
      EXPECT_EXACT:  return n >= count_of(slot_gaussian[s]);
      EXPECT_EITHER: return n >= count_of(slot_gaussian[s]) || n >= count_of(slot_other[s]);
      default:       return 1'b1;
    endcase
  endfunction

  // Multiset difference of a slot's sorted keys and a Gaussian's expected keys
  task automatic diff_keys(input int s, input int g, input bit report, output int missing, output int extra);
    int          i;
    int          j;
    int          expected;
    int          received;
    logic [63:0] want;
    logic [63:0] got;
    i        = 0;
    j        = 0;
    missing  = 0;
    extra    = 0;
    expected = count_of(g);
    received = slot_keys[s].size();
    while (i < expected || j < received) begin
      want = (i < expected) ? key_mem[expect_first[g] + i] : '1;
      got  = (j < received) ? slot_keys[s][j] : '1;
      if (j >= received || (i < expected && want < got)) begin
        missing = missing + 1;
        if (report && missing <= 4) begin
          $display("    missing    %016h (row %0d column %0d)", want, want[63:56], want[55:48]);
        end
        i = i + 1;
      end else if (i >= expected || got < want) begin
        extra = extra + 1;
        if (report && extra <= 4) begin
          $display("    unexpected %016h (row %0d column %0d)", got, got[63:56], got[55:48]);
        end
        j = j + 1;
      end else begin
        i = i + 1;
        j = j + 1;
      end
    end
  endtask

  function automatic string slot_label(input int s);
    int g;
    g = slot_gaussian[s];
    return $sformatf("case %s Gaussian %0d (index %06h, accepted at cycle %0d)", case_name(gaussian_case[g]),
                     g - case_first[gaussian_case[g]], index_of(g), slot_accept_cycle[s]);
  endfunction

  task automatic report_slot(input int s, input int g, input string what);
    int missing;
    int extra;
    fail($sformatf("%s: %s expects %0d keys under the %s configuration, received %0d", what, slot_label(s),
                   count_of(g), case_name(gaussian_case[g]), slot_keys[s].size()));
    if (errors <= 40) begin
      diff_keys(s, g, 1'b1, missing, extra);
      $display("    %0d missing, %0d unexpected or duplicated", missing, extra);
    end
  endtask

  task automatic check_segment(input string label);
    int missing;
    int extra;
    int missing_other;
    int extra_other;
    int whole;
    int cut;
    whole = 0;
    cut   = 0;
    for (int s = 0; s < slots; s++) begin
      if (slot_accept_cycle[s] < 0) begin
        continue;
      end
      slot_keys[s].sort();
      diff_keys(s, slot_gaussian[s], 1'b0, missing, extra);
      slot_match[s][0] = (missing == 0 && extra == 0);
      if (slot_other[s] >= 0) begin
        diff_keys(s, slot_other[s], 1'b0, missing_other, extra_other);
        slot_match[s][1] = (missing_other == 0 && extra_other == 0);
      end
      case (slot_mode[s])
        EXPECT_EXACT: begin
          if (!slot_match[s][0]) begin
            report_slot(s, slot_gaussian[s], label);
          end
        end
        EXPECT_EITHER: begin
          if (slot_match[s] == 2'b00) begin
            report_slot(s, slot_gaussian[s], {label, ", matches neither configuration"});
            report_slot(s, slot_other[s], {label, ", matches neither configuration"});
          end
        end
        default: begin
          if (extra != 0) begin
            report_slot(s, slot_gaussian[s], {label, ", cut by a core reset, has keys beyond the expected ones"});
          end
        end
      endcase
      if (slot_mode[s] == EXPECT_SUBSET) begin
        cut = cut + 1;
      end else begin
        whole = whole + 1;
      end
    end
    $display("checked %s: %0d Gaussians whole, %0d cut by a reset, %0d keys so far", label, whole, cut, keys_received);
  endtask

  // Slots that may match either configuration, the primary one being the
  // newer: in acceptance order none may match only the older one after one
  // has matched only the newer one, or after STATUS showed the transfer done.
  task automatic check_one_switch(input string label, input realtime idle_time);
    int first_new;
    int s;
    first_new = -1;
    older_seen = 0;
    for (int k = 0; k < accepted; k++) begin
      s = -1;
      for (int i = 0; i < slots; i++) begin
        if (slot_order[i] == k) begin
          s = i;
        end
      end
      if (s < 0 || slot_mode[s] != EXPECT_EITHER) begin
        continue;
      end
      if (slot_match[s] == 2'b01 && first_new < 0) begin
        first_new = s;
      end
      if (slot_match[s] == 2'b10) begin
        older_seen       = older_seen + 1;
        older_seen_total = older_seen_total + 1;
      end
      if (slot_match[s] == 2'b10 && first_new >= 0) begin
        fail($sformatf("%s: %s used %s after %s had used %s", label, slot_label(s), case_name(gaussian_case[slot_other[s]]),
                       slot_label(first_new), case_name(gaussian_case[slot_gaussian[first_new]])));
      end
      if (slot_match[s] == 2'b10 && slot_accept_time[s] > idle_time) begin
        fail($sformatf("%s: %s used %s although STATUS had shown the last transfer finished", label, slot_label(s),
                       case_name(gaussian_case[slot_other[s]])));
      end
    end
  endtask

  // Gaussians accepted before a core reset took effect may lose keys
  task automatic mark_cut();
    for (int s = 0; s < slots; s++) begin
      if (slot_accept_cycle[s] >= 0 && slot_accept_cycle[s] < core_reset_cycle + RESET_EDGES) begin
        slot_mode[s] = EXPECT_SUBSET;
      end
    end
  endtask

  function automatic int count_whole();
    int n;
    n = 0;
    for (int s = 0; s < slots; s++) begin
      if (slot_accept_cycle[s] >= 0 && slot_mode[s] != EXPECT_SUBSET) begin
        n = n + 1;
      end
    end
    return n;
  endfunction

  // ==========================================================================
  // Gaussian input, key ports and cycle count
  // ==========================================================================

  function automatic logic [319:0] random_gin();
    logic [319:0] word;
    for (int i = 0; i < 10; i++) begin
      word[32*i +: 32] = $urandom;
    end
    return word;
  endfunction

  function automatic int next_gap();
    if (gin_gap_max == 0 || $urandom_range(99, 0) < gin_gap_zero) begin
      return 0;
    end
    return $urandom_range(gin_gap_max, 1);
  endfunction

  always @(posedge clk) begin : cycle_loop
    logic [3:0] next_ready;

    if (cycle >= watchdog_cycles) begin
      $display("ERROR %s watchdog: %0d clk cycles passed", test_name, cycle);
      $display("BENCH FAIL");
      $finish;
    end

    // Gaussian input
    if (gin_random) begin
      gin_current = -1;
      gin_valid  <= #(clk_drive) ($urandom_range(1, 0) == 1);
      gin_data   <= #(clk_drive) random_gin();
    end else begin
      if (gin_valid && gin_ready && gin_current >= 0) begin
        record_accept(gin_current);
        gin_current = -1;
        gin_gap     = next_gap();
      end
      if (gin_withdraw) begin
        gin_current  = -1;
        gin_withdraw = 1'b0;
      end
      if (gin_current < 0) begin
        if (gin_gap > 0) begin
          gin_gap = gin_gap - 1;
        end else if (offer_queue.size() > 0) begin
          gin_current = offer_queue.pop_front();
        end
      end
      if (gin_current >= 0) begin
        gin_valid <= #(clk_drive) 1'b1;
        gin_data  <= #(clk_drive) gin_mem[slot_gaussian[gin_current]];
      end else begin
        gin_valid <= #(clk_drive) 1'b0;
        if (gin_idle_random) begin
          gin_data <= #(clk_drive) random_gin();
        end
      end
    end

    // key ports
    if (key_monitor_on) begin
      for (int b = 0; b < 4; b++) begin
        if (key_valid[b] && key_ready[b]) begin
          receive_key(key_data[64*b +: 64], b);
        end
      end
    end
    for (int b = 0; b < 4; b++) begin
      if (ready_random) begin
        next_ready[b] = ($urandom_range(1, 0) == 1);
      end else begin
        next_ready[b] = ($urandom_range(99, 0) < ready_percent[b]);
      end
    end
    key_ready <= #(clk_drive) next_ready;

    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Register port
  // ==========================================================================

  always @(posedge cfg_clk) begin : cfg_loop
    cfg_high_edges <= cfg_rst_n ? cfg_high_edges + 1 : 0;
  end

  // Random register inputs. The flag is read at the drive time, so a reset
  // released between an edge and the drive keeps its first access.
  initial begin : cfg_random_loop
    forever begin
      @(posedge cfg_clk);
      #(cfg_drive);
      if (reg_random) begin
        reg_req   = ($urandom_range(1, 0) == 1);
        reg_we    = ($urandom_range(1, 0) == 1);
        reg_addr  = ($urandom_range(1, 0) == 1) ? 16'($urandom_range(47, 0)) : 16'($urandom);
        reg_wdata = $urandom;
      end
    end
  end

  // One access. Requests are driven cfg_drive after an edge, so that no
  // edge sees them change. One raised now is sampled by the next edge, which
  // is how the first access after a reset is made.
  task automatic reg_access(input logic we, input logic [15:0] addr, input logic [31:0] wdata,
                            input bit now, output logic [31:0] rdata);
    int latency;
    bit timed;
    bit commit;
    if (!now && $realtime != reg_free_time) begin
      @(posedge cfg_clk);
      #(cfg_drive);
    end
    timed     = cfg_rst_n && cfg_high_edges >= 3;
    commit    = we && addr[15:2] == ADDR_COMMIT[15:2];
    reg_req   = 1'b1;
    reg_we    = we;
    reg_addr  = addr;
    reg_wdata = wdata;
    latency   = 0;
    do begin
      @(posedge cfg_clk);
      latency = latency + 1;
    end while (!reg_ack && latency < REG_TIMEOUT);
    rdata = reg_rdata;
    if (!reg_ack) begin
      fatal($sformatf("no reg_ack within %0d cfg_clk cycles for the %s at %04h", REG_TIMEOUT, we ? "write" : "read", addr));
    end
    if (timed && !commit && latency != 2) begin
      fail($sformatf("%s at %04h acknowledged %0d cycles after reg_req was sampled, expected 1",
                     we ? "write" : "read", addr, latency - 1));
    end
    if (!timed && !commit && latency > 8) begin
      fail($sformatf("%s at %04h after a reset acknowledged only after %0d cycles", we ? "write" : "read", addr, latency - 1));
    end
    last_ack_time = $realtime;
    reg_latency   = latency;
    #(cfg_drive);
    reg_req       = 1'b0;
    reg_we        = 1'($urandom_range(1, 0));
    reg_addr      = 16'($urandom);
    reg_wdata     = $urandom;
    reg_free_time = $realtime;

    // shadow model
    if (we) begin
      for (int i = 0; i < CONFIG_WORDS; i++) begin
        if (addr[15:2] == 14'(ADDR_FX[15:2] + i)) begin
          shadow_model[i] = (i == CONFIG_WORDS - 1) ? (wdata & SCREEN_MASK) : wdata;
        end
      end
    end
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, addr, data, 1'b0, unused);
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data);
    reg_access(1'b0, addr, 32'h0, 1'b0, data);
  endtask

  function automatic logic [31:0] expected_read(input logic [15:0] addr);
    if (addr[15:2] == ADDR_ID[15:2]) begin
      return ID_VALUE;
    end
    for (int i = 0; i < CONFIG_WORDS; i++) begin
      if (addr[15:2] == 14'(ADDR_FX[15:2] + i)) begin
        return shadow_model[i];
      end
    end
    return 32'h0;
  endfunction

  task automatic read_check(input logic [15:0] addr, input bit now, input string what);
    logic [31:0] value;
    reg_access(1'b0, addr, 32'h0, now, value);
    if (value != expected_read(addr)) begin
      fail($sformatf("%s: read at %04h returned %08h, expected %08h", what, addr, value, expected_read(addr)));
    end
  endtask

  task automatic read_shadow(input string what);
    for (int i = 0; i < CONFIG_WORDS; i++) begin
      read_check(16'(ADDR_FX + 4 * i), 1'b0, what);
    end
  endtask

  task automatic reset_shadow_model();
    for (int i = 0; i < CONFIG_WORDS; i++) begin
      shadow_model[i] = reset_value(i);
    end
  endtask

  // Shadow writes that bring the registers to a case's configuration
  task automatic write_config(input int c);
    for (int i = 0; i < CONFIG_WORDS; i++) begin
      if (shadow_model[i] != case_config[c][i]) begin
        reg_write(16'(ADDR_FX + 4 * i), case_config[c][i]);
      end
    end
  endtask

  task automatic commit(input bit check_busy, output realtime ack_time);
    logic [31:0] status;
    reg_write(ADDR_COMMIT, $urandom);
    ack_time = last_ack_time;
    if (check_busy) begin
      reg_read(ADDR_STATUS, status);
      if (!status[0]) begin
        fail("STATUS reads idle in the access right after a COMMIT was acknowledged");
      end
    end
  endtask

  task automatic wait_idle(output realtime idle_time);
    logic [31:0] status;
    int          polls;
    polls = 0;
    do begin
      reg_read(ADDR_STATUS, status);
      polls = polls + 1;
    end while (status[0] && polls < 4000);
    if (status[0]) begin
      fatal("STATUS never returned to idle: the configuration transfer hangs");
    end
    idle_time = last_ack_time;
  endtask

  task automatic configure(input int c);
    realtime ack_time;
    realtime idle_time;
    write_config(c);
    commit(1'b1, ack_time);
    wait_idle(idle_time);
    active_case = c;
  endtask

  task automatic check_range_culls(input longint expected, input string what);
    logic [31:0] value;
    repeat (RANGE_SETTLE) @(posedge cfg_clk);
    reg_read(ADDR_RANGE_CULLS, value);
    if (value != 32'(expected)) begin
      fail($sformatf("%s: RANGE_CULLS reads %0d, expected %0d", what, value, expected));
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Both lengths are exactly the minimum: 24 clk cycles for the core and
  // eight cfg_clk cycles for the register port. They are asserted between
  // edges, so the next edge is the first to see them.
  task automatic pulse_core_reset();
    rst_n            = 1'b0;
    armed_core       = 1'b1;
    core_reset_cycle = cycle;
    #(CORE_RESET_CYCLES * clk_period + 0.01);
    rst_n       = 1'b1;
    resets_done = resets_done + 1;
  endtask

  task automatic pulse_cfg_reset();
    cfg_rst_n  = 1'b0;
    armed_cfg  = 1'b1;
    reg_random = 1'b1;
    reset_shadow_model();
    #(CFG_RESET_CYCLES * cfg_period + 0.01);
    reg_random       = 1'b0;
    reg_req          = 1'b0;
    cfg_rst_n        = 1'b1;
    cfg_release_time = $realtime;
    resets_done      = resets_done + 1;
  endtask

  task automatic to_clk_phase(input real fraction);
    @(posedge clk);
    #(fraction * clk_period);
  endtask

  task automatic to_cfg_phase(input real fraction);
    @(posedge cfg_clk);
    #(fraction * cfg_period);
  endtask

  // Ends a park of clk so that its first edge rises at edge_time
  task automatic restart_clk(input realtime edge_time);
    if (edge_time - clk_period / 2.0 < $realtime) begin
      fatal($sformatf("clk cannot restart with an edge at %0.3f ns, half a period after %0.3f ns", edge_time, $realtime));
    end
    #(edge_time - clk_period / 2.0 - $realtime);
    clk_park = 1'b0;
  endtask

  // Random inputs, then both resets at their minimum length, with the first
  // register access in the first cfg_clk cycle after them. The core reset
  // outlasts the clearing of the old transfer request, so the first
  // configuration the core applies is the reset-value one, whatever the
  // random start left in the transfer register. Gaussians of the reset case
  // wait at gin from early in the reset to show it.
  task automatic start_run();
    realtime start_idle_time;
    find_reset_case();
    gin_random   = 1'b1;
    reg_random   = 1'b1;
    ready_random = 1'b1;
    repeat (16) @(posedge clk);
    to_clk_phase(0.3);
    fork
      pulse_core_reset();
      begin
        pulse_cfg_reset();
        read_check(ADDR_ID, 1'b1, "first access after the initial reset");
        wait_idle(start_idle_time);
      end
      begin
        repeat (RESET_EDGES + 2) @(posedge clk);
        gin_random     = 1'b0;
        ready_random   = 1'b0;
        key_monitor_on = 1'b1;
        offer_with_keys(reset_case, START_GAUSSIANS);
      end
    join
    active_case = reset_case;
    run_traffic(1'b0, 0, 64'd50000);
    check_segment("reset configuration after the initial resets");
    if (count_whole() != START_GAUSSIANS) begin
      fail($sformatf("%0d of %0d Gaussians accepted after the initial resets", count_whole(), START_GAUSSIANS));
    end
    clear_segment();
  endtask

  // ==========================================================================
  // Traffic helpers
  // ==========================================================================

  task automatic wait_accepted(input int count, input longint timeout);
    longint start;
    start = cycle;
    while (accepted < count) begin
      @(posedge clk);
      if (cycle - start > timeout) begin
        fatal($sformatf("only %0d of %0d Gaussians accepted within %0d cycles", accepted, count, timeout));
      end
    end
  endtask

  task automatic wait_offers_taken(input longint timeout);
    longint start;
    start = cycle;
    while (offer_queue.size() != 0 || gin_current >= 0) begin
      @(posedge clk);
      if (cycle - start > timeout) begin
        fatal($sformatf("gin_ready stayed low: %0d Gaussians still offered after %0d cycles", offer_queue.size() + 1, timeout));
      end
    end
  endtask

  function automatic bit all_settled();
    for (int s = 0; s < slots; s++) begin
      if (slot_accept_cycle[s] >= 0 && !slot_settled(s)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Waits for every expected key, then for a quiet spell that would show
  // extra or duplicated keys.
  task automatic drain(input longint timeout);
    longint start;
    start = cycle;
    forever begin
      @(posedge clk);
      if (offer_queue.size() == 0 && gin_current < 0 && all_settled()
          && cycle - last_key_cycle >= DRAIN_QUIET && cycle - last_accept_cycle >= ACCEPT_QUIET) begin
        break;
      end
      if (cycle - start > timeout) begin
        for (int s = 0; s < slots; s++) begin
          if (slot_accept_cycle[s] >= 0 && !slot_settled(s)) begin
            fail($sformatf("drain: %s has %0d of %0d keys after %0d cycles", slot_label(s),
                           slot_keys[s].size(), count_of(slot_gaussian[s]), timeout));
          end
        end
        if (offer_queue.size() != 0 || gin_current >= 0) begin
          fail($sformatf("drain: %0d Gaussians never accepted", offer_queue.size() + (gin_current >= 0 ? 1 : 0)));
        end
        fatal("drain timed out");
      end
    end
  endtask

  // Waits for the offers to be taken and the key ports to fall quiet, for
  // Gaussians that may arrive with fewer keys than expected
  task automatic settle(input longint timeout);
    longint start;
    wait_offers_taken(timeout);
    start = cycle;
    while (cycle - last_key_cycle < DRAIN_QUIET || cycle - last_accept_cycle < ACCEPT_QUIET) begin
      @(posedge clk);
      if (cycle - start > timeout) begin
        fatal($sformatf("the key ports did not fall quiet within %0d cycles", timeout));
      end
    end
  endtask

  task automatic set_ready(input int percent);
    for (int b = 0; b < 4; b++) begin
      ready_percent[b] = percent;
    end
  endtask

  // Random back-pressure per bank until traffic_done
  task automatic vary_ready(input int hold_limit);
    int hold;
    while (!traffic_done) begin
      for (int b = 0; b < 4; b++) begin
        case ($urandom_range(5, 0))
          0:       ready_percent[b] = 100;
          1:       ready_percent[b] = 90;
          2:       ready_percent[b] = 60;
          3:       ready_percent[b] = 30;
          4:       ready_percent[b] = 10;
          default: ready_percent[b] = 0;
        endcase
      end
      hold = $urandom_range(hold_limit, 20);
      for (int i = 0; i < hold && !traffic_done; i++) begin
        @(posedge clk);
      end
    end
    set_ready(100);
  endtask

  // Offers traffic and drains it, with random back-pressure while it runs
  task automatic run_traffic(input bit vary, input int hold_limit, input longint timeout);
    traffic_done = 1'b0;
    fork
      begin
        if (vary) begin
          vary_ready(hold_limit);
        end
      end
      begin
        wait_offers_taken(timeout);
        drain(timeout);
        traffic_done = 1'b1;
      end
    join
  endtask

  // ==========================================================================
  // Gaussians for the reset scenarios
  // ==========================================================================

  function automatic bit keys_differ(input int g_one, input int g_two);
    if (count_of(g_one) != count_of(g_two)) begin
      return 1'b1;
    end
    for (int k = 0; k < count_of(g_one); k++) begin
      if (key_mem[expect_first[g_one] + k] != key_mem[expect_first[g_two] + k]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic check_camera_pair();
    load_case(CASE_CAMERA_A);
    load_case(CASE_CAMERA_B);
    if (case_gaussians[CASE_CAMERA_A] != case_gaussians[CASE_CAMERA_B]) begin
      fatal("camera_a and camera_b hold different numbers of Gaussians");
    end
    for (int i = 0; i < case_gaussians[CASE_CAMERA_A]; i++) begin
      if (gin_mem[case_first[CASE_CAMERA_A] + i] != gin_mem[case_first[CASE_CAMERA_B] + i]) begin
        fatal($sformatf("camera_a and camera_b differ in Gaussian %0d", i));
      end
    end
    if (same_config(CASE_CAMERA_A, CASE_CAMERA_B)) begin
      fatal("camera_a and camera_b use the same configuration");
    end
  endtask

  // The case that runs under the reset configuration
  task automatic find_reset_case();
    int order [5];
    order      = '{CASE_CAMERA_A, CASE_RANDOM, CASE_WORKLOAD, CASE_BIGBOX, CASE_BACKPRESSURE};
    reset_case = -1;
    load_header(CASE_CAMERA_B);
    foreach (order[i]) begin
      load_header(order[i]);
      if (reset_case < 0 && reset_config(order[i])) begin
        reset_case = order[i];
      end
    end
    if (reset_case < 0) begin
      fatal("no case runs under the reset configuration, so the configuration after a cfg reset cannot be checked");
    end
    load_case(reset_case);
    if (same_config(reset_case, CASE_CAMERA_B)) begin
      fatal("camera_b runs under the reset configuration, so the outcome of a reset cannot be told apart");
    end
  endtask

  // The Gaussians of camera_a must run under the reset configuration, so
  // that each also has camera_b's keys to match.
  task automatic need_camera_reset_case();
    if (reset_case != CASE_CAMERA_A) begin
      fatal("camera_a does not run under the reset configuration, so a Gaussian that may meet either camera cannot be checked");
    end
  endtask

  // Camera_b Gaussians with keys that camera_a would change, and
  // reset-configuration Gaussians with keys. Having keys, none is range-culled.
  task automatic find_usable(input bit with_reset_case);
    usable_b.delete();
    usable_r.delete();
    for (int i = 0; i < case_gaussians[CASE_CAMERA_B]; i++) begin
      if (count_of(case_first[CASE_CAMERA_B] + i) > 0
          && keys_differ(case_first[CASE_CAMERA_A] + i, case_first[CASE_CAMERA_B] + i)) begin
        usable_b.push_back(i);
      end
    end
    if (with_reset_case) begin
      for (int i = 0; i < case_gaussians[reset_case]; i++) begin
        if (count_of(case_first[reset_case] + i) > 0) begin
          if (reset_case != CASE_CAMERA_A || keys_differ(case_first[CASE_CAMERA_A] + i, case_first[CASE_CAMERA_B] + i)) begin
            usable_r.push_back(i);
          end
        end
      end
    end
    if (usable_b.size() < 8 || (with_reset_case && usable_r.size() < 8)) begin
      fatal($sformatf("too few Gaussians tell the configurations apart: %0d of camera_b, %0d of %s",
                      usable_b.size(), usable_r.size(), with_reset_case ? case_name(reset_case) : "none"));
    end
    $display("reset scenarios draw on %0d camera_b Gaussians and %0d of %s", usable_b.size(), usable_r.size(),
             with_reset_case ? case_name(reset_case) : "no reset-configuration case");
  endtask

  // Offers the next usable Gaussians of a case, skipping indices in flight.
  // With another case given, a Gaussian may match that case's keys instead.
  task automatic offer_next(input int c, input int count, input int mode, input int other_case);
    int n;
    int tries;
    int position;
    int g;
    n     = (c == CASE_CAMERA_B) ? usable_b.size() : usable_r.size();
    tries = 0;
    while (count > 0 && tries < 4 * n) begin
      position = (c == CASE_CAMERA_B) ? usable_b[rotate % n] : usable_r[rotate % n];
      g        = case_first[c] + position;
      rotate   = rotate + 1;
      tries    = tries + 1;
      if (!slot_by_index.exists(index_of(g))) begin
        add_offer(g, other_case >= 0 ? case_first[other_case] + position : -1, mode);
        count = count - 1;
      end
    end
    if (count > 0) begin
      fatal("ran out of usable Gaussians for a reset scenario");
    end
  endtask

  // Gaussians of a case that have keys, from a random place in the case
  task automatic offer_with_keys(input int c, input int count);
    int start;
    int g;
    start = $urandom_range(case_gaussians[c] - 1, 0);
    for (int i = 0; i < case_gaussians[c] && count > 0; i++) begin
      g = case_first[c] + (start + i) % case_gaussians[c];
      if (count_of(g) > 0 && !slot_by_index.exists(index_of(g))) begin
        add_offer(g, -1, EXPECT_EXACT);
        count = count - 1;
      end
    end
    if (count > 0) begin
      fatal($sformatf("case %s holds too few Gaussians with keys", case_name(c)));
    end
  endtask

  // Gaussians whose keys all lie within 16 screen tiles of the principal
  // point's column, so that a CX up to 540 px larger moves their keys
  // without culling them
  task automatic offer_central(input int c, input int count);
    int g;
    int center;
    int column;
    bit central;
    center = fp32_floor(case_config[c][2]) / 16;
    for (int i = 0; i < case_gaussians[c] && count > 0; i++) begin
      g       = case_first[c] + i;
      central = count_of(g) > 0 && !slot_by_index.exists(index_of(g));
      for (int k = 0; k < count_of(g) && central; k++) begin
        column  = int'(key_mem[expect_first[g] + k][55:48]);
        central = column >= center - 16 && column <= center + 16;
      end
      if (central) begin
        add_offer(g, -1, EXPECT_EXACT);
        count = count - 1;
      end
    end
    if (count > 0) begin
      fatal($sformatf("case %s holds too few Gaussians near the principal point", case_name(c)));
    end
  endtask

  // Zero-key Gaussians of the extremes case hold all its range culls, so
  // offering them raises RANGE_CULLS by the case's count with no key at all.
  task automatic load_zero_key();
    load_case(CASE_EXTREMES);
    zero_key.delete();
    for (int i = 0; i < case_gaussians[CASE_EXTREMES]; i++) begin
      if (count_mem[case_first[CASE_EXTREMES] + i] == 0) begin
        zero_key.push_back(i);
      end
    end
    if (case_range_culls[CASE_EXTREMES] == 0 || zero_key.size() < 4) begin
      fatal("the extremes case holds no range cull, so RANGE_CULLS cannot be checked across resets");
    end
  endtask

  task automatic offer_zero_key();
    foreach (zero_key[i]) begin
      add_offer(case_first[CASE_EXTREMES] + zero_key[i], -1, EXPECT_EXACT);
    end
  endtask

  task automatic range_culls_before_reset();
    configure(CASE_EXTREMES);
    set_ready(100);
    offer_zero_key();
    run_traffic(1'b0, 0, 64'd100000);
    check_segment("range-culled Gaussians");
    clear_segment();
    check_range_culls(case_range_culls[CASE_EXTREMES], "RANGE_CULLS before the reset");
  endtask

  // ==========================================================================
  // Runs over one case
  // ==========================================================================

  // The cases run one after another
  task automatic run_cases(input int list [$], input bit vary, input int hold_limit);
    realtime start_time;
    real     interval;
    longint  range_culls;
    int      c;
    foreach (list[i]) begin
      load_case(list[i]);
    end
    start_run();
    range_culls = 0;
    foreach (list[i]) begin
      c = list[i];
      configure(c);
      offer_range(c, 0, case_gaussians[c], -1, EXPECT_EXACT);
      start_time = $realtime;
      run_traffic(vary, hold_limit, 64'd600000);
      check_segment(case_name(c));

      if (c == CASE_WORKLOAD) begin
        if (accepted < 2) begin
          fatal("the workload accepted fewer than two Gaussians");
        end
        interval = real'(last_accept_cycle - first_accept_cycle) / real'(accepted - 1);
        $display("workload: %0d Gaussians accepted from cycle %0d to %0d, %0d keys",
                 accepted, first_accept_cycle, last_accept_cycle, keys_received);
        $display("FIGURE workload_start_ns %0.1f", start_time);
        $display("FIGURE workload_end_ns %0.1f", $realtime);
        $display("FIGURE gaussian_interval_cycles %0.3f", interval);
      end
      range_culls = range_culls + case_range_culls[c];
      check_range_culls(range_culls, {case_name(c), " range culls"});
      clear_segment();
    end
  endtask

  // Every Gaussian of a stream stays within 10 windows and 40 keys, so with
  // gin_valid held and every key port ready each one is taken exactly one
  // beat after the one before it.
  task automatic run_stream(input int c);
    string  gaps;
    longint gap;
    int     stream_keys;

    configure(c);
    set_ready(100);
    offer_range(c, 0, case_gaussians[c], -1, EXPECT_EXACT);
    run_traffic(1'b0, 0, 64'd20000);
    check_segment(case_name(c));
    if (accepted != case_gaussians[c]) begin
      fail($sformatf("%s: %0d of %0d Gaussians accepted", case_name(c), accepted, case_gaussians[c]));
    end

    gaps        = "";
    stream_keys = slot_keys[0].size();
    for (int s = 1; s < slots; s++) begin
      stream_keys = stream_keys + slot_keys[s].size();
      gap         = slot_accept_cycle[s] - slot_accept_cycle[s - 1];
      gaps        = {gaps, $sformatf(" %0d", gap)};
      if (slot_order[s] != s || gap != BEAT_CYCLES) begin
        fail($sformatf("%s: %s taken %0d cycles after the Gaussian before it, expected %0d", case_name(c),
                       slot_label(s), gap, BEAT_CYCLES));
      end
    end
    $display("%s: %0d Gaussians at TILE_ROWS = %0d, %0d keys, intervals%s", case_name(c), accepted, tile_rows,
             stream_keys, gaps);
    clear_segment();
  endtask

  // ==========================================================================
  // One bank held, then every bank held until the input stops
  // ==========================================================================

  task automatic run_backpressure();
    int     c;
    int     third;
    longint still;
    int     held_count;
    c = CASE_BACKPRESSURE;
    load_case(c);
    start_run();
    configure(c);
    third = case_gaussians[c] / 3;
    if (third < 2) begin
      fatal("the backpressure case is too small to fill the queues");
    end

    // port 0 held
    set_ready(100);
    ready_percent[0] = 0;
    offer_range(c, 0, case_gaussians[c], -1, EXPECT_EXACT);
    wait_accepted(third, 64'd200000);
    if (bank_keys[1] + bank_keys[2] + bank_keys[3] == 0) begin
      fail("no key reached ports 1 to 3 while only port 0 was held");
    end
    if (key_valid[0] != 1'b1) begin
      fail("port 0 holds no key after being held not ready");
    end

    // every port held until the stall reaches the input and stays there
    set_ready(0);
    still  = 0;
    held_count = accepted;
    for (int i = 0; i < 5000 && still < 300; i++) begin
      @(posedge clk);
      if (accepted != held_count) begin
        still  = 0;
        held_count = accepted;
      end else begin
        still = still + 1;
      end
    end
    if (still < 300) begin
      fail("gin kept accepting Gaussians with every key port held not ready");
    end
    if (key_valid != 4'b1111) begin
      fail($sformatf("key_valid is %b with every port held for %0d cycles, expected a key in every port buffer", key_valid, still));
    end
    if (offer_queue.size() == 0) begin
      fail("the backpressure case ran out before the stall reached the input");
    end
    $display("backpressure: input stopped at %0d of %0d Gaussians, %0d keys delivered", accepted, case_gaussians[c], keys_received);

    // release
    run_traffic(1'b1, 150, 64'd400000);
    check_segment("backpressure");
    check_range_culls(case_range_culls[c], "backpressure range culls");
  endtask

  // ==========================================================================
  // Configuration commits during traffic
  // ==========================================================================

  // Before the first COMMIT is acknowledged camera_a applies, between STATUS
  // reading idle and the next COMMIT camera_b, and after the second transfer
  // camera_a again. Within each transfer the switch happens once, in input order.
  task automatic check_switches();
    int      by_order [$];
    int      only_a;
    int      only_b;
    int      both;
    int      switched [2];
    int      telling [5];
    int      region;
    int      s;
    bit      is_a;
    realtime t;

    only_a   = 0;
    only_b   = 0;
    both     = 0;
    switched = '{-1, -1};
    telling  = '{0, 0, 0, 0, 0};
    for (int k = 0; k < accepted; k++) begin
      by_order.push_back(-1);
    end
    for (int i = 0; i < slots; i++) begin
      if (slot_order[i] >= 0) begin
        by_order[slot_order[i]] = i;
      end
    end

    foreach (by_order[k]) begin
      s = by_order[k];
      case (slot_match[s])
        2'b01:   only_a = only_a + 1;
        2'b10:   only_b = only_b + 1;
        2'b11:   both   = both + 1;
        default: ;
      endcase
      if (slot_match[s] != 2'b01 && slot_match[s] != 2'b10) begin
        continue;
      end
      is_a = (slot_match[s] == 2'b01);
      t    = slot_accept_time[s];
      if (t < switch_ack[0]) begin
        region = 0;
      end else if (t < switch_idle[0]) begin
        region = 1;
      end else if (t < switch_ack[1]) begin
        region = 2;
      end else if (t < switch_idle[1]) begin
        region = 3;
      end else begin
        region = 4;
      end
      telling[region] = telling[region] + 1;
      case (region)
        0: begin
          if (!is_a) begin
            fail($sformatf("%s used camera_b before the COMMIT of camera_b was acknowledged", slot_label(s)));
          end
        end
        1: begin
          if (is_a && switched[0] >= 0) begin
            fail($sformatf("%s used camera_a after %s had used camera_b", slot_label(s), slot_label(switched[0])));
          end
          if (!is_a && switched[0] < 0) begin
            switched[0] = s;
          end
        end
        2: begin
          if (is_a) begin
            fail($sformatf("%s used camera_a although STATUS had shown the transfer of camera_b finished", slot_label(s)));
          end
        end
        3: begin
          if (!is_a && switched[1] >= 0) begin
            fail($sformatf("%s used camera_b after %s had used camera_a again", slot_label(s), slot_label(switched[1])));
          end
          if (is_a && switched[1] < 0) begin
            switched[1] = s;
          end
        end
        default: begin
          if (!is_a) begin
            fail($sformatf("%s used camera_b although STATUS had shown the transfer back to camera_a finished", slot_label(s)));
          end
        end
      endcase
    end

    $display("camera: %0d Gaussians matched only camera_a, %0d only camera_b, %0d both", only_a, only_b, both);
    $display("camera: telling Gaussians per phase %0d | %0d | %0d | %0d | %0d",
             telling[0], telling[1], telling[2], telling[3], telling[4]);
    if (telling[0] == 0 || telling[2] == 0 || telling[4] == 0) begin
      fail("the commits did not fall inside traffic that tells the two configurations apart");
    end
  endtask

  task automatic run_camera();
    int n;
    int third;
    int target;

    check_camera_pair();
    n     = case_gaussians[CASE_CAMERA_A];
    third = n / 3;
    if (third < 8) begin
      fatal("the camera cases are too small for two commits during traffic");
    end
    set_ready(90);
    gin_gap_max  = 3;
    gin_gap_zero = 70;
    start_run();
    configure(CASE_CAMERA_A);
    offer_range(CASE_CAMERA_A, 0, n, CASE_CAMERA_B, EXPECT_EITHER);

    // the other camera written a register at a time during traffic, then committed
    for (int w = 0; w < 2; w++) begin
      target = (w == 0) ? CASE_CAMERA_B : CASE_CAMERA_A;
      wait_accepted(third * w + third / 2, 64'd100000);
      for (int i = 0; i < CONFIG_WORDS; i++) begin
        if (shadow_model[i] != case_config[target][i]) begin
          reg_write(16'(ADDR_FX + 4 * i), case_config[target][i]);
          repeat ($urandom_range(6, 1)) @(posedge cfg_clk);
        end
      end
      wait_accepted(third * (w + 1), 64'd100000);
      commit(1'b1, switch_ack[w]);
      wait_idle(switch_idle[w]);
      active_case = target;
    end

    run_traffic(1'b0, 0, 64'd200000);
    check_segment("camera");
    check_switches();
    if (case_range_culls[CASE_CAMERA_A] == case_range_culls[CASE_CAMERA_B]) begin
      check_range_culls(case_range_culls[CASE_CAMERA_A], "camera range culls");
    end else begin
      note("the cameras differ in range culls, so RANGE_CULLS is not checked in this run");
    end
  endtask

  // ==========================================================================
  // Register port
  // ==========================================================================

  task automatic run_registers();
    logic [15:0] addr;
    logic [31:0] data;
    logic [31:0] value;
    logic [15:0] unmapped [12];
    realtime     ack_time;
    realtime     idle_time;
    int          choice;
    bit          after_commit;

    unmapped = '{16'h000C, 16'h002C, 16'h0030, 16'h003C, 16'h0040, 16'h0100,
                 16'h1000, 16'h1010, 16'h4024, 16'h8000, 16'h8010, 16'hFFFC};
    start_run();
    wait_idle(idle_time);

    // identifier and reset values, with the two low address bits ignored
    read_check(ADDR_ID, 1'b0, "ID");
    read_check(ADDR_ID | 16'h3, 1'b0, "ID with the low address bits set");
    read_shadow("reset value");
    for (int i = 0; i < CONFIG_WORDS; i++) begin
      read_check(16'(ADDR_FX + 4 * i + i % 4), 1'b0, "reset value with the low address bits set");
    end
    read_check(ADDR_COMMIT, 1'b0, "COMMIT read");
    read_check(ADDR_RANGE_CULLS, 1'b0, "RANGE_CULLS after reset");
    reg_read(ADDR_STATUS, value);
    if (value[0]) begin
      fail("STATUS shows a transfer in progress with the port idle");
    end

    // unmapped addresses read 0 and ignore writes, read-only registers ignore writes
    foreach (unmapped[i]) begin
      read_check(unmapped[i], 1'b0, "unmapped read");
      reg_write(unmapped[i], $urandom);
      read_check(unmapped[i], 1'b0, "unmapped read after a write");
    end
    reg_write(ADDR_ID, $urandom);
    reg_write(ADDR_STATUS, $urandom);
    reg_write(ADDR_RANGE_CULLS, $urandom);
    read_check(ADDR_ID, 1'b0, "ID after a write");
    read_check(ADDR_RANGE_CULLS, 1'b0, "RANGE_CULLS after a write");
    read_shadow("shadow after writes elsewhere");

    // SCREEN keeps only its width and height bits
    reg_write(ADDR_SCREEN, 32'hFFFF_FFFF);
    read_check(ADDR_SCREEN, 1'b0, "SCREEN unused bits");

    // back-to-back COMMITs: the second waits for the first transfer
    commit(1'b0, ack_time);
    reg_write(ADDR_COMMIT, $urandom);
    if (reg_latency <= 2) begin
      fail("a COMMIT was acknowledged while the previous transfer was still running");
    end
    reg_read(ADDR_STATUS, value);
    if (!value[0]) begin
      fail("STATUS reads idle right after the second COMMIT was acknowledged");
    end
    wait_idle(idle_time);

    // random accesses against the register model
    after_commit = 1'b0;
    for (int n = 0; n < 300; n++) begin
      choice = $urandom_range(9, 0);
      if (choice < 5) begin
        addr = 16'(ADDR_FX + 4 * $urandom_range(CONFIG_WORDS - 1, 0)) | 16'($urandom_range(3, 0));
      end else if (choice < 7) begin
        addr = 16'(4 * $urandom_range(11, 0));
      end else if (choice < 8) begin
        addr = unmapped[$urandom_range(11, 0)];
      end else begin
        addr = 16'($urandom);
      end
      data = $urandom;
      if ($urandom_range(1, 0) == 1) begin
        reg_write(addr, data);
        after_commit = (addr[15:2] == ADDR_COMMIT[15:2]);
      end else if (addr[15:2] == ADDR_STATUS[15:2]) begin
        reg_read(addr, value);
        if (after_commit && !value[0]) begin
          fail("STATUS reads idle right after a COMMIT was acknowledged");
        end
        after_commit = 1'b0;
      end else begin
        read_check(addr, 1'b0, "random access");
        after_commit = 1'b0;
      end
    end
    wait_idle(idle_time);
    read_shadow("shadow after random accesses");
  endtask

  // ==========================================================================
  // Resets in mid-traffic
  // ==========================================================================

  task automatic run_reset_core();
    realtime     idle_time;
    realtime     release_time;
    logic [31:0] value;
    int          reads;

    check_camera_pair();
    find_usable(1'b0);
    load_zero_key();
    start_run();

    // RANGE_CULLS returns to 0, with range-culled Gaussians in flight. Until
    // the core has been out of reset for 16 cycles no new snapshot can be
    // loaded, so every read up to then shows a count from before the reset.
    for (int round = 0; round < 3; round++) begin
      range_culls_before_reset();
      offer_zero_key();
      wait_accepted(3, 64'd10000);
      repeat (6 + $urandom_range(20, 0)) @(posedge clk);
      to_clk_phase(0.3);
      release_time = $realtime + CORE_RESET_CYCLES * clk_period;
      fork
        pulse_core_reset();
        begin
          if (round == 0) begin
            read_check(ADDR_FX, 1'b1, "register read during a core reset");
          end
          reads = 0;
          while ($realtime + 2 * cfg_period <= release_time + SNAPSHOT_QUIET * clk_period) begin
            reg_read(ADDR_RANGE_CULLS, value);
            reads = reads + 1;
            if (value < 32'(case_range_culls[CASE_EXTREMES]) || value > 32'(case_range_culls[CASE_EXTREMES] + zero_key.size())) begin
              fail($sformatf("RANGE_CULLS reads %0d during a core reset or within %0d cycles after it, expected a count from before it (%0d to %0d)",
                             value, SNAPSHOT_QUIET, case_range_culls[CASE_EXTREMES], case_range_culls[CASE_EXTREMES] + zero_key.size()));
            end
          end
          if (reads == 0) begin
            fail("no RANGE_CULLS read fitted between a core reset and the end of its quiet time");
          end
        end
        begin
          repeat (RESET_EDGES + 1) @(posedge clk);
          offer_queue.delete();
          gin_withdraw = 1'b1;
        end
      join
      mark_cut();
      wait_idle(idle_time);
      check_range_culls(0, "RANGE_CULLS after a core reset");
      run_traffic(1'b0, 0, 64'd20000);
      check_segment("core reset, range culls in flight");
      clear_segment();
    end

    // camera_b committed, camera_a left uncommitted in the shadow
    for (int scenario = 0; scenario < 5; scenario++) begin
      configure(CASE_CAMERA_B);
      write_config(CASE_CAMERA_A);
      set_ready(scenario == 2 ? 40 : 90);
      offer_next(CASE_CAMERA_B, 12, EXPECT_EXACT, -1);
      wait_accepted(2 + scenario % 3, 64'd10000);
      repeat ($urandom_range(25, 0)) @(posedge clk);
      to_clk_phase(0.1 + 0.2 * scenario);
      pulse_core_reset();

      // first cycle after the reset: the held Gaussian and a register read
      read_check(ADDR_FX, 1'b1, "first register access after a core reset");
      mark_cut();
      run_traffic(1'b0, 0, 64'd50000);
      check_segment($sformatf("core reset %0d", scenario));
      if (count_whole() == 0) begin
        fail("no Gaussian was accepted after the core reset");
      end
      clear_segment();
      read_shadow("uncommitted shadow after a core reset");
      wait_idle(idle_time);
    end
  endtask

  task automatic run_reset_cfg();
    realtime     idle_time;
    realtime     ack_time;
    logic [31:0] value;
    real         stop_delay;

    check_camera_pair();
    load_zero_key();
    find_reset_case();
    find_usable(1'b1);
    start_run();
    range_culls_before_reset();

    for (int scenario = 0; scenario < 4; scenario++) begin
      configure(CASE_CAMERA_B);
      set_ready(scenario == 1 ? 50 : 100);
      offer_next(CASE_CAMERA_B, 14, EXPECT_EXACT, -1);
      wait_accepted(3, 64'd10000);
      repeat ($urandom_range(20, 0)) @(posedge clk);
      to_cfg_phase(0.1 + 0.2 * scenario);
      fork
        pulse_cfg_reset();
        begin
          // Offers stop early in the reset, so every camera_b Gaussian is
          // taken before the reset-value transfer can reach the core.
          repeat (5) @(posedge clk);
          offer_queue.delete();
          set_ready(100);
        end
      join

      // first cycle after the reset
      case (scenario)
        0: read_check(ADDR_FX, 1'b1, "first access after a cfg reset");
        1: begin
          reg_access(1'b1, ADDR_NEAR, 32'h3F00_0000, 1'b1, value);
          read_check(ADDR_NEAR, 1'b0, "write in the first cycle after a cfg reset");
        end
        2: read_check(ADDR_ID, 1'b1, "first access after a cfg reset");
        default: reg_access(1'b0, ADDR_STATUS, 32'h0, 1'b1, value);
      endcase
      wait_idle(idle_time);

      // The write raced the reset-value transfer, which takes the shadow as
      // it stands when the transfer starts, so the reset values are committed.
      if (scenario == 1) begin
        write_config(reset_case);
        commit(1'b1, ack_time);
        wait_idle(idle_time);
      end
      read_shadow("shadow after a cfg reset");
      check_range_culls(case_range_culls[CASE_EXTREMES], "RANGE_CULLS after a cfg reset");
      for (int s = 0; s < slots; s++) begin
        if (slot_accept_cycle[s] >= 0 && slot_accept_time[s] > cfg_release_time) begin
          fail($sformatf("%s was taken only after the cfg reset ended, so its configuration is unknown", slot_label(s)));
        end
      end

      // reset values apply in the core
      offer_next(reset_case, 4, EXPECT_EXACT, -1);
      run_traffic(1'b0, 0, 64'd50000);
      check_segment($sformatf("cfg reset %0d", scenario));
      clear_segment();
      active_case = reset_case;
    end

    // clk stopped at points of a transfer, from before the core takes it
    // until after the register port has seen its ack
    for (int point = 0; point < 5; point++) begin
      stop_delay = (0.4 + 0.8 * point) * cfg_period;
      stopped_clock_point(stop_delay, 1'b0, $sformatf("cfg reset with clk stopped %0.1f ns after a COMMIT", stop_delay));
    end

    // The same while the core holds ack, with CX written after the reset
    // and never committed
    for (int point = 0; point < 6; point++) begin
      stop_delay = (9.3 + 2.0 * point) * clk_period;
      stopped_clock_point(stop_delay, 1'b1,
                          $sformatf("cfg reset with clk stopped %0.1f ns after a COMMIT, CX written after it", stop_delay));
    end
    check_range_culls(case_range_culls[CASE_EXTREMES], "RANGE_CULLS after cfg resets with clk stopped");
  endtask

  // The core clock is stopped during a transfer to camera_b and the register
  // port is reset while it stays stopped, which is allowed because a clock
  // must run only during its own domain's reset. No transfer can finish
  // without the core, so STATUS stays busy, and once clk runs again the
  // reset values apply. A write accepted after the reset goes into the
  // shadow only, so the reset values apply with it as well.
  task automatic stopped_clock_point(input real delay_ns, input bit write_after, input string label);
    realtime     idle_time;
    logic [31:0] value;

    if (active_case != reset_case) begin
      configure(reset_case);
    end
    write_config(CASE_CAMERA_B);
    set_ready(100);
    fork
      reg_access(1'b1, ADDR_COMMIT, $urandom, 1'b0, value);
      begin
        @(posedge reg_ack);
        #(delay_ns);
        clk_stop = 1'b1;
      end
    join
    #(clk_period);

    to_cfg_phase(0.1);
    pulse_cfg_reset();
    if (write_after) begin
      repeat (2) @(posedge cfg_clk);
      #(cfg_drive);
      reg_access(1'b1, ADDR_CX, 32'h44BB_8000, 1'b1, value);
    end else begin
      read_check(ADDR_ID, 1'b1, {label, ", first access"});
    end
    repeat (8) @(posedge cfg_clk);
    reg_read(ADDR_STATUS, value);
    if (!value[0]) begin
      fail($sformatf("%s: STATUS reads idle while clk is stopped", label));
    end
    read_shadow({label, ", shadow while clk is stopped"});
    clk_stop = 1'b0;

    wait_idle(idle_time);
    if (write_after) begin
      offer_central(reset_case, 2);
      settle(64'd20000);
    end else begin
      offer_next(reset_case, 2, EXPECT_EXACT, -1);
      run_traffic(1'b0, 0, 64'd50000);
    end
    check_segment(label);
    clear_segment();
    active_case = reset_case;
  endtask

  task automatic run_reset_both();
    realtime idle_time;

    check_camera_pair();
    load_zero_key();
    find_reset_case();
    need_camera_reset_case();
    find_usable(1'b1);
    start_run();
    range_culls_before_reset();

    for (int scenario = 0; scenario < 4; scenario++) begin
      configure(CASE_CAMERA_B);
      set_ready(scenario == 3 ? 30 : 90);
      offer_next(CASE_CAMERA_B, 12, EXPECT_EXACT, -1);
      wait_accepted(3, 64'd10000);
      repeat ($urandom_range(20, 0)) @(posedge clk);
      to_cfg_phase(0.1 + 0.15 * scenario);
      fork
        begin
          // the core reset starts with, after, or ends after the cfg reset
          case (scenario)
            1:       #(3.3 * clk_period);
            3:       #((CFG_RESET_CYCLES - 1) * cfg_period + 0.4 * clk_period);
            default: ;
          endcase
          pulse_core_reset();
        end
        begin
          if (scenario == 2) begin
            #(0.9 * cfg_period);
          end
          pulse_cfg_reset();
          read_check(ADDR_FX, 1'b1, "first access after both resets");
        end
        begin
          // Reset-configuration Gaussians wait at gin for the core to leave
          // reset. With both resets asserted together the core reset outlasts
          // the old request, so only the reset values may apply. Otherwise
          // camera_b may apply first, once, before the reset-value transfer.
          wait (rst_n == 1'b0);
          repeat (RESET_EDGES + 1) @(posedge clk);
          offer_queue.delete();
          gin_withdraw = 1'b1;
          @(posedge clk);
          if (scenario == 0) begin
            offer_next(reset_case, 5, EXPECT_EXACT, -1);
          end else begin
            offer_next(reset_case, 5, EXPECT_EITHER, CASE_CAMERA_B);
          end
        end
      join
      mark_cut();
      wait_idle(idle_time);
      read_shadow("shadow after both resets");
      offer_next(reset_case, 3, EXPECT_EXACT, -1);
      run_traffic(1'b0, 0, 64'd50000);
      check_range_culls(0, "RANGE_CULLS after both resets");
      check_segment($sformatf("both resets %0d", scenario));
      check_one_switch($sformatf("both resets %0d", scenario), idle_time);
      if (count_whole() == 0) begin
        fail("no Gaussian was accepted after both resets");
      end
      clear_segment();
      active_case = reset_case;
    end

    overlap_points();
  endtask

  // ==========================================================================
  // Resets swept over the cycles of one configuration transfer
  // ==========================================================================

  localparam int SWEEP_CORE = 0;
  localparam int SWEEP_CFG  = 1;
  localparam int SWEEP_BOTH = 2;

  // A transfer from the reset configuration to camera_b, with or without a
  // Gaussian in flight, and a reset asserted a given time after the COMMIT's
  // acknowledge rises. A core reset alone leaves camera_b, the last one
  // committed; any cfg reset leaves the reset values. Both resets asserted
  // together leave the reset values too, because the core reset outlasts the
  // camera_b request, so the Gaussian waiting at gin must use them.
  task automatic sweep_point(input int kind, input bit busy, input real delay_ns, input string label);
    realtime     idle_time;
    logic [31:0] unused;

    if (active_case != reset_case) begin
      configure(reset_case);
    end
    write_config(CASE_CAMERA_B);
    set_ready(100);
    if (busy) begin
      offer_next(reset_case, 1, EXPECT_EXACT, -1);
      wait_accepted(1, 64'd10000);
    end

    fork
      reg_access(1'b1, ADDR_COMMIT, $urandom, 1'b0, unused);
      begin
        @(posedge reg_ack);
        #(delay_ns);
        if (kind == SWEEP_CORE) begin
          pulse_core_reset();
        end else if (kind == SWEEP_CFG) begin
          pulse_cfg_reset();
        end else begin
          fork
            pulse_core_reset();
            pulse_cfg_reset();
          join
        end
      end
      begin
        if (kind != SWEEP_CFG) begin
          wait (rst_n == 1'b0);
          repeat (RESET_EDGES + 1) @(posedge clk);
          if (kind == SWEEP_CORE) begin
            offer_next(CASE_CAMERA_B, 1, EXPECT_EXACT, -1);
          end else begin
            offer_next(reset_case, 1, EXPECT_EXACT, -1);
          end
        end
      end
    join

    read_check(ADDR_FX, 1'b1, {label, ", first access after the reset"});
    if (kind != SWEEP_CFG) begin
      mark_cut();
    end
    wait_idle(idle_time);
    if (kind != SWEEP_CORE) begin
      read_shadow({label, ", shadow"});
      offer_next(reset_case, 1, EXPECT_EXACT, -1);
    end
    run_traffic(1'b0, 0, 64'd50000);
    check_segment(label);
    check_one_switch(label, idle_time);
    if (count_whole() == 0) begin
      fail($sformatf("%s: no Gaussian was accepted after the reset", label));
    end
    clear_segment();
    active_case = (kind == SWEEP_CORE) ? CASE_CAMERA_B : reset_case;
  endtask

  // Length of one transfer without a reset, in cfg_clk cycles
  task automatic measure_transfer(input bit busy, output int length);
    realtime     idle_time;
    realtime     start_time;
    logic [31:0] unused;
    if (active_case != reset_case) begin
      configure(reset_case);
    end
    write_config(CASE_CAMERA_B);
    set_ready(100);
    if (busy) begin
      offer_next(reset_case, 1, EXPECT_EXACT, -1);
      wait_accepted(1, 64'd10000);
    end
    fork
      reg_access(1'b1, ADDR_COMMIT, $urandom, 1'b0, unused);
      begin
        @(posedge reg_ack);
        start_time = $realtime;
      end
    join
    wait_idle(idle_time);
    active_case = CASE_CAMERA_B;
    length = int'((idle_time - start_time) / cfg_period);
    offer_next(CASE_CAMERA_B, 1, EXPECT_EXACT, -1);
    run_traffic(1'b0, 0, 64'd20000);
    check_segment("sweep reference transfer");
    clear_segment();
    $display("sweep: a transfer %s takes about %0d cfg_clk cycles", busy ? "behind a Gaussian" : "into an idle core", length);
  endtask

  // Every cycle of a transfer into an idle core, then every few cycles of one
  // that waits for a Gaussian to leave the projection unit
  task automatic run_reset_sweep();
    realtime idle_time;
    int      length;
    int      step_cfg;
    int      step_clk;
    string   label;

    check_camera_pair();
    find_reset_case();
    need_camera_reset_case();
    find_usable(1'b1);
    start_run();
    active_case = reset_case;

    for (int busy = 0; busy < 2; busy++) begin
      measure_transfer(busy[0], length);
      length   = length + 2;
      step_cfg = busy ? 4 : 1;
      step_clk = busy ? 7 : 1;
      label    = busy ? " behind a Gaussian" : "";
      for (int k = 0; k <= length; k += step_cfg) begin
        sweep_point(SWEEP_CFG, busy[0], k * cfg_period + 0.3 * cfg_period, $sformatf("cfg reset at transfer cycle %0d%s", k, label));
      end
      for (int k = 0; k <= length; k += step_cfg) begin
        sweep_point(SWEEP_BOTH, busy[0], k * cfg_period + 0.6 * cfg_period, $sformatf("both resets at transfer cycle %0d%s", k, label));
      end
      for (int k = 0; k <= length * 5; k += step_clk) begin
        sweep_point(SWEEP_CORE, busy[0], k * clk_period + 0.3 * clk_period, $sformatf("core reset at transfer clk cycle %0d%s", k, label));
      end
    end
  endtask

  // ==========================================================================
  // Both resets overlapping, the core reset ending last
  // ==========================================================================

  localparam int OVERLAP_RISE_LIMIT = 200;

  typedef struct {
    int  hold;
    real skew;
    real phase;
    int  cycles;
    bit  traffic;
  } overlap_t;

  // worst rise of gin_ready over the points
  real overlap_worst;
  int  overlap_worst_point;
  real overlap_lead_min;
  real overlap_lead_max;

  // Edge m+2 of cfg_clk for cfg_rst_n, and how many edges sampled it low
  task automatic watch_cfg_reset(output realtime end_time, output int low_edges);
    low_edges = 0;
    do begin
      @(posedge cfg_clk);
    end while (cfg_rst_n);
    do begin
      low_edges = low_edges + 1;
      @(posedge cfg_clk);
    end while (!cfg_rst_n);
    repeat (2) @(posedge cfg_clk);
    end_time = $realtime;
  endtask

  // Edge m+2 of clk for rst_n, the first edge from there on that loads
  // gin_ready with 1, and the first edge from k+2 to m+1 that does. gin_ready
  // is read just after each edge, so it shows what that edge loaded.
  task automatic watch_core_reset(output realtime end_time, output realtime rise_time, output realtime early_time,
                                  output int low_edges);
    int      edges;
    int      high_edge;
    realtime edge_time;

    do begin
      @(posedge clk);
    end while (rst_n);
    edges      = 0;
    high_edge  = -1;
    low_edges  = 0;
    end_time   = -1.0;
    rise_time  = -1.0;
    early_time = -1.0;

    forever begin
      if (high_edge < 0 && rst_n) begin
        high_edge = edges;
      end else if (high_edge < 0) begin
        low_edges = low_edges + 1;
      end
      edge_time = $realtime;
      #0.01;
      if (high_edge >= 0 && edges == high_edge + 2) begin
        end_time = edge_time;
      end
      if (gin_ready === 1'b1 && end_time >= 0.0) begin
        rise_time = edge_time;
        break;
      end
      if (gin_ready === 1'b1 && edges >= 2 && early_time < 0.0) begin
        early_time = edge_time;
      end
      if (high_edge >= 0 && edges >= high_edge + 2 + OVERLAP_RISE_LIMIT) begin
        break;
      end
      @(posedge clk);
      edges = edges + 1;
    end
  endtask

  // One point: camera_b committed and clk moved so that cfg_clk's edges
  // follow clk's by phase clk periods. cfg_rst_n is held for hold cycles,
  // rst_n falls skew ns after it and rises so that the core reset ends
  // cycles less phase clk periods after the register port's. With traffic,
  // camera_b Gaussians run into the resets and reset-value Gaussians wait at
  // gin through them.
  task automatic overlap_point(input int point, input overlap_t row);
    realtime edge_time;
    realtime cfg_assert;
    realtime core_assert;
    realtime core_release;
    realtime port_plan;
    realtime port_end;
    realtime core_end;
    realtime rise_time;
    realtime early_time;
    realtime idle_time;
    real     lead_plan;
    real     lead;
    real     delay;
    int      cfg_low;
    int      core_low;
    string   order;
    string   traffic;
    string   label;

    lead_plan = (row.cycles - row.phase) * clk_period;
    if (row.skew > 0.0) begin
      order = $sformatf("rst_n %0.1f ns after it", row.skew);
    end else if (row.skew < 0.0) begin
      order = $sformatf("rst_n %0.1f ns before it", -row.skew);
    end else begin
      order = "rst_n with it";
    end
    traffic = "idle";
    if (row.traffic) begin
      traffic = "with traffic";
    end
    label = $sformatf("point %0d (cfg_rst_n %0d cfg_clk cycles, %s, cfg_clk %0.2f clk periods behind clk, register port out of reset %0.2f ns before the core, %s)",
                      point, row.hold, order, row.phase, lead_plan, traffic);
    point_label = label;

    configure(CASE_CAMERA_B);
    set_ready(100);

    // clk phase
    clk_park = 1'b1;
    #(clk_period);
    @(posedge cfg_clk);
    restart_clk($realtime + (2.0 - row.phase) * clk_period);

    if (row.traffic) begin
      offer_next(CASE_CAMERA_B, 12, EXPECT_EXACT, -1);
      wait_accepted(2 + point % 3, 64'd10000);
      repeat ($urandom_range(8, 0)) @(posedge clk);
    end

    // Each reset input changes midway between two edges of its clock, so
    // that k and m follow from the times alone.
    @(posedge cfg_clk);
    edge_time    = $realtime;
    cfg_assert   = edge_time + cfg_period + (1.5 - row.phase) * clk_period;
    core_assert  = cfg_assert + row.skew;
    port_plan    = edge_time + (row.hold + 4) * cfg_period;
    core_release = port_plan + lead_plan - 2.5 * clk_period;
    if (core_release - core_assert < (CORE_RESET_CYCLES + 1) * clk_period) begin
      fatal($sformatf("%s holds rst_n for less than %0d clk cycles", label, CORE_RESET_CYCLES));
    end

    fork
      begin
        #(cfg_assert - $realtime);
        cfg_rst_n  = 1'b0;
        armed_cfg  = 1'b1;
        reg_random = 1'b1;
        reset_shadow_model();
        #(row.hold * cfg_period);
        reg_random       = 1'b0;
        reg_req          = 1'b0;
        cfg_rst_n        = 1'b1;
        cfg_release_time = $realtime;
        resets_done      = resets_done + 1;
        read_check(ADDR_FX, 1'b1, {label, ", first access after the register-port reset"});
      end
      begin
        #(core_assert - $realtime);
        rst_n            = 1'b0;
        armed_core       = 1'b1;
        core_reset_cycle = cycle;
        #(core_release - $realtime);
        rst_n       = 1'b1;
        resets_done = resets_done + 1;
      end
      watch_cfg_reset(port_end, cfg_low);
      watch_core_reset(core_end, rise_time, early_time, core_low);
      begin
        if (row.traffic) begin
          wait (rst_n == 1'b0);
          repeat (RESET_EDGES + 1) @(posedge clk);
          offer_queue.delete();
          gin_withdraw = 1'b1;
          @(posedge clk);
          offer_next(reset_case, 3, EXPECT_EXACT, -1);
        end
      end
    join
    mark_cut();

    // the point as the ports saw it
    lead = core_end - port_end;
    if (cfg_low != row.hold || core_low < CORE_RESET_CYCLES) begin
      fail($sformatf("%s: cfg_rst_n sampled low at %0d cfg_clk edges and rst_n at %0d clk edges", label, cfg_low, core_low));
    end
    if (lead <= 0.0) begin
      fail($sformatf("%s: the core reset ended %0.3f ns before the register port's, not after it", label, -lead));
    end else if (lead < lead_plan - 0.001 || lead > lead_plan + 0.001) begin
      fail($sformatf("%s: the register port left reset %0.3f ns before the core", label, lead));
    end
    overlap_lead_min = (lead < overlap_lead_min) ? lead : overlap_lead_min;
    overlap_lead_max = (lead > overlap_lead_max) ? lead : overlap_lead_max;

    // rise of gin_ready
    if (early_time >= 0.0) begin
      fail($sformatf("%s: gin_ready rose at %0.3f ns, %0.3f ns before the core reset ended", label, early_time,
                     core_end - early_time));
    end
    if (rise_time < 0.0) begin
      fail($sformatf("%s: gin_ready did not rise within %0d clk cycles after the core reset ended", label,
                     OVERLAP_RISE_LIMIT));
    end else begin
      delay = (rise_time - core_end) / cfg_period;
      if (delay > overlap_worst) begin
        overlap_worst       = delay;
        overlap_worst_point = point;
      end
      if (rise_time - core_end > 2.0 * cfg_period + 0.001) begin
        fail($sformatf("%s: gin_ready rose %0.2f cfg_clk cycles (%0.1f ns) after the core reset ended at %0.3f ns, expected at most 2",
                       label, delay, rise_time - core_end, core_end));
      end
      $display("overlapping resets, point %0d: gin_ready rose %0.2f cfg_clk cycles after the core reset ended, %0.2f ns after the register port's",
               point, delay, rise_time - port_end);
    end

    // reset values in use
    wait_idle(idle_time);
    read_shadow({label, ", shadow"});
    offer_central(reset_case, 1);
    offer_next(reset_case, 1, EXPECT_EXACT, -1);
    run_traffic(1'b0, 0, 64'd50000);
    check_segment(label);
    if (count_whole() == 0) begin
      fail($sformatf("%s: no Gaussian was accepted after the resets", label));
    end
    clear_segment();
    point_label = "";
    active_case = reset_case;
  endtask

  // The register port leaves reset from under 1 ns to about 320 ns before the
  // core, at six phases of clk against cfg_clk. gin_ready must stay 0 until
  // edge m+2 of rst_n and rise within 2 cfg_clk cycles of it, and the
  // Gaussians after the resets must use the reset values.
  task automatic overlap_points();
    overlap_t points [$];

    points = '{
      //  hold  skew   phase  cycles  traffic
      '{  8,     0.0,  0.23,    1,    1'b0},
      '{ 11,    -0.2,  0.90,    2,    1'b1},
      '{  9,     0.3,  0.50,    2,    1'b0},
      '{ 10,    -0.4,  0.70,    3,    1'b1},
      '{  8,     0.0,  0.50,    3,    1'b1},
      '{ 11,     0.0,  0.30,    4,    1'b0},
      '{ 11,     0.0,  0.10,    4,    1'b1},
      '{  8,     1.2,  0.90,    6,    1'b1},
      '{  9,     0.0,  0.23,    8,    1'b0},
      '{  8,     0.0,  0.30,   11,    1'b1},
      '{ 10,    -2.2,  0.30,   11,    1'b0},
      '{  9,     0.0,  0.70,   16,    1'b1},
      '{ 11,     2.4,  0.70,   16,    1'b0},
      '{  8,     0.0,  0.50,   25,    1'b0},
      '{ 10,     0.6,  0.90,   52,    1'b1},
      '{  9,     0.0,  0.23,  100,    1'b1},
      '{ 11,    -3.6,  0.50,  160,    1'b0},
      '{  8,     0.0,  0.30,  253,    1'b1},
      '{ 11,    -3.8,  0.90,  254,    1'b1},
      '{ 10,     0.0,  0.70,  254,    1'b0},
      '{  9,     1.7,  0.90,  310,    1'b1},
      '{  8,     0.0,  0.23,  320,    1'b0}
    };
    overlap_worst       = -1.0;
    overlap_worst_point = -1;
    overlap_lead_min    = 1.0e9;
    overlap_lead_max    = -1.0e9;
    active_case         = reset_case;

    foreach (points[i]) begin
      overlap_point(i, points[i]);
    end

    if (overlap_worst < 0.0) begin
      fail("overlapping resets: gin_ready rose after no point");
    end else begin
      $display("overlapping resets: %0d points, register port out of reset %0.2f to %0.2f ns before the core, worst rise of gin_ready %0.2f cfg_clk cycles after the core reset ended at point %0d, limit 2",
               points.size(), overlap_lead_min, overlap_lead_max, overlap_worst, overlap_worst_point);
    end
  endtask

  // ==========================================================================
  // Directed cases: near misses, a grant backlog and the status crossing
  // ==========================================================================

  // Every port is held while the first Gaussian of the grant case fills the
  // port buffers and the rest fill the mask FIFO, then every port is
  // released at one edge, so that all four have credit in the same cycle.
  task automatic grant_backlog();
    longint still;
    int     held_count;

    configure(CASE_GRANT);
    set_ready(0);
    offer_range(CASE_GRANT, 0, case_gaussians[CASE_GRANT], -1, EXPECT_EXACT);
    still      = 0;
    held_count = accepted;
    for (int i = 0; i < 5000 && still < 200; i++) begin
      @(posedge clk);
      if (accepted != held_count) begin
        still      = 0;
        held_count = accepted;
      end else begin
        still = still + 1;
      end
    end
    if (key_valid != 4'b1111) begin
      fail($sformatf("key_valid is %b with every port held behind the grant case, expected a key in every port buffer", key_valid));
    end
    $display("grant: %0d of %0d Gaussians taken with every port held", accepted, case_gaussians[CASE_GRANT]);

    set_ready(100);
    run_traffic(1'b0, 0, 64'd5000);
    check_segment("grant backlog");
    clear_segment();
  endtask

  // The register port is held in reset for far longer than the minimum while
  // the core counts more range culls. The request that is up when the reset
  // ends carries a count from before those culls and must not be copied, so
  // every read from the first cycle after the reset shows 0 or the new count.
  task automatic status_after_cfg_reset();
    logic [31:0] value;
    realtime     idle_time;
    int          half;
    int          shown;

    half = case_gaussians[CASE_RANGE_CULLS] / 2;
    configure(CASE_RANGE_CULLS);
    set_ready(100);
    offer_range(CASE_RANGE_CULLS, 0, half, -1, EXPECT_EXACT);
    run_traffic(1'b0, 0, 64'd20000);
    check_range_culls(half, "RANGE_CULLS before a long cfg reset");

    to_cfg_phase(0.1);
    cfg_rst_n  = 1'b0;
    armed_cfg  = 1'b1;
    reg_random = 1'b1;
    reset_shadow_model();
    repeat (20) @(posedge cfg_clk);
    offer_range(CASE_RANGE_CULLS, half, half, -1, EXPECT_EXACT);
    wait_accepted(2 * half, 64'd10000);
    repeat (40) @(posedge cfg_clk);
    to_cfg_phase(0.1);
    reg_random       = 1'b0;
    reg_req          = 1'b0;
    cfg_rst_n        = 1'b1;
    cfg_release_time = $realtime;
    resets_done      = resets_done + 1;

    shown = 0;
    for (int n = 0; n < 24; n++) begin
      reg_access(1'b0, ADDR_RANGE_CULLS, 32'h0, n == 0, value);
      if (value != 32'h0 && value != 32'(2 * half)) begin
        fail($sformatf("RANGE_CULLS reads %0d after a cfg reset, expected 0 until the count after the reset (%0d) arrives",
                       value, 2 * half));
      end
      if (value != 32'h0) begin
        shown = shown + 1;
      end
    end
    if (shown == 0) begin
      fail("RANGE_CULLS shows no count within 48 cfg_clk cycles after a cfg reset");
    end
    wait_idle(idle_time);
    active_case = reset_case;
    run_traffic(1'b0, 0, 64'd20000);
    check_segment("range culls across a long cfg reset");
    clear_segment();
  endtask

  // Range culls flow while cfg_clk stops, the core is reset and cfg_clk runs
  // again. The first read shows the count shown when the clock stopped. A
  // request taken just before the stop may still be copied once the clock
  // runs, so a larger count from before the reset can follow, never more
  // than the count before the point plus the Gaussians it took. Then 0
  // arrives, as the offers are withdrawn. Each point stops the clock one
  // cfg_clk cycle later, so that the points fall on every phase of the
  // status handshake.
  task automatic status_stopped_clock();
    logic [31:0] value;
    logic [31:0] last;
    logic [31:0] limit;
    realtime     idle_time;
    bit          zero_seen;

    configure(CASE_RANGE_CULLS);
    set_ready(100);
    for (int point = 0; point < 10; point++) begin
      repeat (RANGE_SETTLE) @(posedge cfg_clk);
      reg_read(ADDR_RANGE_CULLS, limit);
      offer_range(CASE_RANGE_CULLS, 0, case_gaussians[CASE_RANGE_CULLS], -1, EXPECT_EXACT);
      wait_accepted(16, 64'd10000);
      to_cfg_phase(0.1);
      repeat (point) @(posedge cfg_clk);
      cfg_stop = 1'b1;
      #(40 * clk_period);
      offer_queue.delete();
      gin_withdraw = 1'b1;
      pulse_core_reset();
      mark_cut();
      limit = limit + 32'(accepted);
      #(60 * clk_period);
      cfg_stop = 1'b0;

      zero_seen = 1'b0;
      for (int n = 0; n < 12; n++) begin
        reg_access(1'b0, ADDR_RANGE_CULLS, 32'h0, n == 0, value);
        if (n == 0) begin
          last = value;
        end else if (zero_seen ? value != 32'h0 : value != 32'h0 && (value < last || value > limit)) begin
          fail($sformatf("point %0d: RANGE_CULLS reads %0d after a core reset with cfg_clk stopped, expected %0d to %0d until 0 arrives",
                         point, value, last, limit));
        end
        if (!zero_seen && value != 32'h0) begin
          last = value;
        end
        zero_seen = zero_seen || value == 32'h0;
      end
      if (!zero_seen) begin
        fail($sformatf("point %0d: RANGE_CULLS does not return to 0 after a core reset with cfg_clk stopped", point));
      end
      wait_idle(idle_time);
      run_traffic(1'b0, 0, 64'd20000);
      check_segment($sformatf("range culls cut by a core reset with cfg_clk stopped, point %0d", point));
      clear_segment();
    end
  endtask

  // Every port is held while the fill window of the grant case takes all 12
  // buffer entries and the windows behind it wait in the mask FIFO, below its
  // full flag. Once every hit is in, the port outputs depend on the grant
  // rules and key_ready alone, so the crossbar model checks them at every
  // edge from the release on.
  task automatic grant_release(input int gaussians [$], input bit random_ready, input string label);
    logic [63:0] keys [$];
    int          g;

    set_ready(0);
    foreach (gaussians[i]) begin
      add_offer(gaussians[i], -1, EXPECT_EXACT);
    end
    wait_offers_taken(64'd5000);
    repeat (RELEASE_QUIET) @(posedge clk);

    crossbar.clear();
    foreach (gaussians[i]) begin
      g = gaussians[i];
      keys.delete();
      for (int k = 0; k < count_of(g); k++) begin
        keys.push_back(key_mem[expect_first[g] + k]);
      end
      crossbar.add_gaussian(keys);
    end
    crossbar.start(label);

    ready_random = random_ready;
    set_ready(100);
    run_traffic(1'b0, 0, 64'd5000);
    ready_random = 1'b0;
    if (crossbar.armed && !crossbar.drained()) begin
      fail($sformatf("%s: the grant model still holds keys after the drain", label));
    end
    crossbar.stop();
    $display("%s: %0d edges and %0d grants followed the grant model", label, crossbar.edges, crossbar.grants);
    check_segment(label);
    clear_segment();
  endtask

  task automatic run_directed();
    int fill;
    int retire;

    load_case(CASE_NEAR_MISS);
    load_case(CASE_GRANT);
    load_case(CASE_RANGE_CULLS);
    load_case(CASE_TILES);
    load_case(CASE_WORKLOAD);
    load_case(CASE_GRANT_RETIRE);
    start_run();

    // sides one unit beyond the cutoff at the first tile of a window
    configure(CASE_NEAR_MISS);
    set_ready(100);
    offer_range(CASE_NEAR_MISS, 0, case_gaussians[CASE_NEAR_MISS], -1, EXPECT_EXACT);
    run_traffic(1'b0, 0, 64'd20000);
    check_segment("near misses");
    clear_segment();

    grant_backlog();

    // Windows with one or two hits behind the fill, so that one grant
    // empties the first three candidates
    fill = case_first[CASE_GRANT];
    configure(CASE_GRANT);
    grant_release('{fill, case_first[CASE_TILES] + 53, fill + 1}, 1'b0, "grant release behind the fill, tiles case");
    grant_release('{fill, case_first[CASE_WORKLOAD] + 117, fill + 1}, 1'b0, "grant release behind the fill, workload case");
    if (crossbar.three_retired == 0) begin
      fail("no grant of the release runs emptied and retired the first three candidates at one edge");
    end
    grant_release('{fill, fill + 2, fill + 3}, 1'b1, "grant release behind the fill, random key_ready");

    // Three one-hit windows behind the fill retire at the first grant, and
    // the next grant needs the fourth candidate behind them
    retire = case_first[CASE_GRANT_RETIRE];
    configure(CASE_GRANT_RETIRE);
    grant_release('{retire, retire + 1, retire + 2, retire + 3, retire + 4}, 1'b0,
                  "grant release behind the fill, three candidates retired at one edge");

    status_after_cfg_reset();
    status_stopped_clock();
  endtask

  // ==========================================================================
  // Status crossing across a core reset with cfg_clk stopped
  // ==========================================================================

  localparam int CROSSING_FIRST = 4;
  localparam int CROSSING_LAST  = 26;
  localparam int CROSSING_CULLS = 8;

  // cfg_clk stops right after the edge that takes the core's request into
  // the register side's first synchronizer flop, and the core is reset while
  // it is stopped. About 16 cycles after the reset the core loads the
  // snapshot again. Each point restarts cfg_clk one clk cycle later than the
  // one before, from well before that load until after it. The own bench
  // checks inside the design that the snapshot holds while the register side
  // can still copy it. At the port every read shows the count from before
  // the reset or 0.
  task automatic run_crossing();
    logic [31:0] value;
    realtime     idle_time;
    realtime     restart_time;
    bit          seen_low;
    bit          zero_seen;
    int          edges;
    string       label;

    load_case(CASE_RANGE_CULLS);
    start_run();
    if (!probe_live) begin
      fatal("test=crossing needs the own bench, which sees the status crossing inside the design");
    end
    configure(CASE_RANGE_CULLS);
    set_ready(100);

    for (int offset = CROSSING_FIRST; offset <= CROSSING_LAST; offset++) begin
      label = $sformatf("cfg_clk restarted %0d clk cycles after a core reset", offset);

      // a count for the reset to clear
      offer_range(CASE_RANGE_CULLS, 0, CROSSING_CULLS, -1, EXPECT_EXACT);
      run_traffic(1'b0, 0, 64'd20000);
      check_segment({label, ", range culls"});
      clear_segment();
      check_range_culls(CROSSING_CULLS, {label, ", RANGE_CULLS before the reset"});

      // stop on the next request taken into the first flop
      seen_low = 1'b0;
      edges    = 0;
      forever begin
        @(posedge cfg_clk);
        #0.01;
        edges = edges + 1;
        if (seen_low && probe_request) begin
          break;
        end
        seen_low = seen_low || !probe_request;
        if (edges > 400) begin
          fatal("no status request reached the register side's first synchronizer flop within 400 cfg_clk cycles");
        end
      end
      cfg_park = 1'b1;

      // core reset, then the first cfg_clk edge offset clk cycles after it ends
      to_clk_phase(0.3);
      pulse_core_reset();
      @(posedge clk);
      restart_time = $realtime + (offset - 1 + 0.23) * clk_period;
      if (restart_time - cfg_period / 2.0 <= $realtime) begin
        fatal($sformatf("%s: the restart falls before the reset ends", label));
      end
      #(restart_time - cfg_period / 2.0 - $realtime);
      cfg_park = 1'b0;

      zero_seen = 1'b0;
      for (int n = 0; n < 12; n++) begin
        reg_access(1'b0, ADDR_RANGE_CULLS, 32'h0, 1'b0, value);
        if (zero_seen ? value != 32'h0 : value != 32'(CROSSING_CULLS) && value != 32'h0) begin
          fail($sformatf("%s: RANGE_CULLS reads %0d, expected %0d until 0 arrives", label, value, CROSSING_CULLS));
        end
        zero_seen = zero_seen || value == 32'h0;
      end
      if (!zero_seen) begin
        fail($sformatf("%s: RANGE_CULLS does not return to 0", label));
      end
      wait_idle(idle_time);
    end
    $display("crossing: %0d restart points from %0d to %0d clk cycles after the reset", CROSSING_LAST - CROSSING_FIRST + 1,
             CROSSING_FIRST, CROSSING_LAST);
  endtask

  // ==========================================================================
  // Configuration crossing across a register-port reset with clk stopped
  // ==========================================================================

  localparam int          CFG_CROSSING_STOPS = 25;
  localparam logic [31:0] CFG_CROSSING_CX    = 32'h44BB_8000;

  // A COMMIT of CX alone, clk stopped a whole number of clk cycles after its
  // reg_ack, and a register-port reset while clk stays stopped. The stops run
  // from the reg_ack until the core's ack has fallen again, so they leave the
  // core's request synchronizer and ack in every state of a transfer. For
  // each stop clk restarts at several offsets from the cfg_clk edge at which
  // the port logic leaves reset, the edge at which START could first load X.
  // The own bench checks inside the design that X holds while the core can
  // still apply it. At the ports STATUS returns to idle and a Gaussian near
  // the principal point shows that the core ends with the reset values.
  task automatic run_cfg_crossing();
    real         offsets [8];
    int          states [8];
    int          required [$];
    int          points;
    int          polls;
    int          waited;
    int          s;
    int          missing;
    int          extra;
    realtime     reset_end;
    logic [31:0] value;
    string       restart;
    string       label;
    string       summary;

    offsets  = '{-4.0, -0.5, 0.0, 0.01, 0.3, 0.6, 0.9, 3.0};
    required = '{3'b000, 3'b100, 3'b110, 3'b111, 3'b011, 3'b001};
    foreach (states[i]) begin
      states[i] = 0;
    end
    points = 0;

    find_reset_case();
    start_run();
    if (!probe_live) begin
      fatal("test=cfg_crossing needs the own bench, which sees the configuration crossing inside the design");
    end
    set_ready(100);

    for (int stop = 0; stop < CFG_CROSSING_STOPS; stop++) begin
      foreach (offsets[i]) begin
        if (offsets[i] < 0.0) begin
          restart = $sformatf("%0.2f ns before", -offsets[i]);
        end else if (offsets[i] > 0.0) begin
          restart = $sformatf("%0.2f ns after", offsets[i]);
        end else begin
          restart = "at";
        end
        label       = $sformatf("clk stopped %0d cycles after a COMMIT, restarted %s the edge at which the cfg reset ends", stop,
                                restart);
        point_label = label;

        // clk edges 0.23 clk periods ahead of cfg_clk's, as from the start
        clk_park = 1'b1;
        #(clk_period);
        @(posedge cfg_clk);
        restart_clk($realtime + (1.0 - 0.23) * clk_period);

        // COMMIT of CX, clk stopped after stop clk cycles
        reg_write(ADDR_CX, CFG_CROSSING_CX);
        fork
          reg_access(1'b1, ADDR_COMMIT, $urandom, 1'b0, value);
          begin
            @(posedge reg_ack);
            #(stop * clk_period);
            clk_park = 1'b1;
          end
        join
        #(clk_period);
        states[probe_apply] = states[probe_apply] + 1;

        // The port logic leaves reset at the third edge that samples
        // cfg_rst_n high, CFG_RESET_CYCLES + 3 edges after the one before
        // the reset.
        to_cfg_phase(0.1);
        reset_end = $realtime + (CFG_RESET_CYCLES + 3 - 0.1) * cfg_period;
        pulse_cfg_reset();
        restart_clk(reset_end + offsets[i]);

        // STATUS back to idle
        polls = 0;
        do begin
          reg_read(ADDR_STATUS, value);
          polls = polls + 1;
        end while (value[0] && polls < 40);
        if (value[0]) begin
          fatal($sformatf("%s: STATUS still reads busy after %0d reads", label, polls));
        end

        // One Gaussian under the reset values. Its keys must be in before the
        // next COMMIT, so that the core is empty when that one is due.
        offer_central(reset_case, 1);
        s = slots - 1;
        wait_accepted(slots, 64'd2000);
        waited = 0;
        while (!slot_settled(s) && waited < 400) begin
          @(posedge clk);
          waited = waited + 1;
        end
        slot_keys[s].sort();
        diff_keys(s, slot_gaussian[s], 1'b0, missing, extra);
        if (missing != 0 || extra != 0) begin
          report_slot(s, slot_gaussian[s], label);
        end
        points = points + 1;
      end

      // late or repeated keys
      point_label = "";
      drain(64'd20000);
      check_segment($sformatf("cfg crossing, clk stopped %0d cycles after a COMMIT", stop));
      clear_segment();
    end

    // core states the stops left behind, as request synchronizer flops and ack
    summary = "";
    foreach (states[i]) begin
      if (states[i] != 0) begin
        summary = {summary, $sformatf(" %03b x%0d", i[2:0], states[i])};
      end
    end
    foreach (required[i]) begin
      if (states[required[i]] == 0) begin
        fail($sformatf("no stop left the core's request synchronizer and ack at %03b", required[i][2:0]));
      end
    end
    $display("cfg_crossing: %0d points, %0d stops by %0d restarts, core states at the stops:%s", points,
             CFG_CROSSING_STOPS, $size(offsets), summary);
  endtask

  // ==========================================================================
  // Main program
  // ==========================================================================

  initial begin : main_program
    int streams [$];

    errors             = 0;
    cycle              = 0;
    cfg_high_edges     = 0;
    watchdog_cycles    = 2000000;
    gin_current        = -1;
    gin_gap            = 0;
    gin_gap_max        = 0;
    gin_gap_zero       = 100;
    gin_random         = 1'b1;
    gin_withdraw       = 1'b0;
    gin_idle_random    = 1'b1;
    ready_random       = 1'b1;
    key_monitor_on     = 1'b0;
    traffic_done       = 1'b0;
    reg_random         = 1'b1;
    reg_free_time      = -1.0;
    last_ack_time      = 0;
    reg_latency        = 0;
    slots              = 0;
    accepted           = 0;
    accepted_total     = 0;
    keys_received      = 0;
    first_accept_cycle = -1;
    last_accept_cycle  = -1;
    last_key_cycle     = 0;
    core_reset_cycle   = -1;
    cfg_release_time   = 0;
    resets_done        = 0;
    gaussians_loaded   = 0;
    keys_loaded        = 0;
    active_case        = -1;
    reset_case         = -1;
    rotate             = 0;
    older_seen         = 0;
    older_seen_total   = 0;
    armed_core         = 1'b0;
    armed_cfg          = 1'b0;
    color_sparse       = 1'b0;
    clk_stop           = 1'b0;
    clk_park           = 1'b0;
    cfg_stop           = 1'b0;
    cfg_park           = 1'b0;
    switch_ack         = '{0.0, 0.0};
    switch_idle        = '{0.0, 0.0};
    foreach (bank_keys[b]) begin
      bank_keys[b] = 0;
    end
    set_ready(100);
    for (int c = 0; c < CASES; c++) begin
      case_header[c] = 0;
      case_loaded[c] = 0;
    end
    reset_shadow_model();

    rst_n     = 1'b1;
    cfg_rst_n = 1'b1;
    scan_en   = 1'b0;
    scan_in   = '0;
    gin_valid = 1'b0;
    gin_data  = '0;
    key_ready = '0;
    reg_req   = 1'b0;
    reg_we    = 1'b0;
    reg_addr  = '0;
    reg_wdata = '0;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end

    // TILE_ROWS of the design, which the bench cannot read
    if (!$value$plusargs("tile_rows=%d", tile_rows)) begin
      tile_rows = 3;
    end
    if (tile_rows != 3 && tile_rows != 4) begin
      fatal($sformatf("+tile_rows=%0d, expected 3 or 4", tile_rows));
    end
    void'($urandom(seed));
    #0.01;
    $display("run %s seed %0d, clk %0.3f ns, cfg_clk %0.3f ns, TILE_ROWS %0d", test_name, seed, clk_period, cfg_period,
             tile_rows);

    case (test_name)
      "workload": begin
        watchdog_cycles = 200000;
        color_sparse    = 1'b1;
        gin_idle_random = 1'b0;
        // the second stream exceeds 10 windows at TILE_ROWS = 3
        streams = (tile_rows == 4) ? '{CASE_STREAM_ROWS3, CASE_STREAM_ROWS4} : '{CASE_STREAM_ROWS3};
        foreach (streams[i]) begin
          load_case(streams[i]);
        end
        run_cases('{CASE_WORKLOAD}, 1'b0, 0);
        foreach (streams[i]) begin
          run_stream(streams[i]);
        end
      end
      "random": begin
        watchdog_cycles = 400000;
        gin_gap_max     = 12;
        gin_gap_zero    = 50;
        run_cases('{CASE_RANDOM, CASE_TILES}, 1'b1, 300);
      end
      "extremes": begin
        watchdog_cycles = 1000000;
        run_cases('{CASE_EXTREMES, CASE_SCREEN4096, CASE_SCREEN_CLAMP, CASE_CUTOFF}, 1'b0, 0);
      end
      "bigbox": begin
        watchdog_cycles = 400000;
        run_cases('{CASE_BIGBOX}, 1'b1, 120);
      end
      "backpressure": begin
        watchdog_cycles = 400000;
        run_backpressure();
      end
      "camera": begin
        watchdog_cycles = 400000;
        run_camera();
      end
      "registers": begin
        watchdog_cycles = 200000;
        run_registers();
      end
      "reset_core": begin
        watchdog_cycles = 400000;
        run_reset_core();
      end
      "reset_cfg": begin
        watchdog_cycles = 400000;
        run_reset_cfg();
      end
      "reset_both": begin
        watchdog_cycles = 400000;
        run_reset_both();
      end
      "reset_sweep": begin
        watchdog_cycles = 1000000;
        run_reset_sweep();
      end
      "directed": begin
        watchdog_cycles = 200000;
        run_directed();
      end
      "crossing": begin
        watchdog_cycles = 200000;
        run_crossing();
      end
      "cfg_crossing": begin
        watchdog_cycles = 200000;
        run_cfg_crossing();
      end
      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase

    $display("%s: %0d clk cycles, %0d Gaussians accepted, %0d keys received, %0d color words, %0d resets",
             test_name, cycle, accepted_total, keys_received, color_words, resets_done);
    if (older_seen_total != 0) begin
      $display("%s: %0d Gaussians after both resets ran under the configuration committed before them",
               test_name, older_seen_total);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
