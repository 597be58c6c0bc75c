include = ["signoff/pimc_top.limits.toml", "signoff/pimc_top_bumps.toml"]
design = "designs/pimc_top.json"

[files]
synth = "build/flow/results/asap7/pimc_top/base/1_2_yosys.v"
odb = "build/flow/results/asap7/pimc_top/base/6_final.odb"
gds = "build/flow/results/asap7/pimc_top/base/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[macro]]
name = "pimc_branch"
lef = "build/flow/results/asap7/pimc_branch/base/pimc_branch.lef"
gds = "build/flow/results/asap7/pimc_branch/base/6_final.gds"
lib = { slow = "build/flow/results/asap7/pimc_branch/base/pimc_branch_slow.lib", typical = "build/flow/results/asap7/pimc_branch/base/pimc_branch_typical.lib", fast = "build/flow/results/asap7/pimc_branch/base/pimc_branch_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/pimc_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pimc_top.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

# every input is driven like a neighbour's mid-size buffer, and every output sees that buffer's
# input (0.51 fF at SS) behind 40 um of M5 at 0.172 fF/um
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 7.4

# fabric_rst_n is released synchronously to fabric_clk, as AHB-Lite's HRESETn
[[timing.port]]
name = "fabric_rst_n"
modes = ["func"]
input_ns = [0.0, 1.015]
