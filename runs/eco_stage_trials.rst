ECO stage on closing run 2's partition: the full route and the band's congestion
================================================================================

The late change (weight leakage, ``eco/``) was run with ``make -f flow/eco.mk eco eco-except``
on six threads, on closing run 2's routed partition (``build/flow/results/asap7/pimc_branch/repair``),
with every net routed again after the edit (``ECO_ROUTE_FULL=1``). None of the first four runs
reached the detailed route; run 5, with the global placer, ended its global route without overflow.

The plan
--------

``eco-plan`` (``cones.py plan``, from the run before these) compares each register's next-state
cone of the patched RTL's netlist with the frozen one::

    cones: 9018 endpoints equal in structure, 3206 proved equal, 293 changed; 318 registers and
    1 clock gates added, 0 registers removed; 7798 cells to copy

The 293 changed endpoints are the bits of the 16 weight words of the weight update and the
field's 5 register bits. The leak enters the same carry-save level as the LMS increment
(doc/plan.rst), so each weight word's cone runs back through the increment's products to the
registers before them: 7,798 cells are copied, and 2,392 frozen cells are left dead and removed.

A trial of the plan that also takes a new cone's net from any frozen net of equal function
(bit-parallel random simulation over the same register outputs and ports, 2,048 patterns, words
with fewer than 128 ones or zeros never matched) found 2 such nets and 156 complements among the
copied cones, which would save 14 of the 7,798 cells. The copied logic is thus new logic, not the
frozen logic in another structure, and the trial was not kept.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what happened
     - cause and change
   * - 1 (88ea5a3, 04:33)
     - edit, placement, clock and scan of the new registers; then
       ``global_route -end_incremental`` after every wire was destroyed, where the session still
       was, on one thread, when it was stopped 65 min after its start
     - the incremental route that was started before the edit routes every net whose wire is
       gone, one by one. 43ef1db: no incremental route in the full route; the whole global route
       follows the wire removal
   * - 2 (43ef1db, 05:35)
     - the session was in the maze stage of the whole global route (``mazeRouteMSMD``, read by
       gdb) 38 min after its start, with no report; stopped. The flow's own global route of the
       same partition took 77 s
     - overflow. 838d356: the placed database is written first, and the route reports its rounds
       and allows overflow after 30 of them
   * - 3 (838d356, 06:14)
     - overflow in 5,354 gcells after 5 rounds and 3,718 after 10, about 2 min a round; stopped
       after 13 rounds, at 06:34, to free the cores for the frozen design's closing run
     - below
   * - 4 (47ec0b2, 07:39)
     - new cells in 2 um bins under 60% of their area instead of 75%: spread 18.7 um on average
       from their targets (11.4 um in run 3); overflow in 8,557 gcells after 5 rounds (5,354 in
       run 3), about 1,100 in each 20 um bin of x = 100 to 140 um, y = 0 to 80 um, the lower
       SRAM's pin edge included; stopped after 7 rounds
     - a wider spread lengthens the copies' nets into the frozen logic more than it relieves the
       band; reverted (dbb58e1)

   * - 5 (this record's commit, 11:08)
     - after the bins of run 3, the global placer (``global_placement -skip_initial_place
       -routability_driven -density 0.3``) moved the 8,117 new cells alone, every frozen cell
       locked: 25.5 um on average from their bins, legalised with at most 5.6 um of displacement.
       The whole global route then ended without overflow after 3 rounds (1 min 36 s): usage M2
       45.2%, M3 42.6%, M4 15.5%, M5 8.5%, M6 1.4%, 652,140 um. Stopped there by
       ``ECO_GRT_ONLY=1``, one thread beside the closing run's detailed route
     - the placer weighs the copies' nets against the free area: at a density of 0.3 a bin takes
       new cells up to 30% of the area its frozen cells leave free, so the band and the room
       between the SRAMs keep their channels. Kept (``ECO_PLACE_DENSITY``, default 0.3)

Run 5 and trials 6 to 10 (11:08 to 12:35) ended after their global route (``ECO_GRT_ONLY=1``), on one
to four threads beside the closing run, each followed by a timing session on its placed database
with placement parasitics (``estimate_parasitics -placement``, the repair's own script up to its
design repair). Every global route ended without overflow in 3 rounds.

.. list-table::
   :header-rows: 1

   * - trial
     - what the timing session showed
     - change for the next
   * - 5
     - setup -7,061.6 ps at SS before repair: ``finish_leak`` drove 553 loads unbuffered. The new
       gate's output came 365 ps after its clock input (its 8 buffers on one net of an ICGx1,
       clusters of up to 82 registers), so the leak registers were clocked 110 ps after the
       weight registers
     - a root buffer, two branch buffers and leaves of at most 40 registers
   * - 6
     - the design repair stopped with RSZ-3006 on ``u_frame/_116_``, a frozen net whose loads the
       cones had joined
     - a buffer between each frozen net and the new cells that read it (1,044)
   * - 7
     - design repair passed (268 buffers in 44 nets), setup -363.7 ps at SS; setup repair reached
       -197.8 ps after 260 rounds and then stopped with ODB-0373 (it removed an isolation buffer
       to join its loads to the held frozen net)
     - isolation buffers held in the repair; the new gate beside ``u_weight_gate`` on its clock
       net, at its size
   * - 8
     - leak registers 381.3 to 399.9 ps (mean 390.3) against the weight registers' 356.6 to
       367.9 ps (mean 361.1). Worst setup -340.7 ps after design repair, on the accumulator: 20
       cells deep through the carry-save level, the adder and the saturation, where the frozen
       accumulator has 13 and +39.4 ps (flow extraction of the frozen partition)
     - one level less in the new tree; the leak moved out of the accumulator cycle (below)
   * - 9
     - new registers mean 378.5 ps (369.0 to 387.0) against 361.1 ps
     - the RTL change below
   * - 10
     - ``eco-plan`` on the new RTL: 6,338 cells to copy, 606 registers and 2 gates added, 2,420
       dead cells; the stage stopped in the clock connection (an invalid method on an ITerm),
       after the band had been taken from the new registers too, which stood at the origin
     - band from frozen registers only

