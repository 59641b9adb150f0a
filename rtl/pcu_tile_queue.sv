// ============================================================================
// pcu_tile_queue.sv : twelve-entry key queue with a head register
// ============================================================================

// The head register holds the oldest key and drives the output. The other
// eleven keys sit in a circular buffer whose entries are clock gated.
//
// The stall and pop inputs arrive late in the cycle. Every next state is
// therefore formed for both values of pop, and the stall only blocks the
// push request, so that each of them drives just a final select.
module pcu_tile_queue (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        push_request,
  input  logic        stall,
  input  logic [63:0] push_key,
  input  logic        pop,
  output logic        push,
  output logic [63:0] head_key,
  output logic        full
);

  localparam int BUFFER_DEPTH = 11;
  localparam int FULL_LEVEL   = 10;

  logic [3:0]  count;
  logic [3:0]  read_pointer;
  logic [3:0]  write_pointer;
  logic [63:0] head;
  logic [63:0] buffer_head;

  logic [BUFFER_DEPTH-1:0][63:0] buffer;

  assign push = push_request & ~stall;

  // Occupancy after this edge, without and with a pop
  logic [3:0] count_hold;
  logic [3:0] count_popped;
  logic [3:0] count_next;

  assign count_hold   = push ? count + 4'd1 : count;
  assign count_popped = push ? count : count - 4'd1;
  assign count_next   = pop ? count_popped : count_hold;

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
      full  <= 1'b0;
    end else begin
      count <= count_next;
      full  <= pop ? (count_popped >= 4'(FULL_LEVEL)) : (count_hold >= 4'(FULL_LEVEL));
    end
  end

  // Buffer pointers
  // A push next to a pop of the last key writes the buffer and also loads
  // the head, so the read pointer steps over that copy.
  logic       buffer_write;
  logic [3:0] read_pointer_step;
  logic [3:0] read_pointer_popped;
  logic [3:0] write_pointer_step;

  assign buffer_write        = push && count != 4'd0;
  assign read_pointer_step   = (read_pointer == 4'(BUFFER_DEPTH - 1)) ? 4'd0 : read_pointer + 4'd1;
  assign read_pointer_popped = (count >= 4'd2 || push) ? read_pointer_step : read_pointer;
  assign write_pointer_step  = (write_pointer == 4'(BUFFER_DEPTH - 1)) ? 4'd0 : write_pointer + 4'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer  <= '0;
      write_pointer <= '0;
    end else begin
      read_pointer  <= pop ? read_pointer_popped : read_pointer;
      write_pointer <= buffer_write ? write_pointer_step : write_pointer;
    end
  end

  // Buffer entries
  for (genvar e = 0; e < BUFFER_DEPTH; e++) begin : g_entry
    logic        entry_clk;
    logic        entry_request;
    logic [63:0] entry;

    assign entry_request = push_request && count != 4'd0 && write_pointer == 4'(e);

    pcu_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_request & ~stall),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= push_key;
    end

    assign buffer[e] = entry;
  end

  assign buffer_head = buffer[read_pointer];

  // Head register, with the pop as the last select
  logic [63:0] head_popped;
  logic [63:0] head_hold;

  assign head_popped = (count >= 4'd2) ? buffer_head : push_key;
  assign head_hold   = (count == 4'd0 && push) ? push_key : head;

  always_ff @(posedge clk) begin
    head <= pop ? head_popped : head_hold;
  end

  assign head_key = head;

endmodule
