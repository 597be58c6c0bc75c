pimc_branch through global placement
====================================

The partition was built with ``make branch-place`` (6 threads) on the partition RTL with the
adaptation engine's multiply-accumulate, reciprocal and gain-correction stages in carry-save form
(TAPS = 2), then judged with ``branch-check``, ``branch-timing`` and ``signoff run
signoff/pimc_branch.toml --early`` on ``3_3_place_gp.odb``. The picture
``pimc_branch_place.png`` shows the placed cells, one colour for each unit: the adaptation
engine (red) fills the west band, and the FIR engine (green), regressor, history memory,
weight bank, register bank and canceller are east of the SRAM column and in its channel.

Carry-save rework
-----------------

The first placement (below, "before") failed by 253.3 ps, every failing endpoint in the adaptation
engine. Each real product of ``complex_mac`` is now formed as radix-4 Booth rows compressed to a
sum and a carry word in two halves, the two products and the addend are compressed in the next
stage, and the final add is split into a lower 19-bit add and two versions of the upper 18 bits.
The reciprocal's Newton-Raphson products and the CORDIC gain correction take the same form. The
unit benches in ``tests/unit/adapt`` match the model bit for bit before and after, and the
top-level bench passes.

.. list-table::
   :header-rows: 1

   * - item
     - before
     - after
   * - cells after synthesis
     - 103,509
     - 97,722 (13,669 um2 at the floorplan, SRAMs included)
   * - outline at 54% utilization
     - 165.456 x 168.480 um
     - 163.296 x 166.320 um (53.97%)
   * - scan flops
     - 11,920, four chains of 2,980
     - 12,264, four chains of 3,066
   * - cells after global placement
     - 102,957
     - 96,305 (53.1% with taps)
   * - setup at SS, WNS / TNS
     - -253.3 ps / -19,864 ps
     - +18.2 ps / 0
   * - hold at SS and FF, before the tree
     - -3.9 and -8.1 ps
     - -3.4 and -7.8 ps
   * - global placement time
     - 17 min
     - 14 min

The worst endpoints after the rework are CORDIC micro-rotation registers, which were never in
the failing list and hold one 18-bit add each::

    u_adapt/u_givens/u_first/stage_y[3][16]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  845.56  827.38   18.17 (MET)
    u_adapt/u_givens/u_second/stage_y[2][14]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  834.83  812.38   22.45 (MET)

First placement
---------------

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - cells after synthesis
     - 103,509 (14,102 um2, SRAMs included)
   * - scan flops
     - 11,920, in four chains of 2,980
   * - outline
     - 165.456 x 168.480 um, SRAM column at x = 126.144 um
   * - utilization at the floorplan
     - 54.15% (cells and macros over the core)
   * - cells after global placement
     - 102,957 and 3,432 taps, 54.4% with taps
   * - setup at SS (WNS / TNS)
     - -253.3 ps / -19,864 ps over 327 endpoints
   * - hold at SS and FF (WNS), before the tree
     - -3.9 ps and -8.1 ps
   * - run time
     - 27 min (synthesis 3.5, floorplan 3.5, global placement 17)

Every failing setup endpoint is in the adaptation engine:

.. list-table::
   :header-rows: 1

   * - unit
     - endpoints
     - worst
   * - u_adapt/g_unit[0].u_mac, half products
     - 152
     - -253.3 ps
   * - u_adapt/u_bank, forward_cross
     - 34
     - -48.2 ps
   * - u_adapt/u_recip, second_step_low
     - 30
     - -44.3 ps
   * - u_adapt, d_im from the product
     - 111
     - -40.5 ps

The worst path is one 18 x 10 half product of ``complex_mac``, 27 levels from
``operand_y[0][2]`` to ``low_half[0][26]``::

     2   98.3   98.3 v u_adapt/g_unit[0].u_mac/operand_y[0][2]$_DFF_P_/QN (SDFHx2_ASAP7_75t_R)
    13   52.9  151.2 v u_adapt/g_unit[0].u_mac/place15640/Y (BUFx6f_ASAP7_75t_R)
    14   48.9  200.1 v u_adapt/g_unit[0].u_mac/place15639/Y (BUFx6f_ASAP7_75t_R)
     1   13.2 1088.7 ^ u_adapt/g_unit[0].u_mac/_15124_/Y (XNOR2x1_ASAP7_75t_L)
        -41.8  835.4   library setup time
              -253.3   slack (VIOLATED)

The half products need about 1.1 ns at SS, so the multiplier in ``complex_mac`` needs another
stage (or the carry-save form of the FIR's multiplier) before the block can reach the target of
-45 ps after placement. The other three groups are within reach of repair.

An earlier build, on the RTL before 05ee445 (TAPS = 3), had 130,790 cells after synthesis and
-255.4 ps of WNS, with the FIR half products at -213.9 ps. Its placer spread the adaptation
engine across the east band, so the east band is now a region during global placement.

Early sign-off
~~~~~~~~~~~~~~

The early run fails only ``sdc``, on 8 items: the configuration has no ``[[timing.port]]``, so
no port's delay, driver or load has a limit to meet. With one entry for each mode (func:
``input_ns`` and ``output_ns`` of [0.0, 0.3617]; shift: [0.0, 3.0]; ``driver`` BUFx4_ASAP7_75t_R,
``load_ff`` 4.5, ``against`` mean) the same database gave SIGNOFF PARTIAL, with lock, placement,
exceptions, constrained and sdc passed.

Open
~~~~

- The cell count (97,722) is 1.9 times the limit of 52,000.
- The clock tree, its 250 ps insertion budget at SS, timing repair and routing have not been run
  on the partition. ``branch-cts`` and ``branch-route`` run the flow's stages with the SDC read
  again after the tree.
- The register-input hold misses (-119 ps of TNS at FF) wait for the hold repair after the tree.
