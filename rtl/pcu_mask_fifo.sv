// ============================================================================
// pcu_mask_fifo.sv : hit-mask FIFO with four candidate slots
// ============================================================================

// The four oldest entries sit in candidate slots that the grant reads
// directly. The younger entries wait in a circular backing store whose
// entries are never moved, only read in order into the candidate slots.
module pcu_mask_fifo (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Hit flags of the tiles, one window per cycle
  input  logic [15:0]      hit,

  // From the grant, for this edge
  input  logic [3:0][15:0] granted,
  input  logic [3:0]       retire,

  output logic [3:0][15:0] candidate,
  output logic [3:0]       candidate_valid,
  output logic             full
);

  localparam int BACK_DEPTH = 8;
  localparam int DEPTH      = 4 + BACK_DEPTH;
  localparam int FREE_LIMIT = 4;

  logic [3:0] back_count;
  logic [2:0] back_read;
  logic [2:0] back_write;
  logic [3:0] total;
  logic       push;

  assign push  = |hit;
  assign total = 4'(candidate_valid[0]) + 4'(candidate_valid[1]) + 4'(candidate_valid[2])
               + 4'(candidate_valid[3]) + back_count;

  // --------------------------------------------------------------------------
  // Backing store
  // --------------------------------------------------------------------------

  // The entry at the write pointer is written every cycle. It is free, so a
  // cycle without a push writes it harmlessly, and the enable stays off the
  // late hit path. The stall keeps at least one entry free (at most 11 of 12
  // are ever used), so the write pointer never meets the read pointer.
  logic [BACK_DEPTH-1:0][15:0] back;
  logic [3:0][15:0]            back_head;

  for (genvar e = 0; e < BACK_DEPTH; e++) begin : g_back
    logic        entry_clk;
    logic [15:0] stored;

    pcu_clock_gate u_gate (
      .clk         (clk),
      .enable      (back_write == 3'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= hit;
    end

    assign back[e] = stored;
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      back_head[k] = back[3'(back_read + 3'(k))];
    end
  end

  // --------------------------------------------------------------------------
  // Entries in FIFO order
  // --------------------------------------------------------------------------

  // order[p] is the entry at position p before this edge, with the granted
  // bits removed and the incoming mask at the first free position. Only the
  // grant and the hit flags arrive late, and each enters one gate.
  logic [7:0][15:0] order;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      if (p < 4) begin
        order[p] = {16{candidate_valid[p]}} & candidate[p] & ~granted[p];
      end else begin
        order[p] = {16{back_count > 4'(p - 4)}} & back_head[p - 4];
      end
      order[p] = order[p] | ({16{total == 4'(p)}} & hit);
    end
  end

  // --------------------------------------------------------------------------
  // Candidate slots
  // --------------------------------------------------------------------------

  // Slot i takes the entry at position i + retired. Positions beyond the
  // last entry hold 0, so an invalid slot never shows a pending bit.
  logic [4:0]       retired;
  logic [3:0][15:0] candidate_next;

  assign retired[0] = ~retire[0];
  assign retired[1] = retire[0] & ~retire[1];
  assign retired[2] = retire[1] & ~retire[2];
  assign retired[3] = retire[2] & ~retire[3];
  assign retired[4] = retire[3];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      candidate_next[i] = '0;
      for (int k = 0; k <= 4; k++) begin
        candidate_next[i] = candidate_next[i] | ({16{retired[k]}} & order[i + k]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate <= '0;
    end else begin
      candidate <= candidate_next;
    end
  end

  // --------------------------------------------------------------------------
  // Occupancy
  // --------------------------------------------------------------------------

  // The next state is computed for every retire count and push from the
  // registers alone. The late retire and hit flags only select among them.
  logic [3:0] valid_variant [0:4][0:1];
  logic [3:0] back_count_variant [0:4][0:1];
  logic [2:0] back_read_variant [0:4][0:1];
  logic       full_variant [0:4][0:1];

  always_comb begin
    for (int k = 0; k <= 4; k++) begin
      for (int pushed = 0; pushed <= 1; pushed++) begin
        int after;
        int back_before;
        int back_after;
        after       = int'(total) - k + pushed;
        back_before = int'(back_count);
        back_after  = (after > 4) ? after - 4 : 0;
        for (int i = 0; i < 4; i++) begin
          valid_variant[k][pushed][i] = after > i;
        end
        back_count_variant[k][pushed] = 4'(back_after);
        back_read_variant[k][pushed]  = back_read + 3'(back_before + ((pushed == 1 && total >= 4'd4) ? 1 : 0) - back_after);
        full_variant[k][pushed]       = after > DEPTH - FREE_LIMIT;
      end
    end
  end

  logic [3:0] candidate_valid_next;
  logic [3:0] back_count_next;
  logic [2:0] back_read_next;
  logic       full_next;

  always_comb begin
    candidate_valid_next = '0;
    back_count_next      = '0;
    back_read_next       = '0;
    full_next            = 1'b0;
    for (int k = 0; k <= 4; k++) begin
      for (int pushed = 0; pushed <= 1; pushed++) begin
        if (retired[k] && push == 1'(pushed)) begin
          candidate_valid_next = candidate_valid_next | valid_variant[k][pushed];
          back_count_next      = back_count_next | back_count_variant[k][pushed];
          back_read_next       = back_read_next | back_read_variant[k][pushed];
          full_next            = full_next | full_variant[k][pushed];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid <= '0;
      back_count      <= '0;
      back_read       <= '0;
      back_write      <= '0;
      full            <= 1'b0;
    end else begin
      candidate_valid <= candidate_valid_next;
      back_count      <= back_count_next;
      back_read       <= back_read_next;
      if (push && total >= 4'd4) begin
        back_write <= back_write + 3'd1;
      end
      full <= full_next;
    end
  end

endmodule
