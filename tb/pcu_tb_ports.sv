// ============================================================================
// pcu_tb_ports.sv : port protocol and reset assertions
// ============================================================================

`timescale 1ns / 1ps

module pcu_tb_ports (
  input  logic         clk,
  input  logic         cfg_clk,
  input  logic         rst_n,
  input  logic         cfg_rst_n,
  input  logic         armed_core,
  input  logic         armed_cfg,
  input  logic         gin_valid,
  input  logic         gin_ready,
  input  logic [3:0]   key_valid,
  input  logic [3:0]   key_ready,
  input  logic [255:0] key_data,
  input  logic         reg_ack,
  input  logic [31:0]  reg_rdata,
  input  logic [16:0]  scan_out
);

  // A reset input reaches the port registers through two synchronizer flops
  // and one register stage, so the ports show it from the fourth edge that
  // samples it low until the third edge that samples it high.
  logic [3:0]   core_sampled;
  logic [3:0]   cfg_sampled;
  logic [3:0]   held;
  logic [255:0] held_data;
  longint       core_edges;
  longint       cfg_edges;
  logic         core_live;
  logic         cfg_live;

  initial begin
    core_sampled = '1;
    cfg_sampled  = '1;
    held         = '0;
    held_data    = '0;
    core_edges   = 0;
    cfg_edges    = 0;
    core_live    = 1'b0;
    cfg_live     = 1'b0;
  end

  // Core domain
  always @(posedge clk) begin
    core_edges   = core_edges + 1;
    core_sampled = {core_sampled[2:0], rst_n};

    // checks start once the first reset has reached the ports
    if (armed_core && !core_sampled[3]) begin
      core_live = 1'b1;
    end

    if (core_live) begin
      assert (!$isunknown({gin_ready, key_valid, scan_out}))
        else $error("unknown core control output at edge %0d (%0t)", core_edges, $realtime);

      // ports in reset
      if (!core_sampled[3]) begin
        assert (gin_ready == 1'b0)
          else $error("gin_ready is 1 while the core is in reset (%0t)", $realtime);
        assert (key_valid == 4'b0000)
          else $error("key_valid is %b while the core is in reset (%0t)", key_valid, $realtime);
      end

      // key ports hold while not ready
      for (int b = 0; b < 4; b++) begin
        if (held[b] && core_sampled[3]) begin
          assert (key_valid[b] && key_data[64*b +: 64] == held_data[64*b +: 64])
            else $error("key port %0d dropped or changed a key while not ready (%0t): held %h, now valid %b data %h",
                        b, $realtime, held_data[64*b +: 64], key_valid[b], key_data[64*b +: 64]);
        end
        if (key_valid[b]) begin
          assert (!$isunknown(key_data[64*b +: 64]))
            else $error("unknown key_data on port %0d (%0t)", b, $realtime);
        end
      end
    end

    held      = key_valid & ~key_ready;
    held_data = key_data;
  end

  // Register domain
  always @(posedge cfg_clk) begin
    cfg_edges   = cfg_edges + 1;
    cfg_sampled = {cfg_sampled[2:0], cfg_rst_n};

    if (armed_cfg && !cfg_sampled[3]) begin
      cfg_live = 1'b1;
    end

    if (cfg_live) begin
      assert (!$isunknown({reg_ack, reg_rdata}))
        else $error("unknown register port output at cfg edge %0d (%0t)", cfg_edges, $realtime);
      if (!cfg_sampled[3]) begin
        assert (reg_ack == 1'b0)
          else $error("reg_ack is 1 while the register port is in reset (%0t)", $realtime);
      end
      if (!reg_ack) begin
        assert (reg_rdata == 32'h0)
          else $error("reg_rdata is %h without reg_ack (%0t)", reg_rdata, $realtime);
      end
    end
  end

  assert property (@(posedge cfg_clk) disable iff (!cfg_live) reg_ack |=> !reg_ack)
    else $error("reg_ack high for two cycles (%0t)", $realtime);

endmodule
