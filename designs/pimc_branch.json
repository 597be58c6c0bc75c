{
  "top": "pimc_branch",
  "files": [
    "rtl/adapt_engine.sv",
    "rtl/angle_store.sv",
    "rtl/branch_regs.sv",
    "rtl/canceller.sv",
    "rtl/clk_gate.sv",
    "rtl/complex_mac.sv",
    "rtl/cordic_rotate.sv",
    "rtl/cordic_vector.sv",
    "rtl/fir_engine.sv",
    "rtl/frame_ctrl.sv",
    "rtl/gain_correct.sv",
    "rtl/givens_engine.sv",
    "rtl/hist_mem.sv",
    "rtl/micro_rotation.sv",
    "rtl/pimc_branch.sv",
    "rtl/r_bank.sv",
    "rtl/recip_unit.sv",
    "rtl/regressor.sv",
    "rtl/snapshot_bank.sv",
    "rtl/sram_256x64.sv",
    "rtl/weight_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9042,
      "target_ns": 0.9042
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "pimc_tb",
    "files": [
      "rtl/ahb_bridge.sv",
      "rtl/basis_gen.sv",
      "rtl/carry_save_tree.sv",
      "rtl/cfg_bus.sv",
      "rtl/cfg_stage.sv",
      "rtl/complex_mult.sv",
      "rtl/pimc_top.sv",
      "rtl/port_capture.sv",
      "rtl/real_mult.sv",
      "rtl/reset_ctrl.sv",
      "rtl/sample_accept.sv",
      "rtl/stream_pipe.sv",
      "rtl/sync_2ff.sv",
      "rtl/top_regs.sv",
      "tb/pimc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_branch0",
    "plusargs": [
      "+test=workload",
      "+test=dmin +start_offset=1 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=d256 +start_offset=2 +verilator+rand+reset+1",
      "+test=update_step",
      "+test=events +start_offset=3",
      "+test=regs_access +seed=2",
      "+test=stream_errors",
      "+test=core_reset +seed=3",
      "+test=core_reset +seed=8",
      "+test=fabric_reset +seed=4",
      "+test=fabric_reset +seed=9",
      "+test=both_resets +seed=5 +verilator+rand+reset+2 +verilator+seed+5"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/pimc_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pimc_branch/config.mk",
    "sdc": [
      "constraints/pimc_branch.sdc"
    ]
  },
  "goal": {
    "figure": "bench_clean_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