With the floor term in the accumulator's carry-save level the accumulator cannot meet 904.2 ps, so
the RTL patch registers the leaked weight ``W - lz(W)`` in cycle 286 (floor term in 285, the
slot's shift in 284), and the accumulator keeps the frozen two-operand add and saturation
(``doc/plan.rst``). The arithmetic, the unit check of the leak sum and the 12 runs of the ECO bench
are unchanged, and the bench passed on the new RTL (bench_cancellation_db_leak_8 = 16.779 dB).

Run 11 (5efdd60, 12:40, eight threads) is the stage in full: new gates moved up
``u_weight_gate``'s clock path by their lateness (22.4 and 13.5 ps), after which their registers'
means were 362.0 and 356.5 ps against 363.5 ps (placement estimate); 1,007 isolation buffers; global
route without overflow after 3 rounds. Its detailed route ended its first pass with 20,424
violations and was killed by the kernel for memory at 13:34, 55 minutes in, at 30.5 GB beside the
closing run's partition reports and views. The ECO's detailed route takes as much memory as the
partition's own (31 GB) and cannot run beside the top's flow.

Timing sessions on run 11's placed database (placement estimate, then the frozen extraction for the
frozen nets, with the new nets unannotated):

.. list-table::
   :header-rows: 1

   * - session
     - result
     - change
   * - repair script of 5efdd60, placement estimate
     - the setup repair stopped with ODB-0373 on ``u_frame/_116_``: buffering and load splitting
       joined new buffers to the held frozen net, and the isolation buffers, held against
       removal, then stopped the design repair with RSZ-3006 on the last new register's output,
       which also feeds the frozen scan chain
     - f770037: all edits ahead of the extraction (EST-0104 otherwise), buffers between new nets
       and their frozen loads, isolation buffers held and sized by fanout, setup repair by sizing
       and swapping alone. Setup then reached -304.7 ps at SS from -429.1 ps without stopping
   * - frozen extraction, no repair
     - -226.1 ps at SS: ``rst`` reaches the frame controller's reset-and-clear gate
       (``u_frame/_155_``) at 878.2 ps through the reset tree's last buffers, and the gate's net
       reaches the 288 weight registers' new cones through one isolation buffer (153 loads, 215 ps)
     - b6c0a9d: the gate is copied for the new cones, its inputs taken ahead of the frozen
       buffers (trial 12)
   * - trial 12, frozen extraction, f770037 repair
     - design repair -12.5 ps at SS (``finish_leak`` through 8 buffers in series into a floor
       register, whose new tree has no parasitics in this session); after setup repair +15.0 ps at
       SS, total negative slack 0. Hold -29.1 ps at FF on scan inputs of new registers and -18.2
       ps on the frozen register after the chain's last new one
     - the stage's own extraction after the detailed route decides; not run yet

