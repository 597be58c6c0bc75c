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
