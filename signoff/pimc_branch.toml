include = "signoff/pimc_branch.limits.toml"
design = "designs/pimc_branch.json"

[files]
synth = "build/flow/results/asap7/pimc_branch/base/1_2_yosys.v"
odb = "build/flow/results/asap7/pimc_branch/repair/6_final.odb"
gds = "build/flow/results/asap7/pimc_branch/repair/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/pimc_branch.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pimc_branch.sdc"]

# the partition's widest register field is DELTA, bits 14:0 (doc/interface.rst, register map), so
# write data bits 31:15 of the shared 32-bit register bus reach no register here
[[allow]]
what = "unread_input"
names = ["cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no partition register field lies above bit 14 of the register bus"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

# port budgets: every partition port is registered at the pin edge, so each side gets 40% of the
# period, counted from the mean clock arrival; to be revised once from flat timing
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.3617]
output_ns = [0.0, 0.3617]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.5
against = "mean"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.5
against = "mean"

# each SRAM is taken at 2.5 mW in total: its Liberty power in the workload (0.73 mW) plus this
[power]
macro_mw.fakeram_256x64 = 1.77
