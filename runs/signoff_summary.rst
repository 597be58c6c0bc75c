Sign-off misses by class
========================

What ``signoff run`` and the project's own checks left open on the partition after its ECO
(``runs/pimc_branch_route_repair.rst``) and on the top with the ECO's views and GDS
(``runs/pimc_top_final.rst``). Each item stands in ``signoff/pending`` with its figure.

.. list-table::
   :header-rows: 1

   * - class
     - level
     - what misses
     - cause, as far as read
   * - routing rules and DRC
     - pimc_branch, and pimc_top through the partition's GDS
     - Min_Area 21,793 on M2 and more on M3 to M5, corner spacing on M2 to M4; deck:
       V1.M2.EN.2 17,356, M3.S.6 1,114, M2.S.6 167, V1.S.3 7 in the partition, and the same rules
       in the top (36,881 V1.M2.EN.2 markers) with M4.S.2 2
     - the ECO stage wrote its database after extract_parasitics, which drops the router's patch
       shapes; the base run's routing passed both checks, and the top passed the deck with the
       base run's partition GDS. The stage now writes first; it is to be run again.
   * - GDS against the database
     - pimc_branch
     - 17 M2 shapes of the database missing from the GDS (lvs and drc)
     - each of the five listed lies at the end of a 3 nm wire stub of the router; not traced
       further
   * - hold at ports
     - pimc_branch
     - basis_data to its registers, -9.4 ps at FF (83 endpoints), under the revised hold budget
       of -60 ps
     - the ECO's repair read +3.4 ps on its own extraction, against sign-off's -9.4 ps
   * - output budget
     - pimc_branch
     - cfg_rdata, -36.4 ps at SS (15 endpoints) against the revised budget of 665 ps
     - the ECO's session found no setup miss there (its worst was -1.5 ps); the revised budget
       leaves the partition 212 ps from its mean clock arrival to the port
   * - setup at a clock gate
     - pimc_top
     - ``rx_valid`` to ``u_rx_in/u_gate/u_icg/ENA``, -27.6 ps at FF, -3.9 ps at SS
     - a radio-referenced input into a clock gate's enable; the gate's registers are clocked about 95 ps before
       the partitions' mean at SS; not traced further
   * - setup in flat timing
     - both
     - partition ``cfg_rdata`` to the bridge's ``rdata_hold``, -8.3 ps at SS
     - the same ports as the output budget above
   * - slew
     - pimc_top
     - 4 nets in ``u_rx_in`` up to 388.4 ps against 320 ps
     - the receive stage's long nets to the partitions; not traced yet
   * - port buffer
     - pimc_top
     - ``scan_in[1]`` meets its first scan flop directly
     - the database predates the scan stitching that buffers input ports
   * - clock spread at ports
     - pimc_top
     - port registers 53.1 ps from their mean at SS against 45.2 ps
     - the gated receive and transmit stages are clocked early, the output stage late
   * - levels
     - pimc_top
     - the partition's GDS has no PASS from its own run
     - follows from the partition's misses
   * - clock latency share
     - pimc_branch
     - 359.3 ps to the latest register against 250 ps
     - the tree's depth at SS with gated branches; the flat insertion limit of 595 ps is met
   * - size
     - pimc_branch
     - 89,810 cells against 78,000
     - TAPS = 2 at full function; the estimate of the plan is low
   * - RTL proof
     - pimc_branch
     - 457 registers not proved equal to the RTL
     - carry-save stages and CORDIC stage registers renamed by synthesis; gatesim and equiv pass

Met since the base run's records: the SRAM clock gate's slew (ICGx3 in the ECO), hold at the
boundary in the top's sign-off with the ECO's views (+5.8 ps at FF, from -8.2 ps), and flat hold
(+5.8 ps at FF, from -20.5 ps on 224 endpoints).
