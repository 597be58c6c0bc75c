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
The ``make signoff`` of the run then had no top for its sign-off and own checks and was stopped.
``make top-final top-bumps TOP_CORES=8`` was started again in the same folder at 14:35 (on
f4ea206, whose top inputs are the same) and routed: global route, detailed route, route repair,
mending and GDS by 16:15. Its ``6_final.v`` and ``6_final.def`` are byte-equal to top run 5's, and
the bump model equals the committed one. The top's sign-off and the own checks on this run's
databases have not run yet, so the run is not finished.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - partition to views
     - byte-equal to closing run 2
   * - partition sign-off
     - SIGNOFF PASS pimc_branch, 27 passed
   * - top's flow
     - stopped in the global route with GRT-0228; routed on the next try, byte-equal to top run 5
   * - top's sign-off, own checks
     - not run yet
