// ============================================================================
// pcu_tb_crossbar.sv : cycle model of the grant and port buffers
// ============================================================================

`timescale 1ns / 1ps

module pcu_tb_crossbar #(
  parameter int TILE_ROWS = 3
) (
  input  logic         clk,
  input  logic [3:0]   key_valid,
  input  logic [3:0]   key_ready,
  input  logic [255:0] key_data
);

  localparam int PORTS        = 4;
  localparam int BUFFER_DEPTH = 3;
  localparam int CANDIDATES   = 4;

  typedef struct packed {
    logic [15:0]       pending;
    logic [15:0][63:0] key;
  } window_t;

  // model state
  window_t      windows [$];
  logic [63:0]  buffer [PORTS][$];
  logic [3:0]   flight_valid;
  logic [63:0]  flight_key [PORTS];
  logic [3:0]   grant_valid;
  logic [63:0]  grant_key [PORTS];

  // run control
  bit     armed;
  string  label;
  longint edges;
  longint grants;
  longint three_retired;

  initial begin
    armed         = 1'b0;
    edges         = 0;
    grants        = 0;
    three_retired = 0;
    flight_valid  = '0;
  end

  // ==========================================================================
  // Loading
  // ==========================================================================

  task automatic clear();
    windows.delete();
    for (int p = 0; p < PORTS; p++) begin
      buffer[p].delete();
    end
    flight_valid = '0;
    armed        = 1'b0;
    edges        = 0;
    grants       = 0;
  endtask

  // The keys of one Gaussian become its windows with hits, in sequencer order.
  // The window origin is taken as the lowest row and column among the keys,
  // which holds for a Gaussian with hits in the first row and column of its
  // box.
  task automatic add_gaussian(input logic [63:0] keys [$]);
    window_t     found [int];
    window_t     empty;
    int          row_first;
    int          column_first;
    int          row;
    int          column;
    int          place;
    int          bit_number;

    row_first    = 255;
    column_first = 255;
    foreach (keys[k]) begin
      row    = int'(keys[k][63:56]);
      column = int'(keys[k][55:48]);
      if (row < row_first) begin
        row_first = row;
      end
      if (column < column_first) begin
        column_first = column;
      end
    end

    empty = '0;
    foreach (keys[k]) begin
      row        = int'(keys[k][63:56]) - row_first;
      column     = int'(keys[k][55:48]) - column_first;
      place      = (row / TILE_ROWS) * 256 + column / 4;
      bit_number = 4 * (row % TILE_ROWS) + column % 4;
      if (!found.exists(place)) begin
        found[place] = empty;
      end
      found[place].pending[bit_number] = 1'b1;
      found[place].key[bit_number]     = keys[k];
    end

    foreach (found[place]) begin
      windows.push_back(found[place]);
    end
  endtask

  function automatic bit drained();
    bit busy;
    busy = windows.size() != 0 || flight_valid != '0;
    for (int p = 0; p < PORTS; p++) begin
      busy = busy || buffer[p].size() != 0;
    end
    return !busy;
  endfunction

  // ==========================================================================
  // One clock edge of the grant, the mask FIFO and the port buffers
  // ==========================================================================

  task automatic step(input logic [3:0] ready);
    logic [3:0]  credit;
    logic [15:0] blocked;
    logic [15:0] eligible;
    logic [15:0] pending [CANDIDATES];
    int          port_order [$];
    int          taken;
    int          port;
    int          retired;
    bit          third_emptied;

    // ports with credit
    for (int p = 0; p < PORTS; p++) begin
      credit[p] = BUFFER_DEPTH - buffer[p].size() - int'(flight_valid[p]) > 0;
      if (credit[p]) begin
        port_order.push_back(p);
      end
    end

    // eligible bits, oldest candidate first
    grant_valid = '0;
    blocked     = '0;
    taken       = 0;
    for (int w = 0; w < CANDIDATES && w < windows.size(); w++) begin
      pending[w] = windows[w].pending;
      eligible   = windows[w].pending & ~blocked;
      for (int t = 0; t < 16; t++) begin
        if (eligible[t] && taken < port_order.size()) begin
          port              = port_order[taken];
          grant_valid[port] = 1'b1;
          grant_key[port]   = windows[w].key[t];
          pending[w][t]     = 1'b0;
          taken             = taken + 1;
        end
      end
      blocked = blocked | windows[w].pending;
    end
    grants = grants + taken;

    // port buffers: pop the head, then write the key granted at the last edge
    for (int p = 0; p < PORTS; p++) begin
      if (buffer[p].size() != 0 && ready[p]) begin
        void'(buffer[p].pop_front());
      end
      if (flight_valid[p]) begin
        buffer[p].push_back(flight_key[p]);
      end
    end
    flight_valid = grant_valid;
    flight_key   = grant_key;

    // granted bits leave, emptied windows retire from the head
    third_emptied = windows.size() > 2 && windows[2].pending != '0 && pending[2] == '0;
    for (int w = 0; w < CANDIDATES && w < windows.size(); w++) begin
      windows[w].pending = pending[w];
    end
    retired = 0;
    while (windows.size() != 0 && windows[0].pending == '0) begin
      void'(windows.pop_front());
      retired = retired + 1;
    end
    if (armed && third_emptied && retired >= 3) begin
      three_retired = three_retired + 1;
    end
  endtask

  // ==========================================================================
  // Run control
  // ==========================================================================

  // Grants the loaded windows with every port held until no credit or bit is
  // left, then compares the ports with the model at every edge. This start
  // state is exact only when the first window takes every credit by itself,
  // so the later windows wait whatever the cycle of their arrival.
  task automatic start(input string name);
    do begin
      step(4'b0000);
    end while (grant_valid != '0 || flight_valid != '0);
    label  = name;
    edges  = 0;
    grants = 0;
    armed  = 1'b1;
  endtask

  task automatic stop();
    armed = 1'b0;
  endtask

  always @(posedge clk) begin : compare
    logic [63:0] seen;
    if (armed) begin
      for (int p = 0; p < PORTS; p++) begin
        seen = key_data[64*p +: 64];
        if (key_valid[p] !== (buffer[p].size() != 0)) begin
          pcu_tb.fail($sformatf("%s, edge %0d after the start: port %0d key_valid is %b, the grant model has %0d keys in its buffer (%0d windows pending)",
                                label, edges, p, key_valid[p], buffer[p].size(), windows.size()));
          armed = 1'b0;
        end else if (key_valid[p] && seen !== buffer[p][0]) begin
          pcu_tb.fail($sformatf("%s, edge %0d after the start: port %0d shows key %016h, the grant model gives %016h (%0d windows pending)",
                                label, edges, p, seen, buffer[p][0], windows.size()));
          armed = 1'b0;
        end
      end
      if (armed) begin
        step(key_ready);
        edges = edges + 1;
      end
    end
  end

endmodule
