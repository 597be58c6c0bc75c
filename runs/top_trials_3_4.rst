Top trials 3 and 4: the port registers' clock, the route repair's full route and the tree
==========================================================================================

Trial 4r, at the end, is the top's result on the flow of 8aa2bed.

Both trials build the top from synthesis on closing run 2's partition (its views and GDS, which
passed sign-off), with ``make top-final`` and the stages after a failure run by hand with the
same scripts. ``signoff run signoff/pimc_top.toml --only ...`` judged each result in a folder of its
own. The figures marked "flow" are the route repair's own extraction; the rest are sign-off's.

Top trial 3 (73c1a2e, 14 threads, from 22:06)
---------------------------------------------

The route repair's port-register step changed in two ways before this trial. Its moves had been
judged on the extraction kept from before the move, in which a moved clock pin has no wire: on top
trial 2's database the registers that the step moves read 23.2 ps earlier on average than sign-off
read them after routing, and hold repair, reading the same, left 26 misses at FF. The clock nets
that the step changes now take a placement estimate before the repairs (every net estimated, then
the extraction read again without the changed nets; on trial 2's moves the estimate read the moved
registers 2.1 ps early on average, 26 ps rms). A new leaf buffer may be fed from 60 um instead of
30 um. The repair routed every net again from the kept guides, since trial 2's held route had left
126 markers that its mending did not clear.

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - global placement, tree, global route
     - 4 min 50 s, 4 min 24 s, 9 min 17 s; spine mean 522.4 ps against 527.3 ps after the global
       route, 47 of 756 hold buffers taken out (as in closing run 2)
   * - detailed route
     - 28 min 37 s, peak 12.7 GB
   * - route repair, first run
     - stopped: "unrouted nets after the detailed route". The nets that the hook changed had
       their guides cleared before the incremental global route started, so that route did not
       include them, and the full route had no guide for them. Fixed in 7a98b60: the full route
       routes every net globally again once the incremental route has ended.
   * - route repair, again (5 threads, 23:52 to 00:59)
     - extracted before: setup -24.2 ps, hold +6.7 ps; hook: 431 port registers, mean 441.0 ps,
       widest 63.3 ps; 7 leaf buffers moved, 8 new leaf buffers, 8 registers moved; read again
       (kept extraction) 58.1 ps at most, 45 beyond 37.2 ps; 818 of 2,126 hold buffers out;
       repaired setup +9.2, hold +15.0 ps; full route 0 violations; after: setup +27.7 ps, hold
       -23.5 ps at FF, TNS -1,357.7 ps (flow)
   * - ``--only slack,clocks,electrical``
     - setup +27.7 ps; hold -23.5 ps at FF (rx_data[126] into u_rx_in/out_data[126], 100 of
       7,181 endpoints), -6.3 ps at SS on a scan link between two moved receive registers;
       port-register spread **78.0 ps** at SS (u_tx_in/out_data[66], 90 of 428 over); clock-pin
       slew and electrical pass

The step's own reading after the moves (58.1 ps) was wrong by 20 ps: the moves were chosen on the
kept extraction, where a moved pin has no wire, and the port-register spread came out wider than
before them (63.3 ps). The full route was clean, but with every net wired anew, and with 818 hold
buffers gone that the old wiring had shown surplus by 25 ps, hold missed at FF on 100 endpoints.

The tree at the south edge
--------------------------

The latest port registers of trial 2 were traced up the tree on its routed database, with sign-off's
extraction at SS (u_rx_in/out_data[52], 71.3 ps after the mean of 429.1 ps)::

    clkbuf_0          (191, 169 um)  310.1 ps
    clkbuf_1_0_0      (193,  11 um)  380.7 ps   158 um down the spine
    clkbuf_1_0_1_split18 (195, 49 um) 418.9 ps  38 um back north
    clkbuf_2_0__f     (182,  11 um)  466.3 ps   and south again
    clkbuf_leaf_39    (171,  18 um)  498.8 ps

