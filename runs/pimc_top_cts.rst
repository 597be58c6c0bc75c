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
   * - setup and hold WNS in the stage's metrics, before the SDC was read again
     - -486.9 ps and -655.4 ps, skew 456 ps
   * - setup WNS after repair
     - +1.1 ps (21 cells resized)
   * - hold WNS at the start of hold repair, after it
     - -82.6 ps (``u_rx_in/out_data[110]``), +10.0 ps with 2,794 hold buffers
   * - time
     - 3.0 min

The tree builder split core_clk into a macro tree of 31 sinks and a register tree of 79 sinks,
with the clock gates' branches below. The spine registers that exchange data with a partition
were not balanced to the partition's internal arrival (about 365 ps at SS), and the worst hold
endpoint is such a register. The hold buffers stand in for that balance, which the
plan does not allow: boundary hold must close from the tree. The next tree must delay the
spine's boundary registers to the partition's arrival within 30 ps, after the partition's own
latency is brought within its 250 ps share. Routing, extraction and the insertion check were
not run on this tree.
