include = "signoff/pimc_branch.limits.toml"
design = "$eco/src/designs/pimc_branch_frozen_bench.json"

# The frozen bench, unchanged, on the ECO design's RTL and netlists, run with --only bench,gatesim.
# LEAK_SHIFT stays at its reset value 0 in every run but regs_access, which writes all ones to the
# offset that the frozen register map reserves.
[vars]
eco = "build/eco"

[files]
synth = "$eco/flow/results/asap7/pimc_branch/eco_synth/1_2_yosys.v"
odb = "$eco/flow/results/asap7/pimc_branch/eco/6_final.odb"
gds = "$eco/flow/results/asap7/pimc_branch/eco/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/pimc_branch.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pimc_branch.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis, and the ECO's new flops join the chains"
