Closing run 1
=============

``make signoff BRANCH_CORES=12 TOP_CORES=8`` with ``SIGNOFF_RECORD=1`` from an empty build folder
on 46a2457, started at 17:37. The partition reached GDS, its route repair and its views in 4 h 23
min, and its sign-off ran beside the top's flow. The top's flow took 1 h 43 min on the
partition's views (detailed route 0 markers). This record gives the partition's result and the
top's sign-off checks that had ended when it was written.

.. list-table:: Partition stages
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis, floorplan, placement
     - 17:37 to 18:27
     - global placement 26.7 min, outline 163.296 x 166.320 um as set
   * - clock tree and hold repair
     - 18:27 to 18:36
     - 2,917 hold buffers (1,368 endpoints)
   * - global route
     - 18:37 to 18:53
     - no overflow, M2 42.3% and M3 40.1% used, setup +0.4 ps at SS (flow's estimate), 139
       hold buffers
   * - detailed route
     - 18:53 to 20:10
     - 27,666, 3,453, 2,029, 118, 33 and then 1 marker, 0 at the end; 29.7 GB resident
   * - route repair
     - 20:20 to 21:52
     - hold -4.5 ps before, +10.0 ps after 238 new cells at the flow's FF estimate; every wire
       destroyed and routed again in 81 min, 0 markers; +0.1 ps setup and +7.9 ps hold after
   * - views
     - 21:52 to 22:00
     - mean clock arrival 307.0 ps at SS, latest register 339.0 ps

.. list-table:: Partition sign-off (signoff run signoff/pimc_branch.toml)
   :header-rows: 1

   * - check
     - result
   * - slack, func and shift, SS TT FF
     - setup +17.4 ps at SS, output setup +13.1 ps at SS (cfg_rdata[5]), hold +7.9 ps at FF;
       the rows for hold and output setup are removed
   * - routing, drc, lvs
     - pass: no rule marker in the routing, no deck marker in 58 of 289 windows, no database
       shape missing from the GDS
   * - rtl
     - pass: every register proved but 6 of 38,004 compare points, which rest on random runs
   * - equiv, crossings, grid, ir, power, placement, macros, size, design, bench, gatesim,
       coverage, clocks, sdc, constrained, exceptions, corners
     - pass
   * - structure
     - fail: 4 hold buffers read an undriven net, and scan_in[0] to scan_in[3] each have two
       drivers in the written netlist

The structure failure is a naming fault of the scan stitching (``scan_port_buffer`` in
``flow/common/scan.tcl``). For an input port it creates a net for the port and the buffer's input,
and leaves the port's old net, which keeps the port's name, on the buffer's output. The database is
connected correctly, but the Verilog writer names a port's net after the port, so the written
netlist joins the buffer's output to the port and leaves the new net undriven. The fix keeps the
port on its own net and moves the loads to a new net behind the buffer. It changes a flow script
of both levels, so it goes into the next full run. The top uses the same procedure on its 19 scan
inputs and outputs.

The 17 M2 shapes that the previous route repair's GDS lacked were traced on that database. Each is
the 6 nm end extension of an M2 wire that ends in a collinear 3 nm stub written with an extension
of 0, for example ``( 57000 * ) ( 56997 * 0 )`` on ``u_adapt/u_givens/u_second/u_gain_x/_0087_``.
The database extends the longer segment to 56.991 um, while the GDS writer's DEF reader ends the
whole path at the stub's end, 56.997 um, so a 6 x 18 nm sliver centred on the reported point is
missing. This run's route repair, which writes its database before extraction and routes every net
again, left none (lvs gds/wires passed).

The top's sign-off, as far as it had run:

.. list-table:: Top sign-off (signoff run signoff/pimc_top.toml), first checks
   :header-rows: 1

   * - check
     - result
   * - electrical
     - pass; the rows for the receive-stage slews and the scan_in[1] buffer are removed
   * - slack
     - setup -42.4 ps at SS in func on 13 of 7,329 endpoints, all radio-referenced inputs:
       rx_valid into the hold-off counter and strobe flags of ``u_accept`` (6), rx_data and tx_data
       into the input stages (7); hold +2.2 ps at FF
   * - clocks
     - port-register clock spread 49.2 ps at SS against 45.2 ps, 5 of 428 over (was 53.1 ps, 256
       over); every other clock item passes
   * - structure
     - fail: the same scan input buffer fault on scan_in[0] to scan_in[2]
   * - placement, size, grid, design, equiv, crossings, parasitics, corners, macros, rtl, bench,
       exceptions, constrained
     - pass

The worst input path at SS runs from rx_valid through seven hold buffers (about 250 ps) that the
flow's hold repair put on it, then two NAND gates into ``u_accept/rx_holdoff[1]``::

    0.9550 v input external delay (radio_clk at 595 ps, 360 ps budget)
    1.2405 v u_accept/hold9147/Y (BUFx2_ASAP7_75t_R)
    1.3297 ^ u_accept/rx_holdoff[1]$_SDFFE_PP0P_/D
    1.2872   data required time (clock at 445.1 ps after the edge)
    -0.0424  slack (VIOLATED)

Sign-off's hold at FF has 2.2 ps on its worst path, so these buffers stand for margin that the
flow's estimate asked for and sign-off does not. The next attempt is to cap the flow's hold repair
on these inputs at what sign-off's fast corner needs.

Not covered here: the top's DRC, power, IR and levels checks, flat timing, scan shift, the reset check, the IR
sum and the SLVT share of this run, which follow in ``scripts/signoff_all.sh`` after the top's
sign-off.

The top's sign-off ended SIGNOFF FAIL on structure, with DRC (273 of 1,365 windows), LVS, IR and
power passing. The DRC and electrical rows that nothing failed under are removed, and levels stays
open until the partition passes. runs/signoff.csv holds both levels' figures of this run.
