Closing run 4: both levels from an empty build folder, with top run 6
=====================================================================

The spine changed in two places: the bridge loads its held address, direction and write data one
``fabric_clk`` edge before it raises the request, and the top SDC times ``clean_*`` also at the
front end's capture clock (``radio_clk``, 595 ps at SS, 446 ps at TT, 374 ps at FF). Closing run 4
built both levels from an empty build folder of a clone: ``make branch-views`` from 00:22 at
0c0d64a, whose partition inputs are those of every later commit of the run, then ``SIGNOFF_RECORD=1
make signoff`` from 02:29 at 4e66ac0 in the same folder. The top of this run is top run 6. This
machine ran the flow about twice as fast as the one of closing run 2.

Partition
---------

.. list-table:: Stages on 14 threads
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis, floorplan
     - 00:22 to 00:29
     - 96,031 cells synthesized
   * - global placement
     - 16 min
     -
   * - resize, detailed placement, clock tree
     - 00:45 to 00:56
     -
   * - global route
     - 7 min
     - no overflow
   * - detailed route
     - 40 min 46 s (peak 31.1 GB)
     - 0 violations after the last iteration
   * - route repair
     - 01:46 to 02:04
     - 200 hold buffers; setup +12.7 / hold -1.9 ps before, +12.2 / +8.1 ps after routing (flow's
       extraction); 690 held nets over new cells routed again, 1 of them a clock net; 0 violations
   * - mending loop
     - 02:04 to 02:15
     - round 1: 1 marker (M2 corner spacing in ``u_adapt/u_givens/u_vector``), its 2 nets routed
       again; round 2: 0 markers
   * - finish, GDS, views
     - 02:15 to 02:29
     - mean clock arrival 307.03 ps at SS, latest register 339.65 ps

Every figure of the route repair, the mending loop and the views is that of closing run 2. The
partition's sign-off (``signoff run signoff/pimc_branch.toml --record -j 5``, beside the top's flow,
1,929 s)::

    SIGNOFF PASS pimc_branch: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +12.1 ps at SS, hold +9.4 ps at FF, port-register spread 31.9 ps, clock-pin slew 53.6 ps,
DRC 0 violations and IR 0.455%, as in closing run 2. The bench's access figures moved with the
bridge (isolated transfers 8 to 9 fabric cycles, 7 to 8 before), and power with the activity
(34.6 mW, 35.3 mW before).

Top run 6
---------

.. list-table:: Stages on 8 threads
   :header-rows: 1

   * - stage
     - result
   * - synthesis to clock tree (02:31 to 02:44)
     - 2,204 hold buffers at the tree's repair (2,604 in top run 5's flow, rebuilt beside it)
   * - global route (8 min)
     - spine mean 526.6 ps after one stage moved, target 527.3 ps; partition pins 219.7 to 220.7 ps
   * - detailed route
     - 19 min, peak 10.8 GB, 0 violations
   * - route repair (held route)
     - 431 port registers, mean 439.0 ps at SS, widest 31.9 ps from it, so the hook moved nothing;
       hold -29.3 ps before (344 endpoints, ``clean_data`` against ``radio_capture_clk``),
       +15.0 ps repaired with 659 buffers, +2.0 ps after the held route; setup +19.1 ps
   * - mending loop, finish
     - round 1: 1 marker, round 2: 0; GDS at 03:33, the bump model unchanged

The flow times both corners in one session, so it captures ``clean_*`` on ``radio_capture_clk``,
with the SS figure for setup and the FF figure for hold. The hold buffers that the tree's repair put
on the outputs at the placement estimate fell 29.3 ps short once the nets were routed, and the
route repair added the rest.

Hold of clean_* at the front end's registers
--------------------------------------------

Before the change, the same check was read on top run 5's database, rebuilt for this purpose in
a second clone at 0c0d64a (``make top-final TOP_CORES=8`` on this run's partition views, the inputs
and thread count of top run 5; its global route stopped once with GRT-0228 and passed on the next
try). An OpenROAD session at one corner each, with the flow's extraction of each top and the new
SDC, gave the worst slack of the 129 outputs against each capture clock:

