Sign-off misses by class
========================

What ``signoff run`` and the project's own checks left open on the full-run databases of
``runs/pimc_branch_final.rst`` and ``runs/pimc_top_final.rst``. Each item stands in
``signoff/pending`` with its figure.

.. list-table::
   :header-rows: 1

   * - class
     - level
     - what misses
     - cause, as far as read
   * - hold at ports
     - pimc_branch
     - input ports to their registers, -10.5 ps at FF (124 endpoints)
     - port registers clocked up to 25 ps after the register that the budgets count from, with
       one input buffer as the whole path
   * - hold at the boundary
     - pimc_top
     - ``u_rx_in`` to the partitions' ``rx_data``, -8.2 ps at FF (10 endpoints)
     - not traced yet; the spine's delay chain puts the spine's registers at the partitions'
       mean, and these capture registers sit late in their partitions' spread
   * - setup at a clock gate
     - pimc_top
     - ``rx_valid`` to ``u_rx_in/u_gate/u_icg/ENA``, -27.6 ps at FF, -3.9 ps at SS
     - a radio-referenced input into a clock gate's enable; not traced yet
   * - setup in flat timing
     - both
     - partition ``cfg_rdata`` to the bridge's ``rdata_hold``, -6.6 ps at SS
     - not traced yet; the partition's output budget is 40% of the period
   * - slew
     - both
     - a clock gate driving an SRAM's 25 fF clock pin alone (333.8 ps); 3 nets in ``u_rx_in``
       up to 380.6 ps
     - clock gates may not be sized by repair; the receive stage's nets were not traced yet
   * - port buffer
     - pimc_top
     - ``scan_in[1]`` meets its first scan flop directly
     - the spine's scan stitching buffers the outputs only
   * - clock spread at ports
     - pimc_top
     - port registers 53.1 ps from their mean at SS against 45.2 ps
     - not traced yet
   * - clock latency share
     - pimc_branch
     - 360.0 ps to the latest register against 250 ps
     - the tree's depth at SS with gated branches; the flat insertion limit of 595 ps is met
   * - size
     - pimc_branch
     - 89,810 cells against 78,000
     - TAPS = 2 at full function; the estimate of the plan is low
   * - RTL proof
     - pimc_branch
     - 457 registers not proved equal to the RTL
     - carry-save stages and CORDIC stage registers renamed by synthesis; gatesim and equiv pass
