{
  "top": "pimc_branch",
  "files": ["rtl/clk_gate.sv", "rtl/sync_2ff.sv", "rtl/sram_256x64.sv", "rtl/pimc_branch.sv"],
  "inc": [],
  "clocks": [{"port": "core_clk", "period_ns": 0.9042, "target_ns": 0.9042}],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "pimc_tb",
    "files": ["rtl/pimc_top.sv", "tb/pimc_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "instance": "dut.u_branch0",
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/plan.rst",
  "model": "model/pimc_model.py",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/pimc_branch/config.mk", "sdc": ["constraints/pimc_branch.sdc"]},
  "goal": {"figure": "bench_clean_interval_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
