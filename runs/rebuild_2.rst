Partition rebuild 2 and top trials
==================================

The partition was built again from synthesis (``make branch-views BRANCH_CORES=8``, from 0576978,
started at 02:47) with the scan stitching's port-buffer fix, which closing run 1's structure check
asked for, and with a route repair that routes only the nets of its new cells. Beside it, the top's
global-route step was rebuilt on closing run 1's database and partition views, for the two top
misses of that run: setup on the radio-referenced inputs and the port-register clock spread.

Partition
---------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis, floorplan, placement
     - 02:47 to 03:46
     - global placement 32.2 min on 8 threads (26.7 min on 12 in closing run 1)
   * - clock tree, global route
     - 03:46 to 04:21
     - 139 hold buffers at global route, no overflow
   * - detailed route
     - 04:21 to 06:11
     - 27,768, 3,235, 2,206 and then 42, 33, 1 marker, 0 at the end; 1 h 49 min on 8 threads,
       29.6 GB resident (1 h 13 min on 12 threads in closing run 1)
   * - route repair, first start
     - 06:11 to 06:20
     - crashed (signal 11) in ``repair_timing -setup`` on its first move
   * - route repair
     - 06:45 to 07:22
     - setup -1.2 ps and hold -5.0 ps before, +4.4 ps and +10.0 ps after 246 new cells and 1
       resized; their 496 nets and 860 held nets over them routed around 94,148 held ones in
       2,999, 330, 177, 18, 14 and 0 markers (pin access 6 min, two 9 min passes, 23 GB), on 10
       threads; +4.0 ps setup and +5.1 ps hold at the flow's extraction afterwards
   * - finish, GDS, views
     - 07:22 to 07:35
     - mean clock arrival 307.0 ps at SS, latest register 339.7 ps

The route repair's first start crashed in the resizer's first setup move (cfg_rdata[5] at
-1.2 ps, the first time the repair had a setup miss to work on)::

    0* |  0 |  0 |  0 |  0 |  0 | +0.0% | -1.210 | -13759.9 | -1.2 | 1 | cfg_rdata[5]
    Signal 11 received

The held route had moved ``global_route -start_incremental`` into the full-route mode only, and
the resizer takes the parasitics of the nets it changes from that incremental route. With it opened
again before the repairs in every mode, the same database repaired to +4.4 ps of setup and +10.0 ps
of hold in a trial (a copy of the script stopped after the repairs), and the stage was started
again from the routed base run.

The held route itself was first tried on closing run 1's routed partition at 4 threads: 238 new
cells, 475 nets on them and 814 held nets whose wiring crossed the new cells were routed around the
94,206 others, held as special wires, in 61 min (pin access 14 min, first pass 19 min, 3,249,
362, 48, 22 and 0 markers), against 81 min on 12 threads for every net in closing run 1. That trial
showed a fault: its first extraction, in the same session, had dropped the router's patches from
every wire, and held nets keep their wiring, so the database would have gone out without them. The
stage now extracts the base run in an OpenROAD session of its own, and 62,158 nets' patches were
then read back before the held route.

``signoff run signoff/pimc_branch.toml -j 10`` then judged the rebuilt partition (from 07:36):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack, func and shift, SS TT FF
     - pass: setup +17.6 ps at SS (cfg_rdata[9] out), hold +34.9 ps at SS and +5.1 ps at FF
   * - structure
     - pass on the design; the check fails only on the two pending rows of closing run 1's scan
       buffer fault, which nothing fails under now (the rows are removed)
   * - drc, lvs
     - pass; lvs gds/wires finds every database shape in the GDS, so the held route repair kept
       the router's patches
   * - rtl, equiv, gatesim, bench, coverage, mutants, power, ir, electrical, grid, crossings,
       macros, placement, size, design, parasitics, corners, exceptions, constrained, sdc
     - pass
   * - clocks
     - fail: clock-pin slew 61.9 ps at TT against 60 ps on 8 of 12,264 pins (u_adapt/u_snapshot
       store[2]), in func and shift; 57.5 ps in closing run 1
   * - routing
     - fail: 6 markers in 4 rules, M2 and M3 corner spacing (one beside the clock leaf
       clknet_leaf_29_core_clk_regs) and M3 end-of-line spacing and keep-out between two u_fir
       nets at the pin edge. The router itself reported none, since it held the untouched nets as
       special wires, which it steps around without these end-of-line and corner rules; closing
       run 1's full reroute left none

The verdict was SIGNOFF FAIL on structure (the two stale rows), routing and clocks, with 26 checks
passing.

The own checks that need only the partition ran on its netlists.
``scripts/scan_shift/run.py --design pimc_branch`` shifted all four chains of 3,066 flops with 0
errors in 143 s, where closing run 1's netlist had stopped on the double-driven scan inputs.
``scripts/reset_xcheck/run.py`` (closing run 1's top netlist and this run's partition netlist)
passed in 116 s: no port or register read was unknown, and the 16 ``qr_age`` flops that stay X
through the netlist's reconvergent hold paths were proved reset.

Top
---

Two changes to the top's global-route step (``flow/pimc_top/grt_balance.tcl`` and
``grt_ports.tcl``) were tried on closing run 1's top from its clock-tree database, with a scratch
sign-off configuration pointing at that build (``signoff run --only slack,clocks,electrical``).

The port registers of the tx, rx and clean ports further than the spread limit from their mean
(scaled to global routing's reading, which gave 35.6 ps where sign-off gave 49.2 ps) are moved to
the nearest leaf of the same clock source near the mean. The five late ``u_rx_in/out_data``
registers moved, 1 to 4 um each.

Hold buffers on paths within 50 ps of a setup miss are taken out where the worst hold slack through
them keeps 25 ps after the buffer's fast-corner delay, and timing is repaired again.

.. list-table::
   :header-rows: 1

   * - item
     - closing run 1
     - trial 1
     - trial 2
   * - port-register clock spread at SS
     - 49.2 ps, 5 of 428 over
     - 43.0 ps, 0 over
     - 41.4 ps, 0 over (8 ps margin)
   * - setup at SS, func
     - -42.4 ps (rx_valid), 13 endpoints
     - -44.2 ps (rx_valid), 15 endpoints
     - -43.6 ps (rx_valid), 7 endpoints
   * - hold at FF
     - +2.2 ps
     - +3.1 ps
     - +1.9 ps
   * - hold buffers removed
     - none
     - 1 of 110
     - 11 of 110

Trial 1 took the slow-corner delay against the worst slack of either corner and removed one
buffer. On the same database read in a session of its own, the rule of trial 2 removed 88 of 110
(the rx_valid path at +102 ps at global route, no hold miss after the repair). Inside the flow's
global-route stage it removed 11: there the worst hold slack through rx_valid's first buffer read
21.4 ps, and 54.2 ps when the stage's own result was read again in a fresh session. Reading the
design's SDC again in the stage, so that the input budgets count from a register at the present
mean, did not change that. Part of the gap came from the spread step itself: it had moved
``u_accept/tx_overrun`` to a leaf 34 um away, which made that leaf's registers late inside the
stage. With moves limited to 10 um the reading rose to 30.3 ps and 12 buffers went (a run of the
global-route stage alone); the rest of the gap to the fresh reading is not explained.

Not covered here: the top on the new partition views, the top's DRC and own checks, flat timing,
and the ECO design, which has not been built on this partition.
