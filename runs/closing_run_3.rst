Closing run 3: make signoff from an empty build folder, resumed
================================================================

``SIGNOFF_SKIP_ECO=1 SIGNOFF_RECORD=1 make signoff`` was started in an empty build folder of a
clone at 838d356 (06:34) and stopped by the end of that session in the partition's detailed route,
after synthesis, floorplan, placement, tree and global route had finished and been stamped. It was
resumed at 11:05 in the same folder on 5de33ff, whose partition inputs are the same: the content
stamps kept the finished stages, and the detailed route began again from the global route.

Partition
---------

The detailed route (14 threads) ran from 11:07 to about 12:20, the route repair, the mending
rounds, the final report and the views until 13:50. The partition's netlist, DEF, LEF and the three
timing models are byte-equal to closing run 2's (md5 of ``6_final.v``, ``6_final.def``,
``pimc_branch.lef``, ``pimc_branch_slow.lib`` and ``pimc_branch_fast.lib``), so the flow repeats
exactly at a fixed thread count.

``signoff run signoff/pimc_branch.toml --record`` then passed (3,350 s, beside the top's flow)::

    SIGNOFF PASS pimc_branch: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

with the figures of closing run 2: setup +12.1 ps at SS, hold +9.4 ps at FF, port-register spread
31.9 ps, clock-pin slew 53.6 ps, DRC 0 violations, IR 0.456%. The record rewrote
``runs/signoff.csv`` with the same values.

Top
---

``make top-final top-bumps TOP_CORES=8`` rebuilt the top from synthesis. Its placement and tree
equal top run 5's (HPWL after detailed placement 207,480.5 um, 368 buffered clock nets in both),
and its global route then stopped::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (337, 320) usage=65534 limit=3300
    [WARNING FLW-0946] global route failed: GRT-0228; the database is written for a look

Top run 5 routed the same placement on the same 8 threads, and top trial 4 had stopped with the same
message on 10 threads and routed on 8, so the crash does not follow from the design. ``make
signoff`` now tries the top's flow once more after GRT-0228 alone (``scripts/signoff_all.sh``).
The top's sign-off and the own checks therefore had no top to read, and the run is not finished;
the top is to be routed again from its stamped tree, and its sign-off and the own checks run, in a
later session.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - partition to views
     - byte-equal to closing run 2
   * - partition sign-off
     - SIGNOFF PASS pimc_branch, 27 passed
   * - top's flow
     - stopped in the global route with GRT-0228
   * - top's sign-off, own checks
     - not run on a top of this run
