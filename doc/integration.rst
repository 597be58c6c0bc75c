Goldfield-PIMC integration
==========================

``pimc_top`` is delivered as a hard block with four placed copies of the
hardened partition ``pimc_branch`` and eight ``fakeram_256x64`` SRAMs inside
it. The ports, registers and reset behaviour are in the interface
description, and the derivation of every budget below is in the
specification. The late change that adds the WEIGHT_LEAK field is not part of
this delivery.

Views
-----

``make handoff`` writes the views to ``build/handoff/frozen``, one folder per
level, and lists every file with its source in ``MANIFEST``. None of them is
kept in the repository.

.. list-table::
   :header-rows: 1

   * - view
     - pimc_top
     - pimc_branch
   * - layout
     - ``pimc_top.gds``, partitions and SRAMs merged
     - ``pimc_branch.gds``
   * - abstract
     - ``pimc_top.lef``
     - ``pimc_branch.lef``
   * - timing model, SS, TT and FF
     - ``pimc_top_SS.lib`` and so on, written one corner a session
     - ``pimc_branch_SS.lib`` and so on, the views that the top was built and
       signed off with
   * - netlist
     - ``pimc_top.v``, partitions as instances
     - ``pimc_branch.v``
   * - parasitics, SS, TT and FF
     - ``pimc_top_SS.spef`` and so on, sign-off's extraction
     - ``pimc_branch_SS.spef`` and so on
   * - constraints, func and shift at each corner
     - ``pimc_top_func_SS.sdc`` and so on
     - ``pimc_branch_func_SS.sdc`` and so on

The SDC files are written by OpenSTA from ``constraints/pimc_top.sdc`` and
``constraints/pimc_branch.sdc`` with the clocks propagated, so the port
budgets in them are absolute times from the clock port, already counted from
the mean register arrival of the routed layout. The top's radio latency
differs by corner, which is why each corner has its own file. The timing
models are written without input drivers, because a model would otherwise
count the driver into every arc. In the shift mode ``scan_en`` is held at 1,
and OpenSTA then passes no clock through an ICG cell. Gated registers are
untimed in that mode unless the constant is moved from the port to the
clock gates' other loads, as the project's flat timing does.

Placement and pins
------------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - outline
     - 385.3 x 345.6 um
   * - orientation
     - built and signed off in R0
   * - south edge, M5 and M7
     - ``core_clk``, ``core_rst_n``, ``tx_*``, ``rx_*``, ``scan_*`` (300 pins)
   * - north edge, M5 and M7
     - ``fabric_clk``, ``fabric_rst_n``, ``ahb_*``, ``clean_*`` (217 pins)
   * - pin span
     - within the spine's 52.3 um in the middle of each edge
   * - signal layers
     - M2 to M7 inside the block, M8 and M9 for supply only
   * - partitions
     - ``u_branch0`` and ``u_branch1`` R0, west of the spine;
       ``u_branch2`` and ``u_branch3`` MY, east of it; 163.296 x 166.320 um
       each, signals on M2 to M6
   * - channel between the two partitions of a side
     - 4.1 um, closed to cells

The pins lie on the M5 and M7 tracks of the block's own grid, so a mirrored
placement must keep the block's origin on that grid. Only R0 has been checked.
The abstract blocks every layer up to M9 over the whole outline, because the
M8 and M9 mesh over the block carries its supply, so chip signals are routed
around it.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - pin
     - insertion at SS
   * - ``core_clk``
     - 904.2 ps (1105.92 MHz)
     - south edge, middle of the span
     - at most 595 ps to every register and SRAM clock pin
   * - ``fabric_clk``
     - 2034.5 ps (491.52 MHz)
     - north edge
     - small tree at the north end
   * - both in shift
     - 10 ns
     -
     -

The two clocks are asynchronous. The radio front end that drives ``tx_*`` and
``rx_*`` and takes ``clean_*`` must clock its registers with a ``core_clk``
insertion of 595 ps at SS, 446 ps at TT and 374 ps at FF, because the port
budgets below assume neighbours balanced to the block's cap. Inside a
partition, the tree from its clock pin to its latest register is at most
370 ps, and the spine's tree to the partition clock pins at most 220 ps.

Port budgets
------------

Budgets count from the mean clock arrival at the block's port registers. Every
input is driven by a BUFx4 RVT cell, and every output drives 7.4 fF (a BUFx4
input behind 40 um of M5).