.. list-table::
   :header-rows: 1

   * - check
     - top run 5 (before)
     - top run 6 (after)
   * - hold at ``radio_clk``, FF
     - -49.2 ps, 129 of 129 failing
     - +2.0 ps
   * - hold at ``radio_clk``, SS
     - -33.6 ps, 88 of 129 failing
     - +71.8 ps
   * - hold at the mean arrival, FF
     - +64.8 ps
     - +116.3 ps
   * - setup at ``radio_clk``, SS
     - +278.1 ps
     - +175.6 ps
   * - setup at the mean arrival, SS
     - +166.7 ps
     - +52.6 ps

The old check, from the block's own mean arrival, passed with 64.8 ps to spare while every output
would change before a receiver clocked at 374 ps at FF had held it. Sign-off of top run 6 read the
same figures (hold at ``radio_clk`` +2.0 ps at FF, +35.1 ps at TT, +71.8 ps at SS; setup +331.8 ps
at FF and +175.6 ps at SS).

The project's flat timing (``scripts/flat_timing/run.py`` with the new SDC, on the rebuilt top run
5 and this run's partition, sign-off's partition extraction and the flow's top extraction) failed
on it as it must::

    FAIL func fast: hold slack -49.2 ps, 129 violating endpoints
      hold     -49.2 ps  u_clean_out/out_valid$_SDFF_PP0_/QN -> clean_valid
    FAIL func slow: hold slack -33.6 ps, 88 violating endpoints

Its other figures equal those of top run 5's flat timing (setup +266.8 ps at FF, insertion 341.2
ps at FF), so the rebuilt database stands for top run 5's.

Top sign-off
------------

``signoff run signoff/pimc_top.toml --record -j 6`` (03:33 to 04:42, most of it DRC on 273 of the
die's 1,365 windows)::

    SIGNOFF PASS pimc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - top run 5
     - top run 6
   * - setup at SS
     - +23.3 ps
     - +21.9 ps
   * - hold at FF
     - +8.8 ps
     - +2.0 ps (``clean_data[25]`` at ``radio_clk``; +13.7 ps on ``core_clk``)
   * - port-register spread at SS
     - 37.3 ps
     - 29.3 ps
   * - clock-pin slew at TT
     - 42.5 ps
     - 53.5 ps
   * - IR, top share
     - 1.529%
     - 1.514%
   * - DRC, LVS, routing
     - clean
     - clean

The crossings check lists ``fabric_rst_n`` under its own entry (scheme other, taken on its
reason), since its assertion is now bounded by ``set_max_delay`` with hold cut. ``radio_clk``
captures outputs now, so the configuration gives it the core clock's uncertainty and period.

Own checks
----------

``scripts/signoff_all.sh`` then ran every own check on the sign-off netlists and extraction:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - IR sum
     - VDD 1.8439%, VSS 1.9691% against 2.5%
   * - flat timing, slow
     - setup +18.5 ps, hold +34.9 ps, insertion 544.7 ps against 595 ps, no unannotated net
   * - flat timing, fast
     - setup +240.1 ps, hold +2.0 ps (``clean_data[25]``), insertion 348.0 ps
   * - SLVT share
     - 0% of 418,244 cells
   * - floorplan
     - utilization 53.45% at the floorplan, four chains of 3,066
   * - scan shift
     - spine chains of 1,625, 1,625 and 60 (``fabric_clk``), 16 partition chains of 3,066, 0 errors
   * - reset check
     - no port or register read unknown (156 reads), 16 reset flops X only through four-state
       pessimism and proved reset, 12 of 12 samples cleaned; the bridge's 7 handshake flops known

``make signoff`` ended at 05:06 with ``10 passed, 0 failed``, 4 h 44 min after the partition's
flow began (2 h 7 min to the partition's views, 2 h 37 min for the rest).

What was not run: the late change's ECO, which ``make signoff`` no longer builds, and the
hand-off views. The hold margin of ``clean_*`` at FF is 2.0 ps, left by the route repair's held
route (15.0 ps before it).
