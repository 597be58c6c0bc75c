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
250 ps inside the partition, and the skew is about 264 ps. The slow branch is the ungated
register tree of the Givens engine, behind a long root. This is the main item that the next
tree must fix, because the top's 595 ps insertion cap leaves the partition no more than
250 ps.

Sign-off
--------

