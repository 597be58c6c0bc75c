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
lef = "build/flow/results/asap7/pimc_branch/repair/pimc_branch.lef"
gds = "build/flow/results/asap7/pimc_branch/repair/6_final.gds"
lib = { slow = "build/flow/results/asap7/pimc_branch/repair/pimc_branch_slow.lib", typical = "build/flow/results/asap7/pimc_branch/repair/pimc_branch_typical.lib", fast = "build/flow/results/asap7/pimc_branch/repair/pimc_branch_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/pimc_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pimc_top.sdc"]

# AHB-Lite: a transfer is NONSEQ or SEQ, both with HTRANS[1] set; IDLE and BUSY have it clear, so the
# bridge reads HTRANS[1] alone
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "HTRANS[1] alone tells a transfer (NONSEQ, SEQ) from IDLE and BUSY"

# bridge handshake: req crosses into core_clk, ack and core_active back into fabric_clk, each
# through a sync_2ff
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.req", "u_bridge.ack", "u_bridge.core_active"]
reason = "four-phase request and acknowledge of the register bridge, and the core's ready flag"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
reason = "core_rst_n asserts asynchronously and is released through the reset synchronizer"

# fabric_rst_n is used as a synchronous reset; only its assertion is asynchronous
[[crossing]]
scheme = "other"
from = ["fabric_rst_n"]
reason = "AHB-Lite HRESETn: asserted at any instant and released on a fabric_clk edge, which is timed; a bridge flop that sees the assertion inside its setup time may take either value, and the request rises only on the edge after the held words load (tests/unit/bridge)"

# the access held in the fabric domain is sampled by the core only after the synchronized request
# starts the access, and stays unchanged until the acknowledge has come back
[[crossing]]
scheme = "qualified"
from = ["u_bridge.access_addr", "u_bridge.access_write", "u_bridge.access_wdata"]
reason = "held address, direction and write data, taken by the core on access_start, which follows from req_seen"

# the read word is loaded in the core domain before ack rises, and read_done, which selects it onto
# HRDATA, follows from the synchronized ack
[[crossing]]
scheme = "qualified"
from = ["u_bridge.rdata_hold"]
reason = "read word held from before ack, driven onto HRDATA by read_done, which follows from ack_seen"

# scan_in reaches only the SI pins of scan flops, which take D while scan_en is 0 in func; the shift
# mode times these ports against core_clk
[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "scan data, selected only while shifting"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

# the front end's virtual clock, which captures clean_* and launches tx_* and rx_*, with the core clock's limits
[[timing.clock]]
name = "radio_clk"
modes = ["func"]
period_ns = 0.9042
uncertainty_ns = [0.008, 0.027]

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