.. list-table::
   :header-rows: 1

   * - ports
     - func
     - shift
   * - ``tx_*``, ``rx_*`` inputs
     - 360 ps of 904.2 ps, minimum delay 0
     - 3 ns of 10 ns
   * - ``clean_*`` outputs
     - 450 ps of 904.2 ps, minimum delay 0
     - 3 ns of 10 ns
   * - ``ahb_*``, the release of ``fabric_rst_n``
     - 1015 ps of 2034.5 ps, minimum delay 0
     - 3 ns of 10 ns

``tx_*`` and ``rx_*`` are also timed from a virtual clock that carries the
neighbours' insertion, and ``clean_*`` against it, so the block's own tree
being earlier or later than the neighbours' shows up in these budgets. With
the receiver clocked as above, every ``clean_*`` output changes at least
10.0 ps after the receiving edge at FF (the 8 ps hold uncertainty and 2.0 ps
of slack), 43.1 ps at TT and 79.8 ps at SS (sign-off of the top, closing
run 4). The receiver's hold time and its input wire must fit in that. The
spread of the port registers' clock arrival is at most 45.2 ps (5% of the
period) at SS.

Supply and power grid
---------------------

The block has one supply, ``VDD`` and ``VSS``, reached on its M9 straps.
Inside, vertical M7 straps (0.544 um every 5.4 um, alternating rails) cover
the die and land on each partition's M6 straps, and an M8 and M9 mesh
(1.6 um straps, 21.6 um per rail) carries the supply from the bumps. The
static drop allowed per rail is 2.5%: 0.5% inside a partition and 2.0% from
the bumps to the partition pins. The 2.0% assumes a bump of each rail at most
50 um from the next, each a 16 um pad over an M9 strap, as given in the bump
model ``signoff/pimc_top_bumps.toml``. Its power estimate takes each SRAM at
2.5 mW.

Scan
----

Scan is full scan with muxed scan flops. ``scan_mode`` is 1 in shift and
capture, ``scan_en`` selects shift and opens every clock gate. Chains never
mix clocks and have no lockup latches. Each chain ends on a scan flop's QN,
so a chain's output is inverted once for each flop in it.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - scan flops
   * - ``scan_in[0]`` to ``scan_out[0]``
     - ``core_clk``
     - 1,625 (spine)
   * - ``scan_in[1]`` to ``scan_out[1]``
     - ``core_clk``
     - 1,625 (spine)
   * - ``scan_in[2]`` to ``scan_out[2]``
     - ``fabric_clk``
     - 60 (spine)
   * - ``scan_in[3+4k+c]`` to ``scan_out[3+4k+c]``
     - ``core_clk``
     - 3,066 each (partition k, chain c)

The lengths are those that the scan shift check traced in closing run 4's
final netlists.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - assertion
     - minimum low time
   * - ``core_rst_n``
     - asynchronous, released through the block's synchronizer
     - 24 ``core_clk`` cycles and 10 ``fabric_clk`` cycles, whichever is
       longer
   * - ``fabric_rst_n``
     - at any instant, released synchronously to ``fabric_clk`` (AHB-Lite
       HRESETn)
     - 10 ``fabric_clk`` cycles and 24 ``core_clk`` cycles, whichever is
       longer

The first ``tx_valid`` and ``rx_valid`` accepted after ``core_rst_n`` rises
are those of the cycle that ends at the sixth rising ``core_clk`` edge that
samples it high. In ``scan_mode`` the reset synchronizer is bypassed by the
port.

In a four-state gate-level simulation of the partition netlist, four bits of
the adaptation engine's QR age counters (``u_adapt.qr_age[1][1]``,
``[1][2]``, ``[3][2]`` and ``[3][3]``) stay X through reset until their first
load. Synthesis merged their hold path with the reset, so under reset their D
input reduces to QN and not QN, which is 0 in hardware and X in a simulator
while QN is X. A two-state proof shows the reset value at each of them
(``scripts/reset_xcheck``), and no port or register read goes X.

SRAM views
----------

``fakeram_256x64`` has an abstract LEF, a GDS of pins and obstructions and one
Liberty view at a typical corner. Its delays carry 10% derating each way at
every corner, and its power is taken at 2.5 mW an instance. Its timing, its
drop and its layout inside the abstract are therefore estimates, and must be
checked again with the foundry memory's views before tape-out.
