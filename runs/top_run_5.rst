Top run 5: make top-final on closing run 2's partition
======================================================

``make top-final top-bumps TOP_CORES=8`` in the build folder of closing run 2, whose partition
(views and GDS) passed sign-off, from 04:25 on f5e9544; the top's flow inputs are the same at
dbb58e1, whose later commits changed only the ECO stage and records. The top's synthesis ran again
(``flow/top.mk`` had changed), then floorplan to GDS. The run was stopped once by an error of
operation during its first mending round (about 06:10): the detailed route's database, which make keeps
as ``5_2_route_unrepaired.odb``, was put back as ``5_2_route.odb`` and ``make top-final`` was
started again at 06:13, so that the route repair and both mending rounds ran again from it.
``signoff run signoff/pimc_top.toml --record -j 7`` judged the result from 06:55.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - global placement, tree, global route
     - 3 min 54 s, 3 min 47 s, 12 min 3 s; total global-route wirelength 283,182 um and 248,141
       vias, as in trial 4 (10 threads)
   * - detailed route
     - 46 min 35 s on 8 threads, peak 10.8 GB; extracted: setup +23.0 ps, hold +10.3 ps (flow),
       as in trial 4
   * - route repair (held route)
     - hook: 431 port registers, mean 450.6 ps at SS, widest 45.5 ps from it; 6 moves (leaf
       clkbuf_leaf_33_core_clk_regs with 14 registers 40.4 to 45.5 ps off moved to a delay net,
       one new port leaf buffer), read again 37.3 ps at most; 81 of 406 hold buffers out, 104 in;
       repaired setup +23.8 ps, hold +15.1 ps; held route of 222 changed nets and 307 held nets
       over new cells: 0 violations; after: setup +23.3 ps, hold +10.5 ps (flow)
   * - mending round 1
     - 9 markers of the router's checker (M3 end-of-line on basis_data[0] at 208.2, 164.7 and
       208.2, 168.4 um, one M2 corner spacing in u_basis/u_second), as in trial 4r; 5 nets routed
       again with 658 beside them: 0 violations
   * - mending round 2 (count only)
     - 0 markers at both tile sizes: the routing is clean
   * - finish, GDS, bump model
     - the bump model (``signoff/pimc_top_bumps.toml``) came out unchanged

The layout picture of this run (runs/pimc_top_run_5.png, cells by unit) is byte for byte the one
of trial 4r: the mending rounds moved no cell.

Sign-off
--------

``signoff run signoff/pimc_top.toml --record -j 7`` (06:55 to 08:35, beside the partition's
flow of another build folder; build/signoff/pimc_top)::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  electrical   13 of 13 items passed
    FAIL  routing      6 of 7 items passed
            fail pending/rules/*: nothing fails under the pending row pimc_top:routing:rules/*: remove the row
    PASS  ir           2 of 2 items passed
    PASS  lvs          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed, 5907 s
            note: the deck ran on 273 of the die's 1365 windows; --seed draws others
    PASS  levels       1 of 1 items passed
    N/A   antenna      the kit has no antenna rules
    SIGNOFF FAIL pimc_top (not signed off): 28 passed; failed: routing; not applicable: frozen, antenna, rebuilt, faults, record

Every check passed on the design; routing failed only on the pending row of trial 4r's markers,
under which nothing failed any more (no marker of the router's checker). The row was removed, and
the same configuration was run again on the same databases with the empty pending list
(build/signoff/pimc_top_2, from 08:16): it ended at 10:12 with
**SIGNOFF PASS pimc_top, 29 passed**.

.. list-table::
   :header-rows: 1

   * - figure
     - top run 5
     - trial 4r (its route repair without the mending rounds)
   * - setup WNS, SS (func)
     - +23.3 ps
     - +23.3 ps
   * - hold WNS, FF
     - +8.8 ps
     - +8.8 ps
   * - setup WNS TT / FF (func)
     - +190.7 / +266.8 ps
     - not kept
   * - port-register clock spread at SS (limit 45.2 ps)
     - 37.3 ps
     - within the limit
   * - clock-pin slew
     - 42.5 ps
     - passed
   * - core_clk arrival at the registers (sign-off's figure), SS / TT / FF
     - 451.0 / 341.3 / 279.1 ps
     - not kept
   * - routing markers
     - 0
     - 9
   * - DRC
     - 0 violations (273 of 1,365 windows; 151,949 markers in 18 rules that stock blocks break
       too, not judged)
     - not run
   * - static IR drop (top's share, bump model)
     - 1.529%
     - passed
   * - LVS, levels
     - pass
     - LVS passed; levels not run

Own checks
----------

On closing run 2's partition and this top, with the netlists and extraction of the two sign-off
runs (build/signoff/pimc_branch, build/signoff/pimc_top), as ``scripts/signoff_all.sh`` runs
them. The first flat-timing runs (two sessions a corner, both corners at once) were ended by the
kernel for memory beside the partition's detailed route of another build folder; both corners
were run again one session at a time (``--parallel 1``).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``scripts/check_ir_sum.py``
     - PASS: VDD 0.4431% + 1.4274% = 1.8705%, VSS 0.4561% + 1.5290% = 1.9851% (limit 2.5%)
   * - ``scripts/flat_timing/run.py --corners slow``
     - PASS: func setup +14.1 ps (u_rx_in/out_data[97] into u_branch3/u_canceller/rx_data_q[1]),
       hold +34.9 ps; shift setup +265.4 ps, hold +34.9 ps; core_clk insertion 536.2 ps to the
       latest flop (limit 595 ps), SRAMs 385.1 to 417.9 ps; no unannotated net
   * - ``scripts/flat_timing/run.py --corners fast``
     - PASS: func setup +266.8 ps, hold +9.4 ps; shift setup +556.4 ps, hold +9.4 ps; insertion
       341.2 ps
   * - ``scripts/check_slvt.py``
     - PASS: 0 SLVT cells of 417,535 flat
   * - ``scripts/check_floorplan.py``
     - PASS: partition utilization 53.45% at the floorplan, scan chains 4 x 3,066
   * - ``scripts/scan_shift/run.py``
     - PASS (711 s): every chain shifted, 0 errors
   * - ``scripts/reset_xcheck/run.py``
     - PASS (162 s): 16 reset flops X only through four-state pessimism, proved reset
