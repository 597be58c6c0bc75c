pimc_top clock tree, first run
==============================

The top's clock tree was built with ``make top-cts`` (4 threads) on the placement of
``runs/pimc_top_place.rst``, with the routed partition's timing models. The flow's stock tree
builder ran with LVT BUFx12 buffers and the M5 clock wire, then the SDC was read again and
timing was repaired (``flow/pimc_top/post_cts.tcl``).

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - setup WNS at SS before repair, after repair
     - -486.9 ps, +1.1 ps (21 cells resized)
   * - hold WNS before repair, after repair
     - -655.4 ps, +10.0 ps (2,794 hold buffers)
   * - worst hold endpoint before repair
     - ``u_rx_in/out_data[110]`` and other spine registers that feed the partitions
   * - skew before repair
     - 456 ps
   * - time
     - 3.0 min

The partitions were put on the macro tree (31 sinks) apart from the spine's registers, and
the spine registers that exchange data with a partition were not balanced to the partition's
internal arrival (about 365 ps at SS). The hold buffers stand in for that balance, which the
plan does not allow: boundary hold must close from the tree. The next tree must delay the
spine's boundary registers to the partition's arrival within 30 ps, after the partition's own
latency is brought within its 250 ps share. Routing, extraction and the insertion check were
not run on this tree.
