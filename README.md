# Goldfield-PIMC

Goldfield-PIMC is a passive-intermodulation canceller for the four receive
branches of a 4T4R FDD radio unit, implemented in ASAP7 at 1105.92 MHz. The
spine (`pimc_top`) forms four cross-antenna third-order basis terms from the
transmit streams and bridges AHB-Lite register access. Four copies of one
hardened partition (`pimc_branch`), one per receive branch, keep a delayed
history of the basis in two SRAMs, estimate the branch's PIM with a folded FIR
and subtract it, and adapt the FIR weights by a streaming Givens QR array on
CORDIC pipelines with preconditioned LMS. Each branch cleans one sample every
9 core cycles (122.88 Msps).

![pimc_branch after its route repair, closing run 2](runs/pimc_branch_closing_run_2.png)

The partition of closing run 2 (runs/closing_run_2.rst), cells by unit: adaptation engine west,
SRAM column, datapath east beside the pin edge. Closing run 4 rebuilt it with the same figures. The
top of run 6 (runs/closing_run_4.rst), its spine between the four partitions, is in
runs/pimc_top_run_6.png.

## Status

The figures below come from closing run 4 (runs/closing_run_4.rst) at commit 4e66ac0, whose
design, constraints and flow are those of this commit: the partition and the top built from an
empty build folder (`make branch-views`, then `SIGNOFF_RECORD=1 make signoff` in the same folder),
with **SIGNOFF PASS pimc_branch, 28 passed** and **SIGNOFF PASS pimc_top, 29 passed**, and every
own check passed (10 of 10 steps). Closed and open items are listed in doc/plan.rst.

- The bridge loads its held address, direction and write data at one `fabric_clk` edge and
  raises the request only at the next, so an assertion of `fabric_rst_n` at any instant, which
  AHB-Lite allows, never raises a request on partly loaded words. Each crossing access takes one
  fabric cycle more than before (doc/interface.rst, Register access). The bridge's unit test
  (tests/unit/bridge, in CI) lets every fabric flop and gate latch take either next value at the
  assertion edge: the bridge starts no mixed or repeated access in 23,680 trials, and the bridge
  that raises the request with the load, kept beside the test, fails it (7,040 mixed accesses in
  20,160 trials).
- `clean_*` is timed at the front end's capture clock as well as from the block's mean arrival,
  with the front end's insertion at each corner. On top run 5's database this hold check fails by
  49.2 ps at FF (all 129 outputs) and 33.6 ps at SS; top run 6 meets it with +2.0 ps at FF and
  +71.8 ps at SS (sign-off).
- The late change (weight leakage at branch offset 0x014) stands as an ECO outside `make signoff`,
  the hand-off and CI: its patches (`eco/`), stage (`flow/eco.mk`, `flow/pimc_branch/eco_stage/`,
  `flow/top_eco.mk`) and configurations (`signoff/pimc_branch_eco.toml`,
  `signoff/pimc_top_eco.toml`, `signoff/pimc_branch_frozen_bench.toml`) run at commit 0c0d64a
  (`make -f flow/eco.mk eco eco-except`) on the partition that closing run 2 built and closing run
  4 rebuilt. At that commit its detailed route was clean and its repair on its own extraction
  missed setup by 191.6 ps at SS (runs/eco_stage_trials.rst); it has no sign-off.
- The chain from an empty build folder to both verdicts and the own checks took 4 h 44 min on
  this machine (the partition 2 h 7 min to its views).

