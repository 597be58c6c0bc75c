Closing run 2: make signoff from an empty build folder (partition only)
=====================================================================

``SIGNOFF_RECORD=1 SIGNOFF_SKIP_ECO=1 SIGNOFF_TOP_JOBS=8 make signoff`` ran from an empty build
folder at 8036e50 from 15:58. The commits that followed during the run (cf462ab to 8ca577e) changed
the top's flow scripts, the held route's mending loop (``flow/common/mend.mk``), the ECO's make
file and, in ``flow/pimc_branch/route_repair.tcl``, a list of nets that only the top's hook sets.
The partition's route-repair stage, a make of its own, started at 18:59 and read the mending loop of
cfc698f; every other input of the partition (RTL, constraints, configuration, flow scripts) is the
same at 8036e50 and 8ca577e. The ECO design was left out (``SIGNOFF_SKIP_ECO=1``): its stage would
have run beside the partition's sign-off and the top's flow, over the machine's memory.

The partition's chain of make ran end to end for the first time: base run, route repair, mending
loop, finish, GDS and the three views. The top's flow started beside the partition's sign-off at
20:05 on 8 threads. Its global-route step balanced the spine (mean 522.4 ps against a target of
527.3 ps, partition pins at 220 ps) and took 47 of 756 hold buffers on paths within 50 ps of a
setup miss out; its detailed route had 4,169 violations after the first pass when the run was
stopped at 21:03 so that these records could be written. This run therefore judges the
partition only; the top's route repair, mending, GDS and sign-off did not run.

Partition
---------

.. list-table:: Stages on 14 threads (three other runs shared the machine from 16:20 to 19:45)
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis, floorplan
     - 15:58 to 16:10
     - 96,031 cells synthesized, as in rebuild 3
   * - global placement
     - 32 min
     -
   * - resize, detailed placement, clock tree
     - 16:44 to 17:06
     -
   * - global route with repair
     - 20 min
     - no overflow
   * - detailed route
     - 1 h 31 min (peak 31.4 GB)
     - 0 violations after the last iteration
   * - route repair
     - 18:59 to 19:31
     - 200 new cells; setup +12.7 / hold -1.9 ps before, +12.2 / +8.1 ps after routing (flow's
       extraction); 690 held nets over new cells routed again, 1 of them a clock net; 0
       violations: every figure as in rebuild 3's route repair of the same base run
   * - mending loop
     - 19:31 to 19:47
     - round 1: the router's checker found 1 marker, its nets routed again with the neighbours
       kept as ordinary nets; round 2: 0 markers, so the loop ended without the full route
   * - finish, GDS, views
     - 19:47 to 20:04
     - mean clock arrival 307.03 ps at SS, latest register 339.65 ps (rebuild 3: 307.0 and
       339.7 ps)

``signoff run signoff/pimc_branch.toml --record -j 5`` (from ``scripts/signoff_all.sh``, 20:05 to
21:00) gave **SIGNOFF PASS pimc_branch: 28 passed** (not applicable: frozen, antenna, rebuilt,
levels, faults, record), the first partition pass from ``make signoff`` on an empty build folder.

.. list-table:: Sign-off figures (runs/signoff.csv renewed)
   :header-rows: 1

   * - figure
     - closing run 2
     - rebuild 3 (steps by hand)
   * - setup slack at SS / hold slack at FF
     - +12.1 / +9.4 ps
     - +12.1 / +9.4 ps
   * - setup at TT and FF, hold at SS and TT
     - +78.5 and +113.1 ps; +34.9 and +21.3 ps
     -
   * - clock-pin slew at TT / port-register spread
     - 53.6 ps / 31.9 ps
     - passing
   * - routing markers, DRC, LVS
     - 0, clean, clean
     - 0 after the third mending round, clean, clean
   * - cell area, wire length, power
     - 13,071 um2, 425,533 um, 35.27 mW
     - 13,071 um2, 425,540 um, 35.3 mW
   * - IR drop, mutants, coverage
     - 0.456%, 28 of 30 and 17 of 20, 100% lines and 99.8% branches
     - as here

The layout picture (runs/pimc_branch_closing_run_2.png, cells by unit, written by
``flow/common/dump_layout.tcl`` and ``flow/common/place_image.py`` from the repair variant's
``6_final.odb``) shows the same floorplan as rebuild 3.

Faults found and fixed during the run
-------------------------------------

The mending loop (``flow/common/mend.mk``) ended with ``exit 1`` inside the recipe's own shell. With
markers standing after the check-only round, it ended the whole recipe, so the route repair's
fallback to routing every net never ran and make stopped; the ECO's mending, meant to leave
standing markers to sign-off, failed the step instead. The loop now runs in a subshell that returns
0 when clean, 1 when markers stand and 2 when a round's run fails, and each caller takes what it
needs (cfc698f). It was seen on a stand-in round command in four cases: clean after one round,
clean after two, markers standing (the fallback runs, the ECO goes on) and a failed round (the ECO
stops). The partition's loop in this run ended clean after one round.