Run 13 (fba2432, ``make -f flow/eco.mk eco eco-except`` on eight threads from 14:20, after the
closing run's partition had finished) placed as trial 12 and copied the reset-and-clear gate
(``u_frame/eco_clone1``, 153 loads). The global route ended without overflow, and the detailed
route of the whole partition reached 0 violations after 11 rounds (20,369 after the first, 3,622,
2,472, then 32 and 3): 1 h 56 min, peak 31.5 GB, 1,037,088 vias, the database and its extraction
written at 16:26. Its mending check found no marker, and the route step's stamp was recorded.

The repair on the run's own extraction then stopped (16:38)::

    eco: routed slow setup worst slack -8299.0 ps
    [INFO RSZ-0038] Inserted 273 buffers in 47 nets.
    [INFO RSZ-0094] Found 728 endpoints with setup violations.
         637* |  0 |  247 |  0 |  0 |  71 | +0.0% | -191.627 | -23200.3 | -21897.5 | 728 | ...leak_floor_i...
    [ERROR ODB-0372] Attempt to disconnect iterm u_frame/eco_clone1/B of dont_touch net clear

Setup repair by sizing and swapping held at -191.6 ps at SS on the paths into the floor registers,
where ``finish_leak`` reaches 272 shifter selects through the design repair's buffers in series (8
in the placement sessions); the frozen extraction of trial 12 had left the new nets without
parasitics and shown +15.0 ps. A pin swap on the reset-and-clear copy then tried to move its input
off the held net ``clear``. What is open: a fan-out of ``finish_leak`` that the repair does not
string in series (a copy of the register for each group of weights, or a tree built before the
repair), the copy held or pin swaps left out, and the repair, final results, proof, views, abstract
check and sign-off after them.

The band's congestion
---------------------

The placed database of run 3 (``eco_placed.odb``) was read in 10 um bins (cell area over bin area;
taps and fill left out). The partition's cells fill 51.0% of its core; the 7,806 new cells
(848 um2) sit between x = 90 and 140 um and y = 30 and 90 um, where they bring the bins to 70 to
85%, against 45 to 63% over most of the core. Between the two SRAMs (x = 110 to 140 um,
y = 40 to 80 um) the bins held 16 to 45% without the new cells and 71 to 77% with them; in the
band's west half (x = 90 to 110 um) 43 to 64% and 70 to 75%. The overflow of run 3 lies in the
same place: 3,718 gcells after 10 rounds, almost all in x = 100 to 140 um, y = 20 to 80 um.

The stage places each new cell in the nearest 2 um bin that stays under 75% of its area
(``flow/pimc_branch/eco_stage/eco.tcl``), with the weight update's cells drawn into its band
(x = 90.3 to 132.0 um, y = 7.3 to 98.0 um). With the band already near 60% and 848 um2 to add, the
limit lets the copies pack the band and the room between the SRAMs to three quarters. Run 4 showed
that spreading the copies by a lower limit alone makes the overflow worse: the demand is the
copies' wiring to the frozen logic that they read and drive, not the cell density alone. Run 5
placed the new cells with the global placer, frozen cells locked, and its global route had no
overflow.