| target | limit | measured | run |
|---|---|---|---|
| clean sample interval | 9 cycles | 9 cycles | `signoff run --only bench`, workload run |
| RX latency, rx_data to clean_data | at most 9 cycles | 6 cycles | same |
| converged cancellation, workload case (rx over clean) | none | 34.8 dB (bench), 32.5 to 38.8 dB per branch (model) | same; tests/cases/README.rst |
| mutants caught, all / control | 85% / 70% | partition 93.3% / 85% (28 of 30, 17 of 20); top 93.3% / 90% (28 of 30, 18 of 20); adapt_engine line 695 is not reached by any test (tb/README.rst) | sign-off of both levels in closing run 4 |
| RTL coverage, lines / branches | 90% / 90% | partition 100% / 99.8%; top 100% / 99.6% | same |
| partition cells | planned 100,000 at TAPS = 2 (first estimate 26,000, about 118,000 in all), signoff holds files.synth to 1.5 times it | 89,810 counted by signoff (97,722 synthesized); whole design about 374,000, because adders and multipliers map to simple cells (doc/plan.rst, Size and floorplan) | runs/pimc_branch_route_repair.rst |
| spine cells (synthesized) | 42,000 (1.5 x 28,000) | 14,579 | runs/pimc_top_place.rst |
| partition starting utilization | 54% | 53.97% | runs/pimc_branch_place.rst |
| partition setup WNS at SS, placed | within about 45 ps | +18.2 ps | runs/pimc_branch_place.rst, fd70344 |
| spine setup WNS at SS, placed | within about 45 ps | -14.3 ps between spine registers, -49.1 ps on the radio-referenced RX input before the tree | runs/pimc_top_place.rst |
| partition setup and hold, func and shift, SS/TT/FF, extracted | met | met: setup +12.1 ps at SS, hold +9.4 ps at FF (closing run 4, as in closing run 2) | runs/closing_run_4.rst, signoff slack |
| partition electrical (slew, ports) | met | met (the SRAM clock gates resized by the route repair) | runs/pimc_branch_route_repair.rst |
| partition clock latency (plan share, revised once from the routed trees) | at most 370 ps (first 250 ps) | 339.65 ps at SS to the latest register (mean 307.03 ps) | runs/closing_run_4.rst, views |
| partition clock-pin slew at TT | at most 60 ps | 53.6 ps (closing run 4) | runs/closing_run_4.rst, signoff clocks |
| top setup WNS at SS, placed on the routed partition | within about 45 ps | +20.8 ps (ideal top clocks) | runs/pimc_top_place.rst |
| top setup and hold, func and shift, SS/TT/FF, extracted | met | met on top run 6: setup +21.9 ps at SS, hold +2.0 ps at FF (`clean_data[25]` at the front end's capture clock) | runs/closing_run_4.rst, signoff slack |
| top electrical | met | met on top run 6 | runs/closing_run_4.rst |
| top port-register clock spread at SS | at most 45.2 ps (5%) | 29.3 ps on top run 6 (31.9 ps before the route repair, whose port step then moved nothing) | runs/closing_run_4.rst, signoff clocks |
| top tree to the partition clock pins (plan share, revised) | at most 220 ps (first 300 ps) | 186.2 ps (flow final report, extracted) | runs/pimc_top_final.rst |
| scan shift through every chain, both levels | passes | 4 partition chains of 3,066 flops; 3 spine chains (1,625, 1,625, 60) and 16 partition chains at the top, 0 errors | scripts/scan_shift/run.py on closing run 4's final netlists |
| no control output unknown after the minimum reset | passes | passes: no port or register read unknown (156 reads), 16 reset flops X only through four-state pessimism and proved reset, 12 of 12 samples | scripts/reset_xcheck/run.py on closing run 4's synthesized netlists |
| setup and hold flat, all modes, SS and FF, extracted | met | met on closing run 4: setup +18.5 ps at SS, +240.1 ps at FF; hold +34.9 ps at SS, +2.0 ps at FF; no unannotated net | runs/closing_run_4.rst, scripts/flat_timing/run.py |
| insertion delay, top port to every sink | at most 595 ps | 544.7 ps at SS, 348.0 ps at FF (same run) | runs/closing_run_4.rst, scripts/flat_timing/run.py |
| SLVT share of cells | at most 32% | 0% (RVT and LVT only; 418,244 cells flat) | scripts/check_slvt.py on closing run 4 |
| channel between partitions | at most 12 um | 4.1 um | runs/pimc_top_place.rst |
| static IR drop per rail | at most 2.5% (0.5% partition, 2.0% top) | VDD 0.4426% + 1.4013% = 1.8439%, VSS 0.4554% + 1.5137% = 1.9691% (closing run 4's sign-off runs; top on the bump model) | runs/closing_run_4.rst, scripts/check_ir_sum.py |
| partition routing and DRC after the route repair | clean | closing run 4: no routing marker after one mending round, DRC and LVS pass | runs/closing_run_4.rst |
| top routing and DRC | clean | top run 6: 1 marker after the held route, none after the first mending round; DRC 0 violations (273 of 1,365 windows), LVS passes | runs/closing_run_4.rst, signoff routing, drc, lvs |
| partition port budgets revised from flat timing | once | cfg_addr 460, cfg_wdata 495, cfg_write 420, cfg_rdata 665 ps; hold basis_data -60, rx_data -50, basis_valid and core_rst_n -25, scan_in -20, rx_valid -15 ps | runs/pimc_branch_route_repair.rst, scripts/port_budget/run.py |

## RTL freeze

The partition's RTL is frozen at commit fd70344 (the adaptation engine in
carry-save form), the last commit that changed it. The spine's RTL changed
after the freeze, each time for a reason from a report or a review: 89954fd
(no input port reaches a clock-gate enable; the register bus registered
beside each partition), 56d86d2 (the output stage on the free-running clock,
for the port registers' clock spread) and aff3c21 (`rtl/port_capture.sv`,
since the TX and RX strobes into 129 load enables missed setup) and a98148c (the
bridge's held words loaded one fabric edge before the request, for an
asynchronous `fabric_rst_n` assertion). A change needs such a reason, named in its commit message. The
coverage check (90% of lines and of branches at each level) runs in CI through
`signoff run --only coverage`.

## Required tools

- `signoff`, the installed sign-off command, which judges every level
  (`signoff help`). Only its SIGNOFF PASS counts as signed off.
- OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, the PDK in
  `$PDK_ROOT`, Yosys with its built-in `read_slang`, OpenROAD, Verilator,
  Icarus Verilog, KLayout, GNU make, Python 3 with numpy.

## Use

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: installs what it needs, then `make ci` |
| `make ci` | sign-off lock, design, bench, mutants and coverage at both levels, model checks, the bridge's fabric reset test, vector check, partition flow through global placement, early sign-off of both levels, floorplan check |
| `make vectors` | regenerates tests/cases from the reference model |
| `make model-checks` | the reference model's design-review checks |
| `make bench` | every testbench run on the RTL, outside the sign-off tool |
| `make branch-place`, `make top-place` | the flow of each level through global placement |
| `make branch-repair` | the partition through its clock tree and routing (base run), then the route repair of `flow/pimc_branch/route_repair.tcl` on the routed database: setup and hold repaired on the sign-off's kind of extraction, new cells placed with the rest locked, their nets routed around the held wiring of the others (`flow/pimc_branch/held_route/`), a mending round of what the router's checker then finds (`flow/common/mend.mk`), and every net routed again where markers stand; its finish stage and GDS (the `repair` variant, the partition's final results) |
| `make branch-views` | `make branch-repair`, then the timing model of each corner, each in a session of its own, and the abstract, from the repair variant |
| `make top-final` | the top through floorplan, placement, clock tree, routing and GDS, on the partition's views and GDS; its detailed route is repaired on its extracted routing (port registers' clock balanced to the clock's mean, surplus hold buffers out, timing repaired) by the partition's route repair script with the top's hook |
| `make top-bumps` | signoff's bump model of the top supply (`signoff/pimc_top_bumps.toml`), from the top's final M9 straps |
| `make signoff` | the partition from its sources to its views, then `scripts/signoff_all.sh`: `signoff run` on the partition beside the top's flow and bump model, then on the top, and the own checks |
| `make BRANCH_CORES=14 TOP_CORES=8 ...` | thread count of each level's flow (14 and 4 by default; `make signoff` runs the top on 8); a run repeats exactly at a fixed count |
| `scripts/flat_timing/run.py`, `scripts/check_slvt.py`, `scripts/check_ir_sum.py`, `scripts/reset_xcheck/run.py`, `scripts/scan_shift/run.py` | the project's own checks of what sign-off does not measure (scripts/README.rst) |

`build/` holds every result and is not committed. It may be a link to a
folder elsewhere. Each level's flow keeps a content stamp of its inputs in
`build/flow/stamps` (`flow/common/stage_stamp.py`): when the RTL, a constraint,
a flow setting or script, or the partition's views change in content, the
stages that read them are cleaned and run again, whatever the files' dates.

## Layout of the repository

| folder | contents |
|---|---|
| doc/ | specification (plan.rst), interface, design review |
| rtl/ | SystemVerilog, one module per file; rtl/macros holds the SRAM's model |
| model/ | bit-exact Python reference model, vector generator, model checks |
| tb/ | self-checking top-level testbench |
| tests/ | vector cases (tests/cases) and unit tests (tests/unit) |
| constraints/ | SDC of each level, both modes |
| flow/ | flow settings and Tcl and Python scripts of each level |
| signoff/ | sign-off configurations, locked limits, pending items |
| scripts/ | the project's own checks and CI steps |
| runs/ | run table, run records and pictures |
