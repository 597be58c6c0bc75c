include = "signoff/pimc_branch.limits.toml"
design = "$eco/src/designs/pimc_branch.json"

# the ECO stage's build (flow/eco.mk), and the frozen partition it starts from
[vars]
eco = "build/eco"
frozen = "build/flow/results/asap7/pimc_branch/repair"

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

# WEIGHT_LEAK takes bits 4:0, so the partition's widest field is still DELTA, bits 14:0
[[allow]]
what = "unread_input"
names = ["cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no partition register field lies above bit 14 of the register bus"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis, and the ECO's new flops join the chains"

# the frozen views' port budgets, which the ECO must still meet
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

[power]
macro_mw.fakeram_256x64 = 1.77

# The plan's first estimate was about 4,600 cells with the repair buffers, from the accumulator
# alone. The stage counts 7,971 cells to add before its repair (6,338 copied, 608 registers and
# gates, 1,007 isolation buffers, 18 clock buffers) and 2,420 to remove (ECO run 11). The bounds
# allow about 1.25 times those counts for the repair.
[[goal]]
figure = "cells_added"
max = 10000

[[goal]]
figure = "eco_net_cells"
value = "cells_added - cells_removed"
max = 6900

# the workload at LEAK_SHIFT 8, between the plan's lowest and highest branch suppression
[[goal]]
figure = "bench_cancellation_db_leak_8"
min = 16.0
max = 17.4
