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
SRAM column, datapath east beside the pin edge. The top of run 5 (runs/top_run_5.rst), its spine
between the four partitions, is in runs/pimc_top_run_5.png.

## Status

Both levels have SIGNOFF PASS on one partition GDS: the partition in closing run 2 and the top in
top run 5 (**SIGNOFF PASS pimc_top, 29 passed**). The design is still not signed off as a whole: the closing run from an
empty build folder to both verdicts has not been completed, and the late change is open.

- Top run 5 (runs/top_run_5.rst): `make top-final top-bumps` on closing run 2's partition (flow
  of f5e9544, unchanged at the commit of these records). Its route repair balanced the port
  registers' clock (431 registers, widest 45.5 ps from the mean before the port step) and held
  the other nets' wiring; the first mending round cleared the 9 markers that trial 4r had kept,
  and the second found none. `signoff run --record` on it passed every check of the design:
  setup +23.3 ps at SS, hold +8.8 ps at FF, port-register spread 37.3 ps (limit 45.2 ps),
  clock-pin slew 42.5 ps, electrical, no routing marker, DRC (0 violations), LVS, IR (1.529%),
  levels, bench, gate-level simulation, mutants and coverage. It failed only on the pending row of
  trial 4r's markers, under which nothing failed any more; the row is removed, and the same
  configuration run again with the empty pending list (08:16 to 10:12) gave **SIGNOFF PASS pimc_top, 29 passed**.
- Closing run 2 (`make signoff` from an empty build folder, started at 8036e50;
  runs/closing_run_2.rst) ran the partition's whole chain of make for the first time and gave
  **SIGNOFF PASS pimc_branch, 28 passed**: setup +12.1 ps at SS, hold +9.4 ps at FF, clock-pin
  slew 53.6 ps at TT, port-register spread 31.9 ps, no routing marker, DRC and LVS clean. The top
  of that run was stopped in its detailed route; top run 5 built it on the same partition.
