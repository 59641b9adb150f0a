{
  "top": "pcu_top",
  "files": [
    "rtl/pcu_pkg.sv",
    "rtl/pcu_cfg_apply.sv",
    "rtl/pcu_cfg_send.sv",
    "rtl/pcu_clock_gate.sv",
    "rtl/pcu_color_pipe.sv",
    "rtl/pcu_crossbar.sv",
    "rtl/pcu_cutoff_rom.sv",
    "rtl/pcu_fp24_add.sv",
    "rtl/pcu_fp24_conv.sv",
    "rtl/pcu_fp24_mul.sv",
    "rtl/pcu_fp24_rcp.sv",
    "rtl/pcu_fp24_sqrt.sv",
    "rtl/pcu_grant.sv",
    "rtl/pcu_key_mux.sv",
    "rtl/pcu_mask_fifo.sv",
    "rtl/pcu_port_buffer.sv",
    "rtl/pcu_proj_queue.sv",
    "rtl/pcu_project.sv",
    "rtl/pcu_project_reg.sv",
    "rtl/pcu_reg_port.sv",
    "rtl/pcu_reset_sync.sv",
    "rtl/pcu_sequencer.sv",
    "rtl/pcu_stall_register.sv",
    "rtl/pcu_status_receive.sv",
    "rtl/pcu_status_send.sv",
    "rtl/pcu_sync.sv",
    "rtl/pcu_tile.sv",
    "rtl/pcu_tile_adder.sv",
    "rtl/pcu_tile_booth.sv",
    "rtl/pcu_tile_csa_tree.sv",
    "rtl/pcu_tile_queue.sv",
    "rtl/pcu_tile_recode.sv",
    "rtl/pcu_tile_square.sv",
    "rtl/pcu_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cfg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pcu_tb",
    "files": [
      "tb/pcu_tb_color.sv",
      "tb/pcu_tb_ports.sv",
      "tb/pcu_tb_crossbar.sv",
      "tb/pcu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=2",
      "+test=extremes",
      "+test=bigbox",
      "+test=backpressure",
      "+test=camera",
      "+test=registers",
      "+test=reset_core +seed=3",
      "+test=reset_cfg +seed=4",
      "+test=reset_both +seed=5",
      "+test=reset_sweep",
      "+test=directed"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/pcu_model.py",
  "macros": ["pcu_tile"],
  "platform": "asap7",
  "flow": {
    "config": "flow/pcu_top/config.mk",
    "sdc": [
      "constraints/pcu_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_gaussian_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
