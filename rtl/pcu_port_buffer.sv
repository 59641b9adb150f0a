// ============================================================================
// pcu_port_buffer.sv : three-entry key buffer of one bank
// ============================================================================

// The head register drives the port. The two keys behind it wait in a
// two-entry store that is never shifted. The grant never writes a full
// buffer, because its credit counts the key in flight.
module pcu_port_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        write,
  input  logic [63:0] write_key,

  output logic        key_valid,
  input  logic        key_ready,
  output logic [63:0] key_data,

  output logic [1:0]  count
);

  logic       pop;
  logic [1:0] count_next;
  logic       head_from_store;
  logic       head_from_write;
  logic       store_write;
  logic       read_pointer;
  logic       write_pointer;

  assign pop             = key_valid & key_ready;
  assign count_next      = count - 2'(pop) + 2'(write);
  assign head_from_store = pop & (count >= 2'd2);
  assign head_from_write = write & ((count == 2'd0) | (pop & (count == 2'd1)));
  assign store_write     = write & ~head_from_write;

  // Occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count         <= '0;
      key_valid     <= 1'b0;
      read_pointer  <= 1'b0;
      write_pointer <= 1'b0;
    end else begin
      count     <= count_next;
      key_valid <= count_next != 2'd0;
      if (head_from_store) begin
        read_pointer <= ~read_pointer;
      end
      if (store_write) begin
        write_pointer <= ~write_pointer;
      end
    end
  end

  // Store
  logic [1:0][63:0] store;

  for (genvar e = 0; e < 2; e++) begin : g_store
    logic        entry_clk;
    logic [63:0] stored;

    pcu_clock_gate u_gate (
      .clk         (clk),
      .enable      (store_write && write_pointer == 1'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= write_key;
    end

    assign store[e] = stored;
  end

  // Head register
  logic head_clk;

  pcu_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_from_store | head_from_write),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    key_data <= head_from_store ? store[read_pointer] : write_key;
  end

endmodule
