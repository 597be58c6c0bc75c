Closing run 1
=============

``make signoff BRANCH_CORES=12 TOP_CORES=8`` with ``SIGNOFF_RECORD=1`` from an empty build folder
on 46a2457, started at 17:37. The partition reached GDS, its route repair and its views in 4 h 23
min, and its sign-off ran beside the top's flow. This record gives the partition's result. The
top's flow and sign-off were still running when it was written.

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

Not covered here: the top's flow and sign-off, flat timing, scan shift, the reset check, the IR
sum and the SLVT share of this run, which follow in ``scripts/signoff_all.sh`` after the top's
sign-off.