The spine is a column about 95 um wide and 330 um tall. The tree builder's upper nets ran up to
158 um on one BUFx12 and carried 85 to 166 ps of slew at SS; the leaf split
(``flow/common/clock_leaf_split.tcl``, over 55 ps) then cut these upper nets too, and put each copy
at the centre of its half, so that the branch to the receive stage zig-zagged and its registers
came up to 71 ps late. With buffers every 60 um along the branches (``CTS_BUF_DISTANCE = 60``) and
the split kept to nets that drive registers and gates (``flow/pimc_top/post_cts.tcl``), the tree
stage on trial 2's placement read the port registers 42.2 ps from the mean at worst (placement
parasitics; none of 431 beyond 45.2 ps), against 84.6 ps (229 beyond) with the stock settings, with
440 tree buffers against 509 (572e3f4).

Top trial 4 (572e3f4, 10 threads, from 23:22)
---------------------------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - tree
     - 2 leaf nets split (368 buffered clock nets, against 497 in trial 3); 7 spine delay stages
   * - global route, first run (10 threads)
     - stopped with GRT-0228 ("Horizontal edge usage exceeds the maximum allowed", usage 65534)
       at the first pattern route after the long-wire repair; the same stage on 8 threads routed
       (11 min 33 s). The step now writes its database when a route fails (449dffc).
   * - global route
     - spine mean 535.3 ps against 527.3 ps (one stage moved); no surplus hold buffer
   * - detailed route
     - 32 min 37 s, peak 11.5 GB; extracted: setup +23.0 ps, hold +10.3 ps (flow)
   * - route repair (full route)
     - hook: widest port register **45.5 ps** from the mean (trial 3: 63.3 ps); 1 leaf buffer
       moved, 4 registers moved, 1 new leaf buffer; read again 37.3 ps at most; 529 of 1,097 hold
       buffers out; repaired setup +32.3, hold +15.0 ps; after the full route: setup +30.2 ps,
       hold -32.3 ps at FF, TNS -2,137.4 ps (flow)
   * - ``--only clocks`` on the repaired result
     - passes: port-register spread 36.3 ps at SS, clock-pin slew 40.9 ps

Top trial 4 without route repair ("trial 4u"): the detailed route's database, finished by
``make route finish`` in a folder of its own, was judged with
``--only slack,clocks,electrical,routing``:

.. list-table::
   :header-rows: 1

   * - check
     - trial 4u
     - trial 3
     - trial 2 (rebuild 3's partition views)
   * - setup, worst of all modes and corners
     - +23.0 ps at SS
     - +27.7 ps
     - +1.6 ps
   * - hold, worst
     - +9.4 ps at FF (+36.0 at SS, +22.3 at TT)
     - -23.5 ps at FF
     - -10.1 ps at FF
   * - port-register spread at SS (limit 45.2 ps)
     - **45.5 ps**, 2 of 428 over (u_tx_in/out_valid)
     - 78.0 ps, 90 over
     - 58.4 ps, 14 over
   * - clock-pin slew at TT (limit 60 ps)
     - 42.5 ps
     - passes
     - 104.3 ps
   * - routing markers
     - 0
     - not run
     - 7
   * - electrical
     - passes
     - passes
     - passes

``scripts/flat_timing/run.py`` on closing run 2's partition (its sign-off netlist and extraction)
and trial 4u's top (the same from its sign-off run) passed in both modes at both corners:

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup
     - hold
     - core_clk insertion, latest and earliest flop
   * - func SS / shift SS
     - +12.3 ps (u_rx_in/out_data[97] into u_branch3's rx_data_q[1]) / +266.7 ps
     - +34.9 ps
     - 536.2 and 456.4 ps (limit 595 ps)
   * - func FF / shift FF
     - +260.8 ps / +557.1 ps
     - +9.4 ps (a scan link inside u_branch0's Givens engine)
     - 341.8 and 279.0 ps

The route repair of trial 4's detailed route was then run once more with the held route of the
repair's nets in place of the full route ("trial 4h", 10 threads, 02:15 to 02:37): the same hook
and repair (529 surplus hold buffers out, 114 cells in, repaired setup +32.3, hold +15.0 ps), 346
held nets over new cells routed again, 0 violations, and after routing setup +20.6 ps, hold
-33.5 ps at FF, TNS -2,163.8 ps (flow). Hold thus fell by the same amount with either route. What
trials 3, 4 and 4h share, and trial 2 (-10.1 ps) did not, is the placement estimate of the changed
clock nets before the repairs (``ports_estimate_changed``): it leaves the estimator on placement
parasitics, so every net that the surplus-hold step and the repairs change is estimated, not
extracted, and placement parasitics read wire delay longer than the extraction does (on the clock
tree 532.6 ps of mean latency against 441.0 ps), which flatters hold. ``signoff run --only
slack,clocks`` on trial 4h: port-register spread and clock-pin slew pass; setup +20.6 ps; hold
-35.2 ps at FF (tx_data[47] into u_tx_in/out_data[47], 118 of 7,181 endpoints), -23.3 ps at TT,
-2.7 ps at SS. The hook no longer calls the estimate (trial 4r below).

So the tree alone brings the top within 0.3 ps of every limit that these checks judge, and the
route repair's port step closes the spread (36.3 ps on trial 4), while its repairs, as run here,
break hold. The held route of the repair's nets is the default again (``TOP_REPAIR_ROUTE``).
Not run on any of these trials: DRC, LVS, IR, the levels check and the own checks other than flat
timing (SLVT share, scan shift, reset, IR sum).

Top trial 4r (8aa2bed: trial 4's detailed route, route repair without the estimate)
-----------------------------------------------------------------------------------

The route repair ran once more on trial 4's detailed route with the hook of 8aa2bed and the held
route (8 threads, 02:38 to 03:01): the same port step (1 leaf buffer and 4 registers moved, 1 new
leaf buffer, 37.3 ps at most as read), 81 of 406 hold buffers out as surplus, 105 cells in;
repaired setup +23.8 ps, hold +15.1 ps; held route 0 violations; after routing setup +23.3 ps,
hold +10.5 ps (flow). ``signoff run --only slack,clocks,electrical,routing``:

.. list-table::
   :header-rows: 1

   * - check
     - trial 4r
   * - slack, func and shift at SS, TT and FF
     - passes, 36 of 36 items: setup +23.3 ps at SS, hold +8.8 ps at FF
   * - clocks
     - passes: port-register spread within 45.2 ps at every corner, clock-pin slew
   * - electrical
     - passes, 13 of 13
   * - routing
     - fails: 9 markers at two places (M3 end-of-line between basis_data[0] and two neighbours
       at 208.2, 164.7 and 208.2, 168.4 um; one M2 corner spacing inside u_basis/u_second)

The held route's markers are what the mending rounds of ``make top-final`` (``flow/common/mend.mk``)
route again; they were not run on this trial, which was driven stage by stage to fit the session.
So on 8aa2bed's flow, timing, both clock checks and electrical pass on the top for the first time,
and routing stands on 9 markers that have not had their mending round. A full ``signoff run`` on
trial 4r (``-j 10``, from 03:04, with the port-spread pending row of 8aa2bed still in place) was
stopped unfinished at about 03:38 to land these records. By then placement, size, grid, structure,
crossings, macros, parasitics, electrical, design, slack, corners, equiv, bench, rtl, constrained,
exceptions, sdc, gatesim, power, coverage, ir (the top's static drop on the bump model), lvs and
mutants had passed; clocks failed only on that pending row, under which nothing failed; routing
failed on the 9 markers. DRC, antenna and the levels check had not finished and are not judged.
