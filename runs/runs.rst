Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS at SS
     - TNS at SS
     - hold WNS
     - overflow
     - DRC
     - area
   * - first_synthesis (TAPS 3)
     - pimc_branch
     - global placement
     - -255.4 ps
     - not kept
     - not kept
     - not run
     - not run
     - 18,899 um2 synthesized
   * - first_synthesis, pimc_branch_place (TAPS 2)
     - pimc_branch
     - global placement
     - -253.3 ps
     - -19,864 ps
     - -3.9 ps SS, -8.1 ps FF
     - not run
     - not run
     - 14,102 um2 synthesized, core 165.5 x 168.5 um
   * - pimc_branch_place, carry-save adaptation engine (TAPS 2)
     - pimc_branch
     - global placement
     - +18.2 ps
     - 0
     - -3.4 ps SS, -7.8 ps FF (before the tree)
     - not run
     - not run
     - 13,669 um2 at the floorplan, core 163.3 x 166.3 um
   * - pimc_top_place
     - pimc_top
     - placement
     - -415.0 ps (-14.3 ps spine only)
     - -142,889 ps
     - +5.4 ps FF, spine only
     - not run
     - not run
     - die 385.3 x 345.6 um
   * - pimc_branch_route
     - pimc_branch
     - GDS and timing models
     - +21.5 ps (signoff, extracted)
     - 0
     - +3.5 ps (signoff, all corners)
     - 0 (global route)
     - 0 router markers; signoff DRC not run
     - 13,381 um2 of cells, 101,074 cells
   * - pimc_top_place, on the routed partition
     - pimc_top
     - placement
     - +20.8 ps (ideal top clocks)
     - 0
     - -13.7 ps before the tree
     - not run
     - not run
     - die 381.7 x 341.3 um
   * - pimc_top_cts
     - pimc_top
     - clock tree and repair
     - +1.1 ps (flow)
     - not kept
     - +10.0 ps after 2,794 hold buffers
     - not run
     - not run
     - die 381.7 x 341.3 um
   * - pimc_branch_final (23ea116, empty build folder)
     - pimc_branch
     - GDS and timing models, full sign-off
     - +26.1 ps (signoff, extracted)
     - 0
     - -10.5 ps at FF (124 input-port registers)
     - 0 (global route)
     - pass (signoff drc), 0 router markers
     - 13,159 um2 of cells, 99,746 standard cells
   * - pimc_top_final (904a1b5)
     - pimc_top
     - GDS, sign-off in three parts
     - -3.9 ps at SS, -27.6 ps at FF (rx_valid to a clock-gate enable)
     - not kept
     - -8.2 ps at FF (10 receive-data paths into the partitions)
     - 0 (global route)
     - pass (signoff drc, build/signoff/pimc_top_drc), 0 router markers
     - die 381.7 x 341.3 um, 33,455 standard cells in the spine
   * - pimc_branch route repair (12bb056 on the base run of 23ea116; recorded as the ECO then)
     - pimc_branch
     - route repair to GDS and timing models, full sign-off
     - +19.6 ps between registers; -36.4 ps on cfg_rdata against its revised budget (signoff)
     - -0.54 ns on the output ports (signoff)
     - -9.4 ps at FF (83 basis_data registers, revised budget)
     - from the base run's guides
     - fail (signoff drc and routing: the router's patches dropped before writing), 0 router
       markers
     - 13,225 um2 of cells, 97,267 standard cells in the netlist
   * - pimc_top_final on the route repair's views (904a1b5 database, GDS merged again)
     - pimc_top
     - full sign-off with --record
     - -3.9 ps at SS, -27.6 ps at FF (rx_valid to a clock-gate enable)
     - not kept
     - +5.8 ps at FF
     - 0 (global route)
     - fail (signoff drc, on the partition's GDS)
     - die 381.7 x 341.3 um, 24,703 cells counted by signoff
   * - pimc_branch closure attempts 1 to 4 (7c9da1a to e54a309)
     - pimc_branch
     - global placement; detailed route (killed for memory at 39 violations); none; detailed
       route on a derived outline (38 violations at the pin edge, stopped)
     - not reached
     - not reached
     - not reached
     - 0 (global route, attempt 2)
     - 26,708 to 39 router markers over six iterations (attempt 2)
     - 96,033 cells synthesized (runs/pimc_branch_closure.rst)
   * - pimc_top trial (56d86d2, on the last partition views)
     - pimc_top
     - GDS, signoff --only timing
     - -44.6 ps at SS (rx_valid into 129 data enables), +215.9 ps at FF
     - -7.44 ns (signoff, SS)
     - +8.9 ps at FF
     - 0 (global route)
     - not run
     - port-register clock spread 40.3 ps (runs/pimc_top_trial.rst)
   * - closing run 1, pimc_branch (46a2457)
     - pimc_branch
     - GDS, route repair, views, signoff run in full
     - +17.4 ps (signoff)
     - 0
     - +7.9 ps at FF (signoff)
     - 0 (global route)
     - pass (58 of 289 windows)
     - structure fails on the scan input buffers' net names (runs/closing_run.rst)
   * - rebuild 2, pimc_branch (0576978, route repair from 5d61cfb)
     - pimc_branch
     - GDS, route repair, views; signoff run (runs/rebuild_2.rst)
     - +17.6 ps (signoff)
     - 0
     - +5.1 ps at FF (signoff)
     - 0 (global route)
     - DRC pass; 6 routing markers from the held route repair; clock-pin slew 61.9 ps at TT
     - 95,147 cells at global route; detailed route 1 h 49 min on 8 threads, route repair 37 min
       on 10
   * - pimc_top trials 1 and 2 (closing run 1's top, from its tree)
     - pimc_top
     - GDS, signoff --only slack,clocks,electrical
     - -44.2 ps, -43.6 ps (rx_valid, signoff)
     - -0.35 ns, -0.15 ns (signoff)
     - +3.1 ps, +1.9 ps at FF (signoff)
     - 0 (global route)
     - not run
     - port-register clock spread 43.0 ps and 41.4 ps at SS, passing (runs/rebuild_2.rst)
   * - rebuild 3, pimc_branch (route repair of rebuild 2's base run, 6508dec to 240de05)
     - pimc_branch
     - GDS, route repair, mending, views; signoff run twice (runs/rebuild_3.rst)
     - +12.1 ps (signoff)
     - 0
     - +9.4 ps at FF (signoff)
     - 0 (global route)
     - DRC pass; clock-pin slew passes; routing 2 markers after two mending rounds, 0 after a
       third that kept the neighbours as ordinary nets
     - 200 route-repair cells; held route 31 min on 8 threads
   * - rebuild 3, pimc_top (from synthesis on rebuild 2's views, route repair of 5698435)
     - pimc_top
     - GDS, route repair, one mending round, signoff run (runs/rebuild_3.rst)
     - -7.9 ps (rx_valid, signoff)
     - -17.0 ps (signoff)
     - passes (signoff)
     - 0 (global route)
     - routing 4 markers at one place; port-register clock spread 49.3 ps
     - 233 surplus hold buffers taken out on the extracted routing, setup from -48.7 ps
   * - closing run 2, pimc_branch (make signoff from an empty folder at 8036e50; partition inputs
       as at 8ca577e)
     - pimc_branch
     - GDS, route repair, one mending round, views; signoff run with --record
       (runs/closing_run_2.rst)
     - +12.1 ps (signoff)
     - 0
     - +9.4 ps at FF (signoff)
     - 0 (global route)
     - pass; routing 0 markers after one mending round; SIGNOFF PASS, 28 checks
     - 200 route-repair cells; base run 3 h from synthesis through detailed route on 14 threads (shared), route
       repair and mending 48 min
   * - pimc_top trial 2 (rebuild 3's partition views; scripts of cf462ab to the detailed route,
       route repair of 8ca577e)
     - pimc_top
     - route repair, GDS with 7 routing markers; signoff --only slack,clocks,electrical
     - +1.6 ps (signoff)
     - 0
     - -10.1 ps at FF (tx_data into moved registers, signoff)
     - 0 (global route)
     - not run; the mending round stopped at 126 violations
     - port-register clock spread 58.4 ps at SS (63.9 ps before the route repair's moves);
       clock-pin slew 104.3 ps at TT on a leaf that took moved registers
   * - pimc_top trial 3 (closing run 2's partition; 73c1a2e, route repair's full route of
       7a98b60)
     - pimc_top
     - route repair with a full route, GDS; signoff --only slack,clocks,electrical
       (runs/top_trials_3_4.rst)
     - +27.7 ps (signoff)
     - 0
     - -23.5 ps at FF, 100 endpoints (signoff)
     - 0 (global route)
     - not run; full route 0 violations
     - port-register clock spread 78.0 ps at SS; 818 surplus hold buffers out before the full
       route
   * - pimc_top trial 4 (closing run 2's partition; tree of 572e3f4, full route)
     - pimc_top
     - route repair with a full route, GDS; signoff --only clocks (runs/top_trials_3_4.rst)
     - +30.2 ps (flow's extraction)
     - 0
     - -32.3 ps at FF (flow's extraction)
     - 0 (global route)
     - not run
     - port-register clock spread 36.3 ps, clock-pin slew 40.9 ps (signoff)
   * - pimc_top trial 4 without route repair (its detailed route, finished)
     - pimc_top
     - GDS; signoff --only slack,clocks,electrical,routing (runs/top_trials_3_4.rst)
     - +23.0 ps (signoff)
     - 0
     - +9.4 ps at FF (signoff)
     - 0 (global route)
     - routing 0 markers; DRC not run
     - port-register clock spread 45.5 ps at SS (2 of 428 over the 45.2 ps limit); clock-pin
       slew 42.5 ps
   * - pimc_top trial 4h (trial 4's detailed route, route repair with the held route)
     - pimc_top
     - route repair with the held route (runs/top_trials_3_4.rst)
     - +20.6 ps (flow's extraction)
     - 0
     - -33.5 ps at FF (flow's extraction)
     - 0 (global route)
     - held route 0 violations
     - the same hold loss as with the full route
   * - pimc_top trial 4r (trial 4's detailed route, route repair of 8aa2bed with the held route,
       no mending round)
     - pimc_top
     - GDS; signoff --only slack,clocks,electrical,routing (runs/top_trials_3_4.rst)
     - +23.3 ps (signoff)
     - 0
     - +8.8 ps at FF (signoff)
     - 0 (global route)
     - 9 routing markers at two places; DRC not run
     - port-register clock spread and clock-pin slew pass; electrical passes
   * - pimc_top run 5 (make top-final on closing run 2's partition, flow of f5e9544; route repair
       with the held route and two mending rounds)
     - pimc_top
     - GDS and bump model; full sign-off with --record (runs/top_run_5.rst)
     - +23.3 ps (signoff)
     - 0
     - +8.8 ps at FF (signoff)
     - 0 (global route)
     - 0 routing markers after the first mending round; DRC 0 violations, LVS passes
     - port-register clock spread 37.3 ps at SS; clock-pin slew 42.5 ps; IR 1.529% (top's share)
   * - closing run 3 (make signoff from an empty folder at 838d356, resumed from its stamps on
       5de33ff; runs/closing_run_3.rst)
     - pimc_branch, pimc_top
     - partition: GDS, views and SIGNOFF PASS; top: GDS on the second try after GRT-0228,
       byte-equal to top run 5; top sign-off not run yet
     - +12.1 ps (partition, signoff)
     - 0
     - +9.4 ps at FF (partition, signoff)
     - 0 (second try)
     - partition 0 violations
     - partition byte-equal to closing run 2's, top to top run 5's
   * - closing run 4 (make branch-views from an empty folder at 0c0d64a, then make signoff at
       4e66ac0; top run 6 with the bridge's held words loaded ahead of the request and clean_*
       timed at the front end's capture clock; runs/closing_run_4.rst)
     - pimc_branch, pimc_top
     - both levels to GDS, SIGNOFF PASS at both, every own check passed
     - +12.1 ps partition, +21.9 ps top (signoff)
     - 0
     - +9.4 ps partition, +2.0 ps top at FF (signoff)
     - 0 (global route)
     - 0 routing markers after one mending round at each level; DRC 0 violations, LVS passes
     - partition figures of closing run 2; top spread 29.3 ps, IR 1.514% (top's share); flat
       insertion 544.7 ps at SS
