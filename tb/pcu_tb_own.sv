// ============================================================================
// pcu_tb_own.sv : own bench top with checks inside the design
// ============================================================================

`timescale 1ns / 1ps

module pcu_tb_own;

  pcu_tb bench ();

  // ==========================================================================
  // Names inside the design
  // ==========================================================================

  // Status crossing: the snapshot S, the register side's request
  // synchronizer and its copy enable
  wire [31:0] snapshot       = bench.dut.u_status_send.snapshot;
  wire        request_first  = bench.dut.u_status_receive.u_req_sync.stage1;
  wire        request_second = bench.dut.u_status_receive.u_req_sync.stage2;
  wire        copy_enable    = bench.dut.u_status_receive.req_sync & ~bench.dut.u_status_receive.ack
                               & bench.dut.u_status_receive.armed;

  wire [31:0] design_rows    = bench.dut.TILE_ROWS;

  // Configuration crossing: X, the core's request synchronizer, its ack and
  // its apply
  wire [$bits(pcu_pkg::cfg_t) - 1:0] transfer = bench.dut.u_cfg_send.transfer;

  wire apply_first   = bench.dut.u_cfg_apply.u_req_sync.stage1;
  wire apply_second  = bench.dut.u_cfg_apply.u_req_sync.stage2;
  wire apply_ack     = bench.dut.u_cfg_apply.ack;
  wire apply_now     = bench.dut.u_cfg_apply.apply;
  wire core_running  = bench.dut.core_rst_n;
  wire core_settled  = bench.dut.u_cfg_apply.rst_settled;

  // A request now in the core's synchronizer can be applied at the next edge
  // (second flop, ack 0, out of reset a whole edge) or at the one after
  // (first flop, out of reset). In reset now, the next edge is in reset and
  // the one after cannot apply, so by then both flops hold fresh samples.
  wire apply_pending = core_running === 1'b1
                       && (apply_first === 1'b1
                           || (core_settled === 1'b1 && apply_second === 1'b1 && apply_ack === 1'b0));

  // ==========================================================================
  // Probes for test=crossing and test=cfg_crossing
  // ==========================================================================

  initial begin
    bench.probe_live = 1'b1;
  end

  always @(request_first) begin
    bench.probe_request = request_first;
  end

  always @(apply_first or apply_second or apply_ack) begin
    bench.probe_apply = {apply_first, apply_second, apply_ack};
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // The run's +tile_rows must match the build
  initial begin
    #0.02;
    if (design_rows != 32'(bench.tile_rows)) begin
      bench.fatal($sformatf("the design is built with TILE_ROWS = %0d, the run gives +tile_rows=%0d", design_rows,
                            bench.tile_rows));
    end
  end

  // RTL simulation copies only whole values, so a copy that overlaps a
  // change of S shows only as this order of events.
  always @(snapshot) begin
    if (request_first === 1'b1 || request_second === 1'b1 || copy_enable === 1'b1) begin
      bench.fail($sformatf("the range-cull snapshot changed to %0d while the register side could still copy it (request synchronizer %b%b, copy enable %b)",
                           snapshot, request_first, request_second, copy_enable));
    end
  end

  // X is not reset and holds no defined value before the first register-port
  // reset, so the check starts when that reset is released.
  always @(transfer) begin
    if (bench.cfg_release_time > 0 && (apply_pending || apply_now === 1'b1)) begin
      bench.fail($sformatf("the transfer register changed while the core could still apply it (request synchronizer %b%b, ack %b, apply %b, core reset %b, settled %b)%s",
                           apply_first, apply_second, apply_ack, apply_now, ~core_running, core_settled,
                           bench.point_label == "" ? "" : {", ", bench.point_label}));
    end
  end

endmodule
