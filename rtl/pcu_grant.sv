// ============================================================================
// pcu_grant.sv : crossbar grant logic and grant register
// ============================================================================

module pcu_grant (
  input  logic             clk,
  input  logic             rst_n,

  // Candidate windows, oldest first; invalid slots hold 0
  input  logic [3:0][15:0] candidate,
  input  logic [3:0]       candidate_valid,

  // Port buffer occupancy
  input  logic [3:0][1:0]  buffer_count,

  // To the mask FIFO, for this edge
  output logic [3:0][15:0] granted,
  output logic [3:0]       retire,

  // Grant register
  output logic [15:0]      key_pop,
  output logic [3:0][15:0] port_select,
  output logic [3:0]       port_write
);

  // Counts are thermometer codes saturating at 5: bit k is set when the
  // count is at least k+1.
  function automatic logic [4:0] count_add(input logic [4:0] a, input logic [4:0] b);
    logic [4:0] sum;
    sum[0] = a[0] | b[0];
    sum[1] = a[1] | b[1] | (a[0] & b[0]);
    sum[2] = a[2] | b[2] | (a[1] & b[0]) | (a[0] & b[1]);
    sum[3] = a[3] | b[3] | (a[2] & b[0]) | (a[1] & b[1]) | (a[0] & b[2]);
    sum[4] = a[4] | b[4] | (a[3] & b[0]) | (a[2] & b[1]) | (a[1] & b[2]) | (a[0] & b[3]);
    return sum;
  endfunction

  // --------------------------------------------------------------------------
  // Port credits
  // --------------------------------------------------------------------------

  // A port has credit when its buffer count plus the key in flight is at
  // most 2. port_rank[p][r]: port p has credit and r credited ports below it.
  logic [3:0]      credit;
  logic [3:0][3:0] port_rank;
  logic [4:0]      credits;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      credit[p] = (buffer_count[p] <= 2'd1) | ((buffer_count[p] == 2'd2) & ~port_write[p]);
    end
  end

  always_comb begin
    int below;
    below = 0;
    for (int p = 0; p < 4; p++) begin
      port_rank[p]        = '0;
      port_rank[p][below] = credit[p];
      below               = below + int'(credit[p]);
    end
  end

  always_comb begin
    credits = '0;
    for (int p = 0; p < 4; p++) begin
      credits = count_add(credits, {4'b0, credit[p]});
    end
  end

  // --------------------------------------------------------------------------
  // Eligibility
  // --------------------------------------------------------------------------

  // A tile's bit is eligible only in its oldest candidate window, so every
  // tile has at most one eligible bit.
  logic [3:0][15:0] older;
  logic [3:0][15:0] eligible;
  logic [15:0]      tile_eligible;

  assign older[0] = '0;
  assign older[1] = candidate[0];
  assign older[2] = candidate[0] | candidate[1];
  assign older[3] = candidate[0] | candidate[1] | candidate[2];

  for (genvar w = 0; w < 4; w++) begin : g_eligible
    assign eligible[w] = candidate[w] & ~older[w];
  end

  assign tile_eligible = eligible[0] | eligible[1] | eligible[2] | eligible[3];

  // --------------------------------------------------------------------------
  // Rank of each eligible bit in window order, then tile order
  // --------------------------------------------------------------------------

  // Within each window a Sklansky prefix gives the count of eligible bits
  // below every tile. The window totals give each window's base.
  logic [4:0] prefix [0:3][0:4][0:15];
  logic [4:0] local_rank [0:3][0:15];
  logic [4:0] window_total [0:3];
  logic [4:0] base [0:3];
  logic [4:0] total_01;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      for (int t = 0; t < 16; t++) begin
        prefix[w][0][t] = {4'b0, eligible[w][t]};
      end
      for (int level = 0; level < 4; level++) begin
        for (int t = 0; t < 16; t++) begin
          if (((t >> level) & 1) == 1) begin
            prefix[w][level+1][t] = count_add(prefix[w][level][t], prefix[w][level][((t >> level) << level) - 1]);
          end else begin
            prefix[w][level+1][t] = prefix[w][level][t];
          end
        end
      end
      local_rank[w][0] = '0;
      for (int t = 1; t < 16; t++) begin
        local_rank[w][t] = prefix[w][4][t-1];
      end
      window_total[w] = prefix[w][4][15];
    end
  end

  assign total_01 = count_add(window_total[0], window_total[1]);
  assign base[0]  = '0;
  assign base[1]  = window_total[0];
  assign base[2]  = total_01;
  assign base[3]  = count_add(total_01, window_total[2]);

  // Rank of each tile at its eligible window
  logic [4:0]      tile_rank [0:15];
  logic [15:0][3:0] rank_is;
  logic [15:0]     tile_granted;

  always_comb begin
    for (int t = 0; t < 16; t++) begin
      logic [4:0] tile_base;
      logic [4:0] tile_local;
      tile_base  = '0;
      tile_local = '0;
      for (int w = 0; w < 4; w++) begin
        tile_base  = tile_base | ({5{eligible[w][t]}} & base[w]);
        tile_local = tile_local | ({5{eligible[w][t]}} & local_rank[w][t]);
      end
      tile_rank[t] = count_add(tile_base, tile_local);
      rank_is[t][0] = ~tile_rank[t][0];
      rank_is[t][1] = tile_rank[t][0] & ~tile_rank[t][1];
      rank_is[t][2] = tile_rank[t][1] & ~tile_rank[t][2];
      rank_is[t][3] = tile_rank[t][2] & ~tile_rank[t][3];
      tile_granted[t] = tile_eligible[t] & (|(rank_is[t] & credits[3:0]));
    end
  end

  // --------------------------------------------------------------------------
  // Grant decision
  // --------------------------------------------------------------------------

  logic [3:0][15:0] port_select_next;
  logic [3:0]       port_write_next;
  logic [4:0]       eligible_total;

  assign eligible_total = count_add(base[3], window_total[3]);

  for (genvar w = 0; w < 4; w++) begin : g_granted
    assign granted[w] = eligible[w] & tile_granted;
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int t = 0; t < 16; t++) begin
        port_select_next[p][t] = tile_eligible[t] & (|(rank_is[t] & port_rank[p]));
      end
      port_write_next[p] = |(port_rank[p] & eligible_total[3:0]);
    end
  end

  // --------------------------------------------------------------------------
  // Retire count
  // --------------------------------------------------------------------------

  // The leading k candidates are emptied by this grant when every bit in
  // them is eligible and their bits fit in the credits.
  logic [3:1] clean;
  logic [3:0] fits;

  function automatic logic within_credit(input logic [4:0] total, input logic [4:0] available);
    logic result;
    result = ~total[0];
    for (int n = 1; n <= 4; n++) begin
      result = result | (available[n-1] & ~total[n]);
    end
    return result;
  endfunction

  for (genvar w = 1; w < 4; w++) begin : g_clean
    assign clean[w] = ~|(candidate[w] & older[w]);
  end

  assign fits[0] = within_credit(base[1], credits);
  assign fits[1] = within_credit(base[2], credits);
  assign fits[2] = within_credit(base[3], credits);
  assign fits[3] = within_credit(eligible_total, credits);

  // retire is a thermometer code
  assign retire[0] = candidate_valid[0] & fits[0];
  assign retire[1] = retire[0] & candidate_valid[1] & clean[1] & fits[1];
  assign retire[2] = retire[1] & candidate_valid[2] & clean[2] & fits[2];
  assign retire[3] = retire[2] & candidate_valid[3] & clean[3] & fits[3];

  // --------------------------------------------------------------------------
  // Grant register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_pop     <= '0;
      port_select <= '0;
      port_write  <= '0;
    end else begin
      key_pop     <= tile_granted;
      port_select <= port_select_next;
      port_write  <= port_write_next;
    end
  end

endmodule
