pimc_branch to GDS, full run
============================

The partition was built from its sources to GDS, the abstract and the timing model of each
corner with ``make branch-place`` and ``make branch-views`` (8 threads), on the partition's inputs of
commit 23ea116 with an empty build folder: RTL of fd70344, leaf clusters of up to 40 sinks across 80 um, and the leaf
split of ``flow/common/clock_leaf_split.tcl``. ``pimc_branch_route.png`` shows the routed cells
by unit. The whole run took 3 h 17 min, 1 h 43 min of it in detailed routing, which ran beside a
development run of the top on 6 threads.

Flow results
------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WS at SS
     - hold WS
     - other
     - time
   * - global placement
     - not reported
     -
     - 3,066 scan flops a chain, four chains
     - 26.9 min
   * - clock tree, leaf split and repair
     - +0.2 ps after repair (4 cells resized)
     - +10.0 ps after 2,584 hold buffers (1,303 endpoints at -81.3 ps before)
     - 21 leaf nets split in three rounds (14, 5, 2)
     - 9.3 min
   * - global route and repair
     - +1.5 ps
     - 91 hold buffers
     - no overflow; M2 42.6% and M3 40.5% used; 581,863 um of wire
     - 17.1 min
   * - detailed route
     -
     -
     - 27,215 violations after the first pass, 0 at the end; 427,376 um of wire
     - 102.8 min
   * - final report (extracted SPEF)
     - +26.1 ps
     - -4.7 ps (one SPEF read for both corners)
     - one slew miss: u_hist/u_high/u_gate/u_icg/GCLK, 333.8 ps against 320 ps; 99,746
       standard cells, 14,662 um2
     - 7.4 min

The split's first round found 14 leaf nets over 55 ps at SS with placement parasitics, the worst
at 96.2 ps (``clknet_leaf_39_core_clk_regs``, 40 sinks), and cut each in two. The second and third
rounds split 7 more nets; some of their readings were not renewed after the edits, since the
same pin kept the same figure through rounds in a development run of the top, where a reload
after legalisation read 18 ps. Those extra splits cost buffers only. The reading is to be
renewed each round (``sta::delays_invalid``) in the next run of the partition.

Clock arrival at the register and SRAM clock pins, from the partition's timing-view sessions
(``pimc_branch_CORNER.clock``, with a 45 ps transition at the clock pin):

.. list-table::
   :header-rows: 1

   * - corner
     - mean
     - min
     - max
   * - slow
     - 306.3 ps
     - 275.0 ps
     - 360.0 ps
   * - typical
     - 229.7 ps
     - 202.2 ps
     - 264.8 ps
   * - fast
     - 185.3 ps
     - 156.0 ps
     - 210.8 ps

At SS the latest sink comes 360 ps after the clock pin, against the plan's share of 250 ps inside
the partition; the flow's final report gives 344.8 ps at an ideal edge
(``u_frame/frame_start``) and a skew of 251.6 ps. The share stays open.

The one slew miss is the clock gate of the high history SRAM: ``ICGx1`` drives the SRAM's clock
pin (25 fF) over 16 um alone: the tree left that net unbuffered, and repair may not size clock
gates (ICG cells are barred from it). The gate's output needs a
buffer of the tree's own kind at the SRAM, or a stronger gate.

Sign-off
--------

``signoff run signoff/pimc_branch.toml --record -j 6 --out build/signoff/pimc_branch`` on this
database (44 min), beside the top's flow. Its figures are in ``runs/signoff.csv``. The run read
the pending list as it stood before this run's rows were written, so it ended SIGNOFF FAIL on two
rows that had nothing left under them (the IR drop on VDD and the scan-out port buffers, both now
met and removed) and on the hold misses, which were not listed yet. The list now holds the rows
below; ``signoff run --only electrical,slack,ir --out build/signoff/pimc_branch_pending`` judges
the three checks again against it.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, placement, structure, design, grid, equiv, crossings, lvs, coverage, macros,
       parasitics, corners, bench, power, routing, exceptions, constrained, sdc, gatesim, drc,
       mutants, goals
     - pass
   * - clocks
     - pass: clock-pin slew at TT 53.9 ps at worst (limit 60 ps; 91.8 ps before the leaf split),
       port registers within 23.0 ps of the mean arrival at SS (limit 45.2 ps)
   * - ir
     - pass: 0.308% on VDD and 0.301% on VSS (limit 0.5%), each SRAM at 2.5 mW
   * - drc
     - pass: 258 rules on 58 of 289 windows, 0 markers judged
   * - power
     - 35.43 mW on the workload at TT (clock 5.70 mW, SRAMs 5.00 mW)
   * - mutants
     - 26 of 30 caught (86.7%), control 16 of 20 (80%)
   * - size (open)
     - 89,810 cells, buffers and ties aside, against 78,000
   * - rtl (open)
     - 457 of 12,407 registers not proved: 328 differ, all in the complex MACs' carry-save
       stages; 129 unmatched in the Givens vectoring and angle pipelines; 16 undecided
   * - electrical (open)
     - one slew miss at SS, the high history SRAM's clock gate (333.8 ps against 320 ps)
   * - slack (open)
     - setup +26.1 ps at SS; hold -10.5 ps at FF on 124 input-port registers, -5.4 ps at TT (9),
       -4.8 ps at SS (2)

The hold misses are from the input ports (``basis_data``, ``rx_data``) to their registers in
``u_hist`` and ``u_canceller``. The port budgets count from a register at the mean clock arrival
(0.164 ns at FF); the capturing registers are clocked up to 25 ps later, within the clocks
check's bound, and the path from the port is one input buffer. The flow repaired hold at global
route with a 10 ps margin, and its final report, which reads one SPEF for both corners, gave
-4.7 ps. Hold buffers on these paths, by an ECO on the routed database, are the planned fix; flat
timing on the top shows what the spine's registers give these paths.
