Rebuild 3: route repair at both levels
======================================

Rebuild 2's partition sign-off failed on 6 routing markers and on a clock-pin slew of 61.9 ps at
TT, and the top missed setup on rx_valid by 43.6 ps. This rebuild traced the three to their causes
in the route repair and the top's global-route step, changed the scripts, and ran the partition's
route repair again on rebuild 2's routed base run (unchanged: same sources and settings at 8
threads), and the top from synthesis on rebuild 2's partition views. It is a stage-by-stage rebuild,
not a closing run: no ``make signoff`` from an empty build folder ran.

Causes
------

Clock-pin slew. The held route released every held net with M1 or M2 wiring within 0.1 um of a new
cell. Comparing the base run with rebuild 2's repaired database, 54 of 507 clock nets had been
routed again, mostly longer (the leaf of the worst pin, ``clknet_leaf_10_u_adapt/u_snapshot/
bank_clk``, from 1,429 to 1,683 wire entries). Only 2 of them had an M1 shape or an M1 to M2 via
over a new cell; the rest crossed with M2 only, which shorts nothing, since the cells' pins are on
M1. A clock net is now released only for M1 or V1 over the cell itself: in this rebuild 1 clock net
of 690 released nets was routed again.

Routing markers. In each of the 6 markers one net had been routed again and the other was held.
The detailed router steps round held nets, which it sees as special wires, without the corner and
end-of-line rules, and reports none of these. The router's checker (``drt::check_drc``) finds them:
on the whole block it ran out of memory (over 48 GB at 8 threads), and in three overlapping strips
at two tile sizes, keeping a marker only where both tile sizes find it (a bare check also marks
false violations at its tiles' edges), it found exactly sign-off's 6 markers on rebuild 2's
database (485 at either tile size) in 8.4 min on 8 threads.

One route a session. Mending those markers in the same OpenROAD session failed every time: a
second ``detailed_route`` stopped with DRT-0053 (a checker patch on a net that the worker does not
route), and after a first route, a stop or a mending round, with DRT-0218 (guides not connected to
the design) for most nets, on both levels, also with guides written from the nets' pins instead of
a second global route. Each route now runs in a session of its own: the stage writes what the held
route left, and make runs a mending round (``flow/pimc_branch/held_route/route_mend.tcl``) and then
a round that counts what stands (``flow/common/mend.mk``). Where markers stand, the partition's and
the top's route repair run again with every net routed.

Mending that also routed the neighbours of a marker again left new corner-spacing markers beside
held wires in the partition's dense north-west corner (the Givens vector stage); keeping the
neighbours as ordinary routed nets, which the router checks with every rule, left none:

.. list-table:: Markers of the router's checker on the partition (both tile sizes)
   :header-rows: 1

   * - database
     - markers
   * - rebuild 2's route repair (every held net over a new cell released)
     - 6 (sign-off's 6)
   * - this rebuild's route repair (clock nets held)
     - 1, corner spacing on M2 at (21.164, 161.316) um, g_micro[8]
   * - after mending round 1 (113 nets within 2 um routed again)
     - 2, corner spacing on M2 at (22.505, 158.850) and (17.321, 161.280) um
   * - after mending round 2 (228 nets routed again)
     - 2, corner spacing on M2 at (25.754, 157.617) and (24.782, 160.551) um, as sign-off found
   * - after mending round 3 (4 nets routed again, 332 within 3 um kept as ordinary nets)
     - 0, as sign-off found

Top input setup. On closing run 1's routed top, the extracted routing read setup on rx_valid at
-42.4 ps, as sign-off did, where global-routing parasitics had read about -7.5 ps: they placed the
capture register's clock (``u_accept/rx_holdoff[1]``) at 510.4 ps at SS against 445.9 ps
extracted, and the input is timed against the neighbours' fixed launch at 595 ps, so every
picosecond of that error is lost budget. The surplus hold buffers are therefore taken out, and
timing repaired, on the extracted routing in a route repair of the top (the partition's script,
with a hook of the top's).

Partition
---------

The route repair ran on rebuild 2's ``base/5_route.odb`` on 8 threads from 10:21, with
``route_repair.tcl`` of 6508dec and the held route of 15de2f5, whose mending in the same session
stopped (DRT-0218) and left the database as routed. Two mending rounds of 5698435 followed in
sessions of their own (from 11:51; the second ended on a fault of the round's last message after it
had written its database, fixed in 31f5802), then the finish stage, GDS and the three views side by
side (12:33).

.. list-table::
   :header-rows: 1

   * - item
     - rebuild 2
     - rebuild 3
   * - SDC read
     - before the extracted parasitics
     - after them (the port budgets count from the register nearest the mean as the parasitics
       then place it)
   * - slack before repair, flow's extraction (setup / hold)
     - -1.2 / -5.0 ps
     - +12.7 / -1.9 ps
   * - after repair
     - +4.4 / +10.0 ps
     - +12.7 / +10.0 ps
   * - cells added
     - 246 and 1 resized
     - 200
   * - held nets routed again, of them clock nets
     - 860 (54 clock nets changed)
     - 690, 1
   * - stage to the end of the held route
     - 37 min for the held route on 10 threads
     - 32 min on 8 threads (10:21 to 10:53, 0 violations), then the checker 5.5 min
   * - after routing, flow's extraction (setup / hold)
     - +4.0 / +5.1 ps
     - +12.2 / +8.1 ps

``signoff run signoff/pimc_branch.toml -j 7`` on this database (after the two mending rounds,
12:35 to 13:21) gave SIGNOFF FAIL with 27 checks passing:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack, func and shift, SS TT FF
     - pass: setup +12.1 ps at SS, hold +9.4 ps at FF (rebuild 2: +17.6 and +5.1 ps)
   * - clocks
     - pass on the design; the check fails only on the pending row of rebuild 2's clock-pin slew,
       under which nothing fails now (the row is removed)
   * - routing
     - open: 2 corner-spacing markers on M2 in g_micro[10] (the second mending round's)
   * - drc, lvs, rtl, equiv, structure, gatesim, bench, coverage, mutants, power, ir, crossings and
       the rest
     - pass; mutants as before (28 of 30 and 17 of 20)

The views give a mean clock arrival of 307.0 ps at SS (latest register 339.7 ps) and 186.0 ps at
FF, as rebuild 2's.

A third mending round with the neighbours kept as ordinary nets (the test of what 240de05 makes
the round) routed the 4 nets of the 2 markers with 332 neighbours kept, in 4 min of routing on 4
threads, and the router's checker then found none at either tile size. Its database became the
repair variant's routed database, and the finish stage, GDS, views and sign-off ran again:

``signoff run signoff/pimc_branch.toml -j 6`` (13:40 to 14:32) gave SIGNOFF FAIL with 28 checks
passing, every check of the design among them: setup +12.1 ps at SS, hold +9.4 ps at FF, clocks
(clock-pin slew within 60 ps at TT), routing with no marker (6 of 7 items; the seventh fails only
because the pending row of the markers, under which nothing fails now, was still listed), drc, lvs,
rtl, gatesim, mutants and the rest. Figures: 96,031 cells synthesized, die 27,159 um2, cell area
13,071 um2, 425,540 um of wire, 35.3 mW. The row is removed, and a sign-off run without it
(``--out build/signoff/pimc_branch_r3``, 14:23 to 15:09) gave **SIGNOFF PASS pimc_branch: 29
passed** (not applicable: frozen, antenna, rebuilt, levels, faults).

The rebuilt partition is therefore clean on every check at full size for the first time, but from
a sequence of steps by hand (rebuild 2's base run, the route repair, three mending rounds of two
kinds); ``make`` now runs the route repair, one mending round of the kind that cleared it, a round
that counts what stands, and a full route where markers stand, which has not yet run end to end.

Top
---

``make top-final top-bumps TOP_CORES=6`` from 10:25 on ``TOP_BRANCH_VIEWS`` set to rebuild 2's
partition views (the rebuilt views came at 12:33 and differ in the route repair's 200 cells), with
the make recipe of 6508dec (a route repair without mending) and the route repair's scripts of
5698435 (12:02 to 12:29). One mending round of 31f5802 followed by hand, and the fill, finish and
bump model again.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - synthesis to global route (10:25 to 11:00)
     - global-route step: spine mean 530.8 ps against a target of 527.9 ps; of 267 port registers
       (mean 568.5 ps at global route) one moved to a nearer leaf, five found no leaf near the mean
       within 10 um; 4 of 50 hold buffers on paths within 50 ps of a setup miss taken out
   * - detailed route (11:00 to 12:01)
     - 0 violations at the end
   * - route repair (12:02 to 12:29, 6 threads)
     - extracted: setup -48.7 ps (TNS -280.9 ps), hold -2.2 ps; 233 of 1,363 hold buffers on paths
       within 50 ps of a miss taken out and timing repaired: +18.3 / +15.0 ps with the repair's
       estimates; 122 new cells; their 467 nets and 452 held nets over them routed around 36,125
       held ones with 0 violations; extracted again: setup -9.3 ps (TNS -21.4 ps), hold +13.7 ps
   * - mending round (12:41 to 13:05)
     - the router's checker found 8 markers at 2 places (M3 and M4 end-of-line rules); 291 nets
       routed again, 0 violations; fill, finish, GDS and bump model again

``signoff run signoff/pimc_top.toml -j 8`` on it (13:15 to 14:29, against the partition views of
the third mending round, which were written from 13:30 on) gave SIGNOFF FAIL with 22 checks
passing:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - structure
     - pass on the design: the scan input buffers' naming fault of closing run 1 is gone (the two
       pending rows, under which nothing fails now, are removed)
   * - slack
     - setup -7.9 ps at SS on rx_valid into u_accept/rx_holdoff[2], 3 of 7,329 endpoints (TNS
       -17.0 ps), open; -42.4 ps in closing run 1; every other mode and corner passes
   * - clocks
     - fail: port-register clock spread 49.3 ps at SS against 45.2 ps, 32 of 428 over, the latest
       u_bridge/rdata_hold[4] at 504.2 ps against a mean of 454.9 ps
   * - routing
     - fail: 4 markers at one place on M3 (end-of-line keep-out and spacing, net11586 and
       u_clean_out/_288_), left by the mending round, which then routed the neighbours again
   * - lvs
     - fail on gds/cells: the top's GDS holds the partition of the second mending round, and the
       partition's GDS file was written again after the third, so the two differ; not a fault of
       the design, but this run's top and partition are not one set
   * - electrical, parasitics, corners, equiv, crossings, grid, macros, placement, size, design,
       sdc, constrained, exceptions, bench, coverage, rtl, gatesim, power, ir, mutants
     - pass
   * - drc
     - the deck found nothing judged in 273 of 1,365 windows (76 min); the check fails on the same
       gds/cells mismatch as lvs
   * - levels
     - open: no partition run has judged the GDS that the top holds
   * - record
     - fail: setup slack, wire length and power moved beyond the tolerance of closing run 1's
       recorded figures (power 10.4 mW, since without a partition run on the same GDS the
       partitions' own power is not added)

At sign-off the rx_valid paths kept 38.6 ps of hold at FF or more on every endpoint, and the route
repair read 30.9 ps through the four trunk buffers (about 14 ps each at FF). A second pass of the
surplus rule on paths that miss setup, with the repair's 15 ps margin, took one of them out on this
database, with the slack read again after each removal: setup in the flow's reading went from
-9.3 to +11.4 ps, hold stayed at +13.7 ps (e7860bb, not yet run through routing).

ECO stage
---------

``make eco eco-except`` on this partition: the patched RTL's synthesis and the cone plan ran (9,018
endpoints equal in structure, 3,206 proved equal, 293 changed; 318 registers and 1 clock gate
added; 7,798 cells to copy). The stage's route was first stopped by the machine's memory limit while
three other runs were going, and a second start had not finished its first detailed-route pass
after 60 min on 4 threads (9,293 changed nets, 4,314 held nets over new cells routed again), when it
was stopped for this record. None of the four sign-off configurations of the late change has run.

