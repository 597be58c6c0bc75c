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

![pimc_branch after its route repair, rebuild 3](runs/pimc_branch_rebuild_3.png)

The partition after the route repair of rebuild 3 (runs/rebuild_3.rst), cells by unit: adaptation
engine west, SRAM column, datapath east beside the pin edge. The top of the same rebuild, its
spine between the four partitions, is in runs/pimc_top_rebuild_3.png.

## Status

The design is not signed off. Both levels have been built at full size (TAPS = 2) to GDS and
judged by `signoff run` in full; the figures below name the run that measured them.

- The first closing run (`make signoff` from an empty build folder on 46a2457) passed every
  partition check but structure (the scan stitching's input buffers); the top missed setup by
  42.4 ps on radio-referenced inputs, the port-register clock spread and structure
  (runs/closing_run.rst). Rebuild 2 fixed the partition's structure and brought in a route repair
  that routes only its new cells' nets around the held wiring of the others; its sign-off failed on
  6 routing markers and a clock-pin slew of 61.9 ps at TT (runs/rebuild_2.rst).
- Rebuild 3 traced both to the held route and ran the partition's route repair and the top again,
  stage by stage (runs/rebuild_3.rst): clock nets are no longer routed again for M2 wires near new
  cells (slew then passes), the router's checker finds what the router leaves beside held wires,
  and a mending round in a session of its own routes those nets again with their neighbours kept
  as ordinary nets. Its first sign-off (after two mending rounds) passed 27 checks, setup
  +12.1 ps at SS and hold +9.4 ps at FF among them, with 2 routing markers left; after a third
  round the routing check found none, and the next sign-off failed only on the pending row of
  those markers, under which nothing failed any more (28 checks passing, every check of the
  design); a run without the row gave SIGNOFF PASS on the partition (29 checks, 14:23 to 15:09).
  It comes from steps run by hand; make's chain for them has not yet run end to end.
- The top's input setup miss came from global-routing parasitics that placed the capture clock of
  rx_valid's registers 64.5 ps late; the top now takes out surplus hold buffers and repairs timing on
  its extracted routing, after detailed routing. Rebuild 3's top missed setup by 7.9 ps on 3
  rx_valid endpoints at sign-off (from -48.7 ps before that repair), its port-register clock
  spread by 4.1 ps, and routing by 4 markers at one place; its structure now passes. A rule for
  the remaining rx_valid buffers is written and not yet run through routing.
- The own reset check proves, in two-state logic, the 16 flops that stay X in the four-state
  simulation through the netlist's reconvergent hold paths; the mutation check catches 28 of 30 at
  both levels (`signoff run --only mutants` on 737f9e5, again in rebuild 3's partition sign-off).

What misses stands in `signoff/pending`. The late change (weight leakage at branch offset 0x014) is
specified and reviewed, and its model, RTL and tests stand as patches in `eco/`. Its stage on the
routed database (`make eco`) has run end to end on an earlier routed partition; on rebuild 3's
partition its held route had not finished its first pass after 60 min on 4 threads when it was
stopped (runs/rebuild_3.rst). Its sign-off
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
| partition setup and hold, func and shift, SS/TT/FF, extracted | met | met: setup +12.1 ps at SS, hold +9.4 ps at FF (rebuild 3; +17.6 and +5.1 ps in rebuild 2) | runs/rebuild_3.rst, signoff slack |
| partition electrical (slew, ports) | met | met (the SRAM clock gates resized by the route repair) | runs/pimc_branch_route_repair.rst |
| partition clock latency (plan share, revised once from the routed trees) | at most 370 ps (first 250 ps) | 339.0 ps at SS to the latest register (mean 307.0 ps) | runs/closing_run.rst, views |
| partition clock-pin slew at TT | at most 60 ps | met (rebuild 3, clock nets held in the route repair; 61.9 ps in rebuild 2) | runs/rebuild_3.rst, signoff clocks |
| top setup WNS at SS, placed on the routed partition | within about 45 ps | +20.8 ps (ideal top clocks) | runs/pimc_top_place.rst |
| top setup and hold, func and shift, SS/TT/FF, extracted | met | rebuild 3: setup -7.9 ps at SS on rx_valid, 3 of 7,329 endpoints (-42.4 ps in closing run 1), hold met; open | runs/rebuild_3.rst |
| top electrical | met | met (rebuild 3) | runs/rebuild_3.rst |
| top port-register clock spread at SS | at most 45.2 ps (5%) | 49.3 ps, 32 of 428 over (rebuild 3; 41.4 ps in a trial on closing run 1's tree); open | runs/rebuild_3.rst |
| top tree to the partition clock pins (plan share, revised) | at most 220 ps (first 300 ps) | 186.2 ps (flow final report, extracted) | runs/pimc_top_final.rst |
| scan shift through every chain, both levels | passes | 4 partition chains of 3,066 flops; 3 spine chains (1,472, 1,473, 59) and 16 partition chains at the top | scripts/scan_shift/run.py on the route repair's and the top's netlists |
| no control output unknown after the minimum reset | passes | passes: no port or register read unknown, 16 of 7,859 reset flops X only through four-state pessimism and proved reset, 12 of 12 samples | scripts/reset_xcheck/run.py on closing run 1's top and rebuild 2's partition netlists |
| setup and hold flat, all modes, SS and FF, extracted | met | setup -8.3 ps at SS (cfg_rdata into the bridge), -27.6 ps at FF (rx_valid to a clock-gate enable), open; hold +5.8 ps at FF, +34.2 ps at SS | runs/pimc_branch_route_repair.rst, scripts/flat_timing/run.py |
| insertion delay, top port to every sink | at most 595 ps | 573.5 ps at SS, 360.1 ps at FF | runs/pimc_branch_route_repair.rst, scripts/flat_timing/run.py |
| SLVT share of cells | at most 32% | 0% (RVT and LVT only) | scripts/check_slvt.py on the route repair's and the top's netlists |
| channel between partitions | at most 12 um | 4.1 um | runs/pimc_top_place.rst |
| static IR drop per rail | at most 2.5% (0.5% partition, 2.0% top) | VDD 0.308% + 1.451% = 1.758%, VSS 0.300% + 1.394% = 1.694%, each SRAM at 2.5 mW, top on the bump model | runs/pimc_top_final.rst, scripts/check_ir_sum.py |
| partition routing and DRC after the route repair | clean | rebuild 3: DRC and LVS pass; routing clean after a third mending round (2 corner-spacing markers after the second) | runs/rebuild_3.rst |
| top routing and DRC | clean | rebuild 3: 4 routing markers at one place on M3 after the held route's mending round; the deck finds nothing judged, but the top's GDS holds an earlier state of the partition than the partition's own GDS file, so drc and lvs fail on that mismatch; open | runs/rebuild_3.rst |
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
| `make top-final` | the top through floorplan, placement, clock tree, routing and GDS, on the partition's views and GDS; its detailed route is repaired on its extracted routing (surplus hold buffers out, timing repaired) by the partition's route repair script with the top's hook |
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
