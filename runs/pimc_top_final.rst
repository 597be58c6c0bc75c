pimc_top to GDS, full run
=========================

The top was built from its sources to GDS with ``make top-final TOP_CORES=8`` on commit 904a1b5,
on the views and GDS of the partition of ``runs/pimc_branch_final.rst``, placed R0 (left) and MY
(right) in both rows. Its tree is the stock tree builder for the spine with the leaf split
(``flow/common/clock_leaf_split.tcl``), the own trunk to the four partition clock pins and the
spine's delay chain (``flow/pimc_top/clock_balance.tcl``), balanced again on global-route
parasitics after global routing (``flow/pimc_top/grt_balance.tcl``).

Flow results
------------

.. list-table::
   :header-rows: 1

   * - stage
     - result
     - time
   * - synthesis to placement
     - unchanged from the earlier top placement in method; global placement 5.6 min
     - 11 min
   * - clock tree
     - leaf split: 6, 2 and 0 nets over 55 ps in three rounds (worst 76.0 ps before); trunk
       248.6/248.7/248.1/248.2 ps to the four partition pins; partition mean behind them
       306.3 ps (slow view); 8 spine delay stages, spine mean 550.9 ps against a target of
       554.7 ps (placement parasitics); setup +1.2 ps after repair; 2,077 hold buffers
       (1,165 endpoints before)
     - 3.5 min
   * - global route and rebalance
     - no overflow (12.3% of resources used); with global-route parasitics the trunk read
       216.5 ps and the spine mean 535.8 ps against 522.7 ps, so one spine stage came out:
       spine mean 511.5 ps against 521.7 ps. Repair after that left -16.9 ps at SS on two
       clock-gate enables of ``u_rx_in`` and added 3 hold buffers
     - 7.4 min
   * - detailed route
     - 3,624 violations after the first pass, 0 at the end; 217,168 um of wire
     - 43.5 min
   * - final report (extracted SPEF)
     - setup -27.5 ps (TNS -44.2 ps), hold -12.2 ps (one SPEF read for both corners); one slew
       miss, ``u_rx_in/_216_/Y`` at 380.6 ps against 320 ps; 33,455 standard cells in the spine
     - 3.9 min

The whole run took 72 min. The flow's last balance read the spine's registers about 10 ps
before the target, and the final report gives 545.7 ps as the latest clock arrival in the spine
(``u_basis_pipe3/out_data[126]``) and 186.2 ps at the partition clock pins (``u_branch3``).

Sign-off on the base run's views
--------------------------------

``signoff run signoff/pimc_top.toml`` ran in three parts on this database, each with its own
folder: the layout and timing checks (``--only lock,design,size,structure,placement,macros,grid,
routing,parasitics,corners,slack,clocks,electrical,sdc,constrained,exceptions,levels,goals,lvs,
equiv``, ``build/signoff/pimc_top``), the supply (``--only ir,power``,
``build/signoff/pimc_top_ir``) and ``--only drc,crossings,rtl,gatesim``
(``build/signoff/pimc_top_more``), and the deck alone once more (``--only drc``,
``build/signoff/pimc_top_drc``). Bench, mutants and coverage of the top run in CI on every
commit. These parts read the base run's partition views and GDS; the IR and power figures below count the partitions' power from the partition's own run.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, placement, size, structure, design, equiv, grid, macros, parasitics, corners,
       constrained, exceptions, sdc, routing, lvs, crossings, rtl, gatesim (24 of 24)
     - pass
   * - levels
     - fail: it reads the partition's ``report.json``, whose verdict is FAIL for the pending list
       renewed during that run (``runs/pimc_branch_final.rst``)
   * - goals
     - not judged: the bench figures come from the bench check, which this part left out
   * - ir
     - pass: 1.449% on VDD and 1.393% on VSS (limit 2.0%), bump model of
       ``signoff/pimc_top_bumps.toml`` (63 VDD and 54 VSS bumps)
   * - power
     - pass: 150.22 mW on the workload
   * - electrical (open)
     - 3 pins over 320 ps at SS in ``u_rx_in`` (380.6 ps at worst); ``scan_in[1]`` meets its
       first scan flop with no buffer
   * - slack (open)
     - setup: ``rx_valid`` to the receive clock gate's enable, -3.9 ps at SS, -17.2 ps at TT,
       -27.6 ps at FF (2 endpoints); hold at FF: -8.2 ps on 10 receive-data paths from
       ``u_rx_in`` into the partitions
   * - drc
     - pass: 3 of 3 items in 5,359 s at 6 cores (``--only drc``, ``build/signoff/pimc_top_drc``, run
       after the three parts on the same database); the deck ran on 273 of the die's 1,365 windows,
       and 150,098 markers in 18 rules that stock blocks break too are not judged. An earlier
       attempt in ``build/signoff/pimc_top_more`` was stopped at 147 of 273 windows.
   * - clocks (open)
     - port registers at SS spread 53.1 ps from their mean against 45.2 ps (256 of 428 over)

Sign-off on the ECO's views
---------------------------

The partition's ECO (``runs/pimc_branch_route_repair.rst``) left its abstract unchanged, so this database
stands; its GDS was merged again with the ECO's partition GDS (``do-gds`` of the top's flow, 55 s).
``signoff run signoff/pimc_top.toml --record -j 9`` then ran whole on it, with the ECO's views
(05:11 to 06:29, ``build/signoff/pimc_top``); its figures are in ``runs/signoff.csv``. SIGNOFF
FAIL: drc failed on the partition's GDS, and slack on a pending row (boundary hold) that had
nothing left under it; with the list renewed, ``--only slack,electrical,clocks,levels --out
build/signoff/pimc_top_pending`` judged it again: all four OPEN. The drc rows were written after
the run and have not been judged by a run of the deck: ``--only drc -j 14 --out
build/signoff/pimc_top_drc_pending`` was stopped after 20 min at 14 of 273 windows, with no
verdict.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, placement, size (24,703 cells against 42,000), structure, design, parasitics, corners,
       equiv, crossings, macros, bench, constrained, exceptions, sdc, rtl, routing, gatesim (24 of
       24), coverage, mutants, lvs, goals
     - pass
   * - slack (open)
     - setup: ``rx_valid`` to the receive clock gate's enable, -3.9 ps at SS, -17.2 ps at TT, -27.6
       ps at FF, as before; hold +5.8 ps at FF (-8.2 ps on the base run's views)
   * - electrical (open)
     - 4 pins over 320 ps at SS in ``u_rx_in`` (388.4 ps at worst); ``scan_in[1]`` unbuffered
   * - clocks (open)
     - port registers at SS 53.1 ps from their mean against 45.2 ps, as before
   * - drc (fail, now listed)
     - V1.M2.EN.2 36,881, M3.S.6 2,330, M2.S.6 407, V1.S.3 11, M4.S.2 2 on 273 windows (4,311 s
       at the end of the run); the same database passed the deck with the base run's partition
       GDS
   * - levels (open)
     - the partition's GDS has no PASS from a run of its own
   * - power, ir
     - pass in this run, but counting the spine alone (8.49 mW; 0.570% on VDD, 0.714% on VSS):
       signoff noted that it took pimc_branch's power from its Liberty view only, and the
       partition's run of this GDS had not ended then. ``--only power,ir --record --out
       build/signoff/pimc_top_ir``, run after it, counts each copy with the 35.47 mW of that run:
       150.4 mW, and 1.451% on VDD and 1.394% on VSS (limit 2.0%).
