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
SRAM column, datapath east beside the pin edge. The top of trial 4r (runs/top_trials_3_4.rst), its
spine between the four partitions, is in runs/pimc_top_trial_4.png.

## Status

The design is not signed off. Both levels have been built at full size (TAPS = 2) to GDS and
judged by `signoff run` in full; the figures below name the run that measured them.

- Closing run 2 (`make signoff` from an empty build folder, started at 8036e50;
  runs/closing_run_2.rst) ran the partition's whole chain of make for the first time: base run,
  route repair, one mending round that left no marker, finish, GDS and views, with every figure of
  rebuild 3's partition reproduced. `signoff run` on it (20:05 to 21:00, with `--record`) gave **SIGNOFF PASS pimc_branch, 28 passed**: setup +12.1 ps at SS, hold +9.4 ps at FF, clock-pin slew 53.6 ps at TT, port-register spread 31.9 ps, no routing marker, DRC and LVS clean. The top's flow started beside that sign-off and
  was stopped in its detailed route at 21:03 to land these records, so the top has not been judged
  on the current flow, and the chain from an empty folder to both verdicts takes longer than six hours
  (the partition alone 4 h 6 min to its views, on a shared machine).
- Top trials 3 and 4 (runs/top_trials_3_4.rst) built the top from synthesis on closing run 2's
  partition. The port registers' clock spread was traced to the top's tree: its upper nets ran up
  to 158 um on one buffer, and the leaf split cut them and moved the copies, so that the receive
  stage's registers came up to 71 ps late. With buffers every 60 um along the tree's branches and
  the split kept to leaf nets (572e3f4), trial 4's detailed route, finished without route repair,
  met setup (+23.0 ps at SS) and hold (+9.4 ps at FF), clock-pin slew (42.5 ps), electrical and
  routing (no marker) in `signoff run --only slack,clocks,electrical,routing`, and missed the
  port-register spread by 0.3 ps (45.5 ps, 2 of 428 over); flat timing on it and closing run 2's
  partition passed in both modes at SS and FF (insertion 536.2 ps at SS). The route repair's port
  step then closed the spread, but hold fell to -33.5 ps at FF after its repairs, which a placement
  estimate of the changed clock nets had left on placement parasitics. Without that estimate
  (8aa2bed), trial 4r's route repair passed slack (setup +23.3 ps at SS, hold +8.8 ps at FF), clocks
  (spread and slew) and electrical in `signoff run`, and left 9 routing markers at two places,
  whose mending rounds were not run. An unfinished full `signoff run` on trial 4r also passed IR,
  LVS, gate-level simulation, mutants, coverage, power and the constraint checks; DRC, antenna and
  the levels check have not been judged, and the top is not signed off.
- Rebuild 3 (runs/rebuild_3.rst) gave the partition its first SIGNOFF PASS from steps run by hand
  and the top's route repair on its extracted routing (setup -7.9 ps at SS on rx_valid, from
  -42.4 ps in closing run 1; structure passes).
- The top's port-register balance uses sign-off's measure (every register on a port path against
  the mean of all the clock's registers), on the extracted routing in the top's route repair. In
  top trial 2 (rebuild 3's partition views) it brought the spread from 63.9 ps to 58.4 ps but broke
  the clock-pin slew limit and hold at FF; trials 3 and 4 above followed.
- The own reset check proves, in two-state logic, the 16 flops that stay X in the four-state
  simulation through the netlist's reconvergent hold paths; the mutation check catches 28 of 30 at
  both levels (`signoff run --only mutants` on 737f9e5, again in rebuild 3's partition sign-off).

What misses stands in `signoff/pending`. The late change (weight leakage at branch offset 0x014) is
specified and reviewed, and its model, RTL and tests stand as patches in `eco/`. Its stage on the
routed database (`make eco`) has run end to end on an earlier routed partition; on rebuild 3's
partition its held route's first pass reached 90% after 27 min on 8 threads with 62,961 violations
and was stopped for memory (runs/closing_run_2.rst). The stage now routes every net again from its
guides after the edit (`ECO_ROUTE_FULL=1`, the default), which has not run yet. Its sign-off
configurations (`signoff/pimc_branch_eco.toml`, `signoff/pimc_top_eco.toml` and the frozen bench on
the ECO design, `signoff/pimc_branch_frozen_bench.toml`) are written, and `make signoff` builds and
judges the ECO design beside the frozen one. None of the ECO's sign-off runs has been made yet.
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
| top setup and hold, func and shift, SS/TT/FF, extracted | met | met on top trial 4r (8aa2bed, closing run 2's partition): setup +23.3 ps at SS, hold +8.8 ps at FF | runs/top_trials_3_4.rst, signoff slack |
| top electrical | met | met (rebuild 3, trials 2, 3, 4 and 4r) | runs/top_trials_3_4.rst |
| top port-register clock spread at SS | at most 45.2 ps (5%) | met on trial 4r (36.3 ps on trial 4 with the same moves); 45.5 ps before the route repair's port step; 78.0 ps in trial 3 with the stock tree | runs/top_trials_3_4.rst, signoff clocks |
| top tree to the partition clock pins (plan share, revised) | at most 220 ps (first 300 ps) | 186.2 ps (flow final report, extracted) | runs/pimc_top_final.rst |
| scan shift through every chain, both levels | passes | 4 partition chains of 3,066 flops; 3 spine chains (1,472, 1,473, 59) and 16 partition chains at the top | scripts/scan_shift/run.py on the route repair's and the top's netlists |
| no control output unknown after the minimum reset | passes | passes: no port or register read unknown, 16 of 7,859 reset flops X only through four-state pessimism and proved reset, 12 of 12 samples | scripts/reset_xcheck/run.py on closing run 1's top and rebuild 2's partition netlists |
| setup and hold flat, all modes, SS and FF, extracted | met | met on closing run 2's partition and top trial 4 without route repair: setup +12.3 ps at SS, +260.8 ps at FF; hold +34.9 ps at SS, +9.4 ps at FF; no unannotated net | runs/top_trials_3_4.rst, scripts/flat_timing/run.py |
| insertion delay, top port to every sink | at most 595 ps | 536.2 ps at SS, 341.8 ps at FF (same run) | runs/top_trials_3_4.rst, scripts/flat_timing/run.py |
| SLVT share of cells | at most 32% | 0% (RVT and LVT only) | scripts/check_slvt.py on the route repair's and the top's netlists |
| channel between partitions | at most 12 um | 4.1 um | runs/pimc_top_place.rst |
| static IR drop per rail | at most 2.5% (0.5% partition, 2.0% top) | VDD 0.308% + 1.451% = 1.758%, VSS 0.300% + 1.394% = 1.694%, each SRAM at 2.5 mW, top on the bump model | runs/pimc_top_final.rst, scripts/check_ir_sum.py |
| partition routing and DRC after the route repair | clean | closing run 2: no routing marker after one mending round, DRC and LVS pass | runs/closing_run_2.rst |
| top routing and DRC | clean | trial 4r: 9 routing markers at two places after the held route, whose mending rounds were not run; trial 4 without route repair: none; DRC and LVS not run on either; open | runs/top_trials_3_4.rst |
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
