pimc_top through placement
==========================

On the routed partition
-----------------------

The top was placed again with ``make top-place`` (4 threads) on the routed partition's abstract
and its timing models of each corner, written one corner a session from ``6_final`` (partition
at commit fd70344, ``runs/pimc_branch_route.rst``). The top's own clocks are still ideal, with
the tree estimate, so hold figures wait for the top's tree.

.. list-table::
   :header-rows: 1

   * - item
     - on the placed-partition abstract (below)
     - on the routed partition
   * - die
     - 385.344 x 345.600 um
     - 381.672 x 341.280 um
   * - partition outline
     - 165.456 x 168.480 um
     - 163.296 x 166.320 um
   * - spine, channel
     - 52.3 um, 4.1 um
     - 52.9 um, 4.2 um
   * - setup WNS at SS, whole top
     - -415.0 ps (partition pins without a tree)
     - +20.8 ps (radio-referenced RX valid into its clock gate)
   * - setup WNS at SS, spine to spine
     - -14.3 ps
     - +26.2 ps (basis multiplier carry-save stage)
   * - radio-referenced RX inputs
     - -49.1 ps
     - +20.8 ps
   * - hold WNS at SS, whole top and spine only
     - not kept, +5.4 ps
     - -13.7 ps and +3.9 ps, before the tree

The earlier RX input figure was read against a partition abstract without a clock tree. The
change between the two placements was not traced path by path.

First placement
---------------

The top was synthesized with ``make top-synth`` and placed with
``make top-image`` (4 threads). The four partitions are abstracts written from
the partition's global placement (``ABSTRACT_SOURCE = 3_3_place_gp``, one
session for each corner), because no partition with a clock tree existed yet.

.. list-table:: Floorplan
   :header-rows: 1

   * - item
     - value
   * - die
     - 385.344 x 345.600 um
   * - partition outline
     - 165.456 x 168.480 um, pins on M4 and M6 on the spine-facing edge
   * - u_branch0, u_branch1 (R0)
     - (1.080, 2.304), (1.080, 174.912)
   * - u_branch2, u_branch3 (MY)
     - (218.808, 2.304), (218.808, 174.912)
   * - spine
     - 52.272 um wide, set by basis generation and the TX stage below the
       channel
   * - channel between partitions on one side
     - 4.128 um, blocked to cells
   * - die pins
     - 300 south and 217 north, on M5 and M7, within the spine's span
   * - spine cells after synthesis
     - 14,579 (3,923 um2)

.. list-table:: Placed setup at SS
   :header-rows: 1

   * - paths
     - WNS
   * - spine register to spine register
     - -14.3 ps (``u_basis/u_first`` held sum)
   * - rx_data to the RX input registers, against the radio's 595 ps clock
     - -49.1 ps
   * - clean_data and AHB outputs
     - +104.7 and +496.2 ps
   * - fabric to core and core to ahb_hrdata crossings
     - +296.2 and +640.4 ps
   * - all paths, partition pins included
     - -415.0 ps

The partition-pin figure is not meaningful: the abstracts were written before
the partition had a clock tree, so their clock pin carries 743 fF and the
library gives 861 ps to 8,386 ps of insertion. Hold at FF is +5.4 ps between
spine registers.

The RX input register drives all four partitions, so placement pulls it to
about y = 88 um, far from the south pins, which costs the radio-referenced
check. Either that register moves near the pins or the tree gives at least
about 400 ps of insertion there. The clock tree, routing and the partition
views from a built tree are not run yet.
