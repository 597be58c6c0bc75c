include = "signoff/pimc_branch.limits.toml"
design = "designs/pimc_branch.json"

[files]
synth = "build/flow/results/asap7/pimc_branch/base/1_2_yosys.v"
odb = "build/flow/results/asap7/pimc_branch/base/6_final.odb"
gds = "build/flow/results/asap7/pimc_branch/base/6_final.gds"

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
reason = "scan flops and chains are inserted by the flow after synthesis"
