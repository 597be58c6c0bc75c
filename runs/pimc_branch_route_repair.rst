pimc_branch ECO: revised port budgets and SRAM clock gates
==========================================================

Port budgets from flat timing
-----------------------------

``scripts/port_budget/run.py --sdc constraints/pimc_branch.sdc`` on the full-run databases of
both levels (the partition of runs/pimc_branch_final.rst and the top of runs/pimc_top_final.rst,
each with its signoff run's SS and FF extraction), func mode. Figures in ps from the copy's mean
register clock arrival; worst over the four copies (``build/own_checks/port_budget/summary.txt``).

.. list-table::
   :header-rows: 1

   * - group
     - direction
     - top's setup time at SS
     - setup budget
     - top's earliest at FF
     - hold budget
   * - basis_data
     - input
     - 192.3
     - 361.7
     - -46.9
     - -60
   * - basis_valid
     - input
     - 179.8
     - 361.7
     - -14.9
     - -25
   * - cfg_addr
     - input
     - 445.9
     - 460
     - 47.4
     - 0
   * - cfg_rdata
     - output
     - 652.1
     - 665
     - 80.4
     - 0
   * - cfg_sel
     - input
     - 174.1
     - 361.7
     - 2.3
     - 0
   * - cfg_wdata
     - input
     - 481.6
     - 495
     - 48.3
     - 0
   * - cfg_write
     - input
     - 409.7
     - 420
     - 49.7
     - 0
   * - clean_data
     - output
     - 206.0
     - 361.7
     - 13.9
     - 0
   * - clean_valid
     - output
     - 283.6
     - 361.7
     - 51.1
     - 0
   * - core_rst_n
     - input
     - 187.4
     - 361.7
     - -10.5
     - -25
   * - rx_data
     - input
     - 332.0
     - 361.7
     - -38.7
     - -50
   * - rx_valid
     - input
     - 279.0
     - 361.7
     - -0.6
     - -15
   * - scan_in
     - input
     - no func path
     - 361.7
     - -7.2
     - -20
   * - scan_out
     - output
     - no func path
     - 361.7
     - 70.0
     - 0
   * - scan_en
     - input
     - held in func
     - 361.7
     - held in func
     - 0

68 of the 128 copies' cfg_wdata ports have no timed core_clk path into the partition at SS, and
68 none at FF; they were not traced further. The hold budgets follow the top's early receive
stage (``u_rx_in/out_data[107]`` is clocked at 424.8 ps at SS, flat, against the copies' means of
514.5 to 520.4 ps) and the short wires into the nearer copies; the setup budgets of the
register-access ports follow the wires across the die to and from the bridge.

ECO
---

``make branch-repair-run BRANCH_CORES=12`` (``flow/pimc_branch/route_repair.tcl`` on the base run's
``5_route.odb``, then the eco variant's finish stage and GDS), with the revised SDC of c41467d.
The ECO ran from 03:36 to 04:53 (77 min), its finish stage and GDS to 05:06, and the three timing
views in 3.9 min (``make branch-views-run BRANCH_CORES=8``). Figures of the ECO's own session
(OpenRCX extraction of the platform's rules, both corners, flow mode):

.. list-table::
   :header-rows: 1

   * - step
     - setup WS
     - hold WS
     - other
   * - routed base run, revised SDC
     - +1.3 ps
     - -57.6 ps (TNS -7,450.5 ps)
     -
   * - clock gates in front of the two SRAMs
     -
     -
     - ``u_hist/u_high/u_gate/u_icg`` and ``u_hist/u_low/u_gate/u_icg`` from ICGx1 to ICGx3 (LVT)
   * - repair (setup, then hold at a 10 ps margin)
     - +1.3 ps (no setup violation found)
     - +10.0 ps (259 endpoints under 0 before)
     - 913 new cells, all from the hold repair; 2 resized
   * - legalised (others locked), routed again from the guides
     -
     -
     - every signal wire destroyed (95,762 nets); detailed route 1 h 04 min at 12 threads, 27,019
       violations after the first pass, 0 at the end; 428,819 um of wire (427,376 um in the base run)
   * - extracted again
     - -1.5 ps (TNS -11.3 ps)
     - +3.4 ps
     - antenna check clean

A first attempt kept the wires of untouched nets and only routed the new ones. The router then
routed every net that has a guide again beside its old wire, and its first pass counted 2.2
million violations before it was stopped; the stage now destroys every signal wire and keeps the
guides. The abstract is the same as the base run's (no line of the LEF differs), so the top's
placement and routing stand; the top's GDS was merged again with this partition's GDS.

Timing views (view mode, 45 ps pin transition at the clock port): slow mean 305.1 ps, min 192.3 ps,
max 359.3 ps; typical mean 228.7 ps; fast mean 184.4 ps. The minimum moved from 275.0 ps to
192.3 ps: the SRAM clock pins behind the larger gates.

Sign-off
--------

``signoff run signoff/pimc_branch.toml --record -j 5`` on the ECO's database (57 min, 05:29 to
06:29, beside the top's full run); its figures are in ``runs/signoff.csv``. SIGNOFF FAIL: routing,
drc and lvs failed before their rows were written. With those rows,
``--only routing,lvs,drc,slack,electrical --out build/signoff/pimc_branch_pending`` judged the
list again: routing, drc, lvs and slack OPEN, electrical PASS (SIGNOFF PARTIAL, 25 min).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, placement, structure, design, grid, equiv, crossings, macros, parasitics, corners,
       bench, coverage, power, exceptions, constrained, sdc, ir, gatesim, mutants, goals
     - pass
   * - electrical
     - pass: the SRAM clock gates' slew is met (333.8 ps before the ECO)
   * - clocks
     - pass: clock-pin slew at TT 57.5 ps at worst (limit 60 ps), port registers within 23.5 ps of
       the mean at SS (limit 45.2 ps)
   * - ir
     - pass: 0.308% on VDD and 0.300% on VSS (limit 0.5%)
   * - power
     - 35.47 mW on the workload at TT
   * - slack (open)
     - setup +19.6 ps at SS between registers; output setup -36.4 ps at SS on cfg_rdata (15 of 69)
       against the revised 665 ps budget; hold -9.4 ps at FF on basis_data (83 endpoints), func and
       shift
   * - routing (fail, now listed)
     - Min_Area 21,793 on M2, 1,248 on M3, 366 on M4, 8 on M5; Corner_Spacing 835, 5,506 and 516
       on M2, M3 and M4; 14 end-of-line and spacing markers. Sign-off notes that no wire has a
       patch: the stage wrote its database after extract_parasitics, which drops them.
   * - drc (fail, now listed)
     - V1.M2.EN.2 17,356, M3.S.6 1,114, M2.S.6 167, V1.S.3 7 on 58 of 289 windows; the 17 shapes
       below
   * - lvs (fail, now listed)
     - 17 M2 shapes of the database missing from the GDS (56.994 9.297 um and 16 more); each of the
       five listed lies at the end of a 3 nm wire stub (M1 or M3) in the database
   * - size (open)
     - 89,810 cells, buffers and ties aside, against 78,000
   * - rtl (open)
     - 457 of 12,407 registers not proved, as in the base run

The stage now writes its database before that extraction (06da4cb); the ECO is to be run again
from the base run, and the checks above with it. Flat timing with the top (the top's database,
its GDS merged again with this partition's GDS), at SS and FF in both modes
(``scripts/flat_timing/run.py`` on ``build/signoff/pimc_branch_quick`` and
``build/signoff/pimc_top``):

.. list-table::
   :header-rows: 1

   * - figure
     - base run
     - after the ECO
   * - flat setup at SS
     - -6.6 ps (cfg_rdata to the bridge)
     - -8.3 ps (the same path)
   * - flat setup at FF
     - -27.6 ps (rx_valid to a clock gate's enable)
     - -27.6 ps (the same)
   * - flat hold at FF
     - -20.5 ps on 224 endpoints (u_rx_in to the partitions)
     - +5.8 ps (u_tx_in to u_basis, inside the spine)
   * - flat hold at SS
     - +31.5 ps
     - +34.2 ps
   * - insertion from core_clk at SS / FF
     - 574.1 / 360.6 ps
     - 573.5 / 360.1 ps; SRAM clock pins at 400.6 to 420.1 ps at SS

The scan shift simulation passes through all 19 chains on the ECO's netlist and the top's
(``scripts/scan_shift/run.py``, 654 s); the SLVT share is 0% (``scripts/check_slvt.py``: 97,267
standard cells in the partition's netlist).

``pimc_branch_route_repair.png`` shows the ECO's final database by unit, drawn by
``flow/common/dump_layout.tcl`` and ``flow/common/place_image.py`` from
``results/asap7/pimc_branch/repair/6_final.odb``.