- The chain from an empty build folder to both verdicts (the partition 4 h 6 min to its views in
  closing run 2, the top about 2 h to GDS in run 5 with its detailed route on 8 threads, and the
  top's sign-off 1 h 40 min, most of it DRC) takes longer than six hours. Closing run 3 (`make
  signoff` without the ECO, from an empty build folder, started at 838d356 at 06:34 and stopped in
  the partition's detailed route) was resumed from its content stamps at 11:05 on 5de33ff, whose
  partition inputs are the same. It built the partition to its views, with a netlist, DEF, LEF and
  timing models byte-equal to closing run 2's. The top's flow then stopped in its global route with
  GRT-0228 (an edge usage of 65534), on a placement and tree equal to top run 5's, whose global
  route on the same 8 threads had passed; the crash is the router's, and `make signoff` now tries
  the top's flow once more after it. Started again in the same folder, the top routed to a netlist
  and DEF byte-equal to top run 5's (runs/closing_run_3.rst). The top's sign-off and the own checks
  of this run have not run yet, so the run is not finished.
- Top trials 3 and 4 (runs/top_trials_3_4.rst) found the cause of the port registers' clock
  spread in the top's tree (upper nets up to 158 um on one buffer, cut and moved by the leaf
  split): with buffers every 60 um along the branches and the split kept to leaf nets (572e3f4)
  the spread before the port step fell from 63.3 to 45.5 ps. A placement estimate of the changed
  clock nets in the route repair's hook left hold at -23.5 to -33.5 ps at FF after routing; it is
  no longer made (8aa2bed).
- Flat timing of the frozen design (own check) on closing run 2's partition and top run 5
  (sign-off's netlists and extraction) passed in both modes at SS and FF: setup +14.1 ps at SS,
  hold +9.4 ps at FF, insertion 536.2 ps at SS and 341.2 ps at FF, no unannotated net; the IR sum,
  SLVT share, floorplan, scan shift and reset checks passed on the same netlists.
- The own reset check proves, in two-state logic, the 16 flops that stay X in the four-state
  simulation through the netlist's reconvergent hold paths; the mutation check catches 28 of 30 at
  both levels.

What stays open: the closing run (one `make signoff` from an empty build folder to both
verdicts), the late change on the database, its sign-off, the hand-off views from it and the
release. The late change (weight leakage at branch offset 0x014) is specified and reviewed twice,
and its model, RTL and tests stand as patches in `eco/`. With the leak in the accumulator's
carry-save level the accumulator missed by 340.7 ps, so the leaked weight is now registered a cycle
ahead and the accumulator keeps the frozen add. Its stage on the routed database (`make eco`)
copies 6,338 cells and 608 registers and gates into closing run 2's partition, spreads them with
the global placer among the locked frozen cells, clocks them from two gates balanced to the weight
gate's, puts buffers between frozen and new nets and copies the reset-and-clear gate for the new
cones. Its global route has no overflow, and with the frozen extraction its repair reached +15.0
ps at SS at placement (runs/eco_stage_trials.rst). A first detailed route of the whole partition was killed
for memory beside the closing run; run 13 then routed it to 0 violations (1 h 56 min, peak 31.5
GB). Its repair on its own extraction held at -191.6 ps at SS on the floor registers' paths
(``finish_leak`` to 272 shifter selects through buffers in series) and then stopped on a pin swap
at a held net (ODB-0372), so the ECO has no repaired database, views or sign-off yet. The
ECO bench (12 runs) passes on the new RTL, and its coverage passes; its mutation check catches 22 of
30 (73.3% against 85%), because the ECO bench keeps only 4 of the frozen runs beside its 8 leak runs
and the survivors lie in frozen units (r_bank, givens_engine, weight_bank, recip_unit, the SRAM
wrapper), so a better run set is open. The frozen bench on the new RTL passes 14 of 15 items, and
the one left, its write of all ones to the reserved offset that the ECO makes WEIGHT_LEAK, stands
in signoff/pending. Its sign-off configurations
(`signoff/pimc_branch_eco.toml`, `signoff/pimc_top_eco.toml` and the frozen bench on the ECO
design, `signoff/pimc_branch_frozen_bench.toml`) are written, and `make signoff` builds and judges
the ECO design beside the frozen one; none of the ECO's sign-off runs has been made.
`make handoff` writes the hand-off views, and doc/integration.rst describes the block for chip
integration.

| target | limit | measured | run |
|---|---|---|---|
| clean sample interval | 9 cycles | 9 cycles | `signoff run --only bench`, workload run |
| RX latency, rx_data to clean_data | at most 9 cycles | 6 cycles | same |
| converged cancellation, workload case (rx over clean) | none | 34.8 dB (bench), 32.5 to 38.8 dB per branch (model) | same; tests/cases/README.rst |
| mutants caught, all / control | 85% / 70% | partition 93.3% / 85% (28 of 30, 17 of 20); top 93.3% / 90% (28 of 30, 18 of 20); adapt_engine line 695 is not reached by any test (tb/README.rst) | `signoff run --only mutants` on 737f9e5, both levels |
| RTL coverage, lines / branches | 90% / 90% | partition 100% / 99.8%; top 100% / 99.6% | same |
| partition cells | planned 100,000 at TAPS = 2 (first estimate 26,000, about 118,000 in all), signoff holds files.synth to 1.5 times it | 89,810 counted by signoff (97,722 synthesized); whole design about 374,000, because adders and multipliers map to simple cells (doc/plan.rst, Size and floorplan) | runs/pimc_branch_route_repair.rst |
| spine cells (synthesized) | 42,000 (1.5 x 28,000) | 14,579 | runs/pimc_top_place.rst |
| partition starting utilization | 54% | 53.97% | runs/pimc_branch_place.rst |
| partition setup WNS at SS, placed | within about 45 ps | +18.2 ps | runs/pimc_branch_place.rst, fd70344 |
| spine setup WNS at SS, placed | within about 45 ps | -14.3 ps between spine registers, -49.1 ps on the radio-referenced RX input before the tree | runs/pimc_top_place.rst |
| partition setup and hold, func and shift, SS/TT/FF, extracted | met | met: setup +12.1 ps at SS, hold +9.4 ps at FF (closing run 2, as in rebuild 3) | runs/closing_run_2.rst, signoff slack |
| partition electrical (slew, ports) | met | met (the SRAM clock gates resized by the route repair) | runs/pimc_branch_route_repair.rst |
| partition clock latency (plan share, revised once from the routed trees) | at most 370 ps (first 250 ps) | 339.65 ps at SS to the latest register (mean 307.03 ps) | runs/closing_run_2.rst, views |
| partition clock-pin slew at TT | at most 60 ps | 53.6 ps (closing run 2; 61.9 ps in rebuild 2) | runs/closing_run_2.rst, signoff clocks |
| top setup WNS at SS, placed on the routed partition | within about 45 ps | +20.8 ps (ideal top clocks) | runs/pimc_top_place.rst |
| top setup and hold, func and shift, SS/TT/FF, extracted | met | met on top run 5 (closing run 2's partition): setup +23.3 ps at SS, hold +8.8 ps at FF | runs/top_run_5.rst, signoff slack |
| top electrical | met | met on top run 5 (and rebuild 3, trials 2, 3, 4 and 4r) | runs/top_run_5.rst |
| top port-register clock spread at SS | at most 45.2 ps (5%) | 37.3 ps on top run 5; 45.5 ps before the route repair's port step; 78.0 ps in trial 3 with the stock tree | runs/top_run_5.rst, signoff clocks |
| top tree to the partition clock pins (plan share, revised) | at most 220 ps (first 300 ps) | 186.2 ps (flow final report, extracted) | runs/pimc_top_final.rst |
| scan shift through every chain, both levels | passes | 4 partition chains of 3,066 flops; 3 spine chains (1,472, 1,473, 59) and 16 partition chains at the top | scripts/scan_shift/run.py on closing run 2's and top run 5's final netlists |
| no control output unknown after the minimum reset | passes | passes: no port or register read unknown (156 reads), 16 reset flops X only through four-state pessimism and proved reset, 12 of 12 samples | scripts/reset_xcheck/run.py on closing run 2's and top run 5's synthesized netlists |
| setup and hold flat, all modes, SS and FF, extracted | met | met on closing run 2's partition and top run 5: setup +14.1 ps at SS, +266.8 ps at FF; hold +34.9 ps at SS, +9.4 ps at FF; no unannotated net | runs/top_run_5.rst, scripts/flat_timing/run.py |
| insertion delay, top port to every sink | at most 595 ps | 536.2 ps at SS, 341.2 ps at FF (same run) | runs/top_run_5.rst, scripts/flat_timing/run.py |
| SLVT share of cells | at most 32% | 0% (RVT and LVT only; 417,535 cells flat) | scripts/check_slvt.py on closing run 2's partition and top run 5 |
| channel between partitions | at most 12 um | 4.1 um | runs/pimc_top_place.rst |
| static IR drop per rail | at most 2.5% (0.5% partition, 2.0% top) | VDD 0.4431% + 1.4274% = 1.8705%, VSS 0.4561% + 1.5290% = 1.9851% (closing run 2's partition and top run 5 sign-off runs; top on the bump model) | runs/top_run_5.rst, scripts/check_ir_sum.py |
| partition routing and DRC after the route repair | clean | closing run 2: no routing marker after one mending round, DRC and LVS pass | runs/closing_run_2.rst |
| top routing and DRC | clean | top run 5: 9 markers after the held route, none after the first mending round; DRC 0 violations (273 of 1,365 windows), LVS passes | runs/top_run_5.rst, signoff routing, drc, lvs |
| partition port budgets revised from flat timing | once | cfg_addr 460, cfg_wdata 495, cfg_write 420, cfg_rdata 665 ps; hold basis_data -60, rx_data -50, basis_valid and core_rst_n -25, scan_in -20, rx_valid -15 ps | runs/pimc_branch_route_repair.rst, scripts/port_budget/run.py |

## RTL freeze

The partition's RTL is frozen at commit fd70344 (the adaptation engine in
carry-save form), the last commit that changed it. The spine's RTL changed
after the freeze, each time for a reason from a report or a review: 89954fd
(no input port reaches a clock-gate enable; the register bus registered
beside each partition), 56d86d2 (the output stage on the free-running clock,
for the port registers' clock spread) and aff3c21 (`rtl/port_capture.sv`,
since the TX and RX strobes into 129 load enables missed setup). A change needs such a reason, named in its commit message. The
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
| `make ci` | sign-off lock, design, bench, mutants and coverage at both levels, model checks, vector check, partition flow through global placement, early sign-off of both levels, floorplan check |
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