``scripts/check_floorplan.py`` stopped CI on the make conditional that sets ``PROJECT_ROOT`` in
``flow/flow.mk`` (an unparsed line); it now reads conditionals and includes of a make file with
rules (8036e50) and passed on rebuild 2's placed database.

Top: port-register clock spread
-------------------------------

Sign-off holds every register on a port path of ``core_clk`` within 5% of the period (45.2 ps) of
the clock's mean arrival over all its registers, each arrival taken midway between early and late
latency (the measure of the SDC's helper). The flow's step had taken the tx, rx and clean registers
only (267) and balanced them to their own mean. Read with sign-off's extraction of rebuild 3's top,
the set of every register that a non-scan port reaches or that reaches a port has 430 registers
(sign-off counts 428), a clock mean of 454.9 ps and a widest offset of 49.3 ps, as sign-off read:
the 32 AHB read-data registers behind their clock gate, which hung behind two delay buffers of the
spine's balance (cf462ab).

Global-routing parasitics place these clocks badly: in a trial of the top on rebuild 3's partition
views (the scripts of cf462ab, from synthesis), the global-route step read the widest port register
85.1 ps from the mean, and the extracted routing of the same trial 63.9 ps. The balance therefore
moved to the top's route repair, on the extracted routing (1aaf431), and gained two steps (8ca577e):
a leaf buffer whose registers are mostly port registers takes its input from an earlier tree net
within 30 um, and registers left with no leaf near the mean get a leaf buffer of their own. On the
trial's routed database the reading after the moves gave 28.1 ps at most in a session with sign-off's
derates and one corner.

The trial's route repair was then run again with these steps (18:32, 6 threads):

.. list-table:: Top trial on rebuild 3's partition views
   :header-rows: 1

   * - step
     - result
   * - hook, extracted routing
     - 431 port registers, clock mean 440.8 ps at SS, widest 63.9 ps; 7 leaf buffers moved, 4
       new leaf buffers, 92 registers moved, 14 registers of one leaf left (no net within 30 um);
       read again: 59.7 ps at most, 14 beyond 37.2 ps
   * - repair
     - setup -22.3 ps before, 598 surplus hold buffers out, 66 cells in; after routing setup
       +1.6 ps, hold -10.1 ps at FF (flow's extraction)
   * - mending round
     - 7 markers at 2 places (M5 end-of-line at 169.1, 27.6 um; M2 corner spacing at 192.8,
       12.0 um); the round had 126 violations left after 55 iterations and was stopped
   * - ``signoff run --only slack,clocks,electrical`` on the repaired database with its 7
       markers, finished and extracted
     - setup met (+1.6 ps); hold -10.1 ps at FF on tx_data[8] into u_tx_in/out_data[8], 26
       endpoints (the moved transmit registers); port-register spread 58.4 ps at SS, 14 of 428
       over (u_rx_in/out_data[36], the leaf left unmoved, as the hook predicted); clock-pin slew
       104.3 ps at TT on u_tx_in/out_data[1], 58 of 3,317 pins over; electrical passes

So the rx_valid setup miss of rebuild 3 is gone on this trial, and the spread is down to the one
leaf that the hook could not reach, but the moves break two other limits: a leaf that the hook gave
an earlier input then took further moved registers (``clknet_leaf_33_core_clk_regs``, 68 sinks
over 12 x 41 um in the final database), and its pins exceed the clock-pin slew limit; and the
transmit input registers, now clocked
earlier, miss hold, because the hold repair after the hook read their clock on the nets as
extracted before the move. Before the next run of the top, the moves must keep each leaf's load
within the tree's own (or add a leaf buffer instead), and the hold repair must read the moved
clocks (an estimate of the changed clock nets, or hold margin on the moved registers' inputs).
The top's mending round, which cleared the partition's markers, did not converge on the top's two
places; its cause has not been traced.

After the trial, the register step no longer loads a leaf beyond the largest load that the tree
builder gave any leaf, nor a leaf whose input the step itself moved. Read on the trial's routed
database in the same way as above, the step then makes 50 moves (7 new leaf buffers, 36
registers) and leaves 27 registers beyond 37.2 ps, the widest 59.7 ps: the spread stays open, and
its cause lies in the tree itself, whose leaves at the receive stage's pin edge come 41 to 64 ps
after the clock's mean with no earlier net within 30 um. This version has not run through routing.

ECO stage
---------

``make eco-route ECO_CORES=8`` on rebuild 3's partition (from 16:22, with other runs on the
machine): after synthesis and the cone plan, the held route's first detailed-route pass reached
90% after 27 min with 62,961 violations and 22 GB. It was stopped at 17:15 to keep memory for the
closing run's detailed route. A held route of 9,293 changed nets costs about as much as routing the
whole partition (1 h 31 min here), and converges worse beside held wires; the ECO's route is to be
tried with every wire routed again from kept guides.
