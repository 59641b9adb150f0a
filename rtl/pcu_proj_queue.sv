// ============================================================================
// pcu_proj_queue.sv : two-entry queue of projected Gaussians
// ============================================================================

// The sequencer works on the head entry and pops it with its last window.
module pcu_proj_queue
  import pcu_pkg::*;
(
  input  logic  clk,
  input  logic  rst_n,
  input  logic  stall,
  input  logic  scan_en,

  // From the projection unit
  input  logic  push_valid,
  output logic  push_ready,
  input  proj_t push_data,

  // To the sequencer
  output logic  head_valid,
  output proj_t head_data,
  input  logic  pop,

  output logic  empty
);

  logic [1:0] count;
  logic       read_pointer;
  logic       write_pointer;
  logic       push;
  logic       run_clk;

  assign push       = push_valid & push_ready;
  assign push_ready = ~count[1];
  assign head_valid = count != 2'd0;
  assign empty      = count == 2'd0;

  // Pointers, frozen by the stall
  pcu_clock_gate u_run_gate (
    .clk         (clk),
    .enable      (~stall),
    .test_enable (scan_en),
    .gated_clk   (run_clk)
  );

  always_ff @(posedge run_clk) begin
    if (!rst_n) begin
      count         <= '0;
      read_pointer  <= 1'b0;
      write_pointer <= 1'b0;
    end else begin
      count <= count + 2'(push) - 2'(pop & head_valid);
      if (push) begin
        write_pointer <= ~write_pointer;
      end
      if (pop && head_valid) begin
        read_pointer <= ~read_pointer;
      end
    end
  end

  // Entries
  // An entry is written whenever a push is offered to it, stall or not. The
  // entry is free, and the pointer moves only at an unstalled edge.
  proj_t entry [2];

  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic  entry_clk;
    proj_t stored;

    pcu_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_pointer == 1'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= push_data;
    end

    assign entry[e] = stored;
  end

  assign head_data = entry[read_pointer];

endmodule
