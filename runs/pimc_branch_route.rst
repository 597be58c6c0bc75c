pimc_branch through routing
===========================

The partition was taken from its placed database through the clock tree, global and detailed
routing, fill, extraction, GDS and the timing model of each corner with ``make branch-views``
(8 threads), on commit fd70344. ``pimc_branch_route.png`` shows the routed cells by unit. It is
the first routed database of the partition and was judged with ``signoff run`` on the layout and
timing groups (``build/signoff/branch_route1``).

Flow results
------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WS at SS
     - hold WS
     - other
     - time
   * - clock tree and repair
     - +4.6 ps
     - +35.7 ps SS, +9.8 ps FF
     - 2,398 hold buffers, 3 cells resized for setup
     - 3.7 min
   * - global route and repair
     - +2.4 ps
     - +10.0 ps
     - no overflow, M2 42.6% and M3 40.7% used, 587 mm of wire
     - 7.6 min
   * - detailed route
     -
     -
     - 26,807 violations after the first pass, 0 after 11 passes, 431 mm of wire
     - 53.6 min
   * - final (extracted SPEF)
     - +21.5 ps
     - -0.3 ps
     - 25 slew misses (up to 19.8 ps over 320 ps, all in the regressor), 101,074 cells
     - 6.3 min

The tree builder made one tree for every clock gate's branch (20 gates, from 18 to 2,797
sinks) and balanced them only coarsely. The flow's final report reads::

    core_clk period_min = 882.67 fmax = 1132.93
    Clock core_clk
     364.73 source latency u_adapt/u_givens/row_active[1]$_SDFF_PP0_/CLK ^
    -127.42 target latency u_adapt/u_givens/u_datapath_gate/u_icg/CLK ^

so the latest flop is clocked about 365 ps after the clock pin at SS, against the plan's
250 ps inside the partition, and the skew is about 264 ps. The latest sink is a register of
the Givens engine's row sequencer and the earliest a clock gate's clock pin. The branches in
between were not traced yet. This is the main item that the next tree must fix, because the
top's 595 ps insertion cap leaves the partition no more than 250 ps.

Sign-off
--------

``signoff run signoff/pimc_branch.toml --only
lock,placement,macros,grid,routing,antenna,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,power,ir``
took 15 minutes at 8 threads. Design, bench, mutants and coverage ran in CI on the same RTL.
Gate simulation, equivalence, crossings, DRC and LVS were not run on this database.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - placement, macros, grid, routing, parasitics, corners
     - pass (0 router markers, 431 mm of signal wire)
   * - slack, func and shift, SS, TT and FF, extracted
     - pass, 36 of 36 items; setup +21.5 ps, hold +3.5 ps
   * - clocks, sdc, constrained, exceptions
     - pass
   * - power (workload, TT)
     - pass, 37.0 mW, with each SRAM at its Liberty's 0.73 mW
   * - electrical
     - fail: 25 pins over the 320 ps slew limit at SS (up to 339.8 ps, all in the
       regressor), and ``scan_out[0]``, ``[2]`` and ``[3]`` driven by a flop with no buffer
   * - ir
     - fail: VDD 0.795% against the partition's 0.5% share (5.57 mV, at a leaf clock
       buffer at 137.4, 44.0 um), VSS within it

The report lines::

    FAIL  electrical   6 of 13 items passed, 224 s
            fail slew/func/SS: 25 pins over; worst u_regressor/_0813_/B 0.3398 ns (at most 0.32)
            fail port_buffers: 3 ports meet logic with no buffer or pad between: scan_out[0], scan_out[2], scan_out[3]
    PASS  slack        36 of 36 items passed, 226 s
    FAIL  ir           1 of 2 items passed, 868 s
            fail drop/VDD: 0.79543 % (at most 0.5), 5.57 mV at clkbuf_leaf_4_core_clk (137.376, 44.01)

The SRAMs were then given their added power (1.77 mW each, so that each is at 2.5 mW), and
``--only lock,power,ir`` was run again (``build/signoff/branch_ir2``): power 40.6 mW, and the
VDD drop read 0.79543% at the same buffer, unchanged to five digits. Each miss stands in
``signoff/pending``.

Next
----

- A clock tree within 250 ps: the ungated register tree and the gated branches need one
  balanced trunk, in LVT, on M5.
- The regressor's slew misses and the scan-out buffers, as a scripted ECO on this database or
  in the flow's repair.
- A denser M5 and M6 grid in the east band, where the drop peaks, or more supply pins on M6.
