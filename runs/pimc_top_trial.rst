pimc_top trial on the last partition views
==========================================

The top was built from synthesis to GDS (``make top-final TOP_WORK=build/flow_topdev
TOP_CORES=4``, 2 h 8 min beside other runs) at 56d86d2 on the partition views of the last full
run, to judge the spine's changes before the partition's new views exist: the register stages
beside each partition, the TX and RX stages on the free-running clock with a data enable, the
output stage ungated, the radio latency of each corner, the scan input buffers, and long spine
nets cut at 100 um after the last hold repair. ``signoff run --only timing -j 4`` then ran on it
with a scratch configuration that points at this database.

The cfg stages moved beside their partitions after global placement (251, 228, 277 and 229 cells,
at the mean height of each partition's cfg pins), and the last repair after global routing cut
407 long nets with 479 buffers.

.. list-table::
   :header-rows: 1

   * - item
     - last full run
     - this trial
   * - electrical (slew, ports)
     - 4 receive nets up to 388.4 ps, scan_in[1] unbuffered
     - pass, 13 of 13 items
   * - setup, func, SS
     - -3.9 ps, rx_valid to the receive gate's enable
     - -44.6 ps, rx_valid to u_rx_in/out_data[122] through the data enable (256 endpoints)
   * - setup, func, FF
     - -27.6 ps, rx_valid to the receive gate's enable
     - +215.9 ps
   * - setup, func, TT
     - -17.2 ps
     - +132.1 ps
   * - hold, func, FF (every endpoint, TX and RX inputs among them)
     - +5.8 ps
     - +8.9 ps
   * - port-register clock spread at SS (figure port_skew_ns)
     - 53.1 ps
     - 40.3 ps, against 45.2 ps
   * - insertion at SS (figure clock_latency_ns, top only)
     - not read
     - 441.6 ps

The FF figures come from the per-corner radio latency (374 ps at FF in place of 595 ps). The
hold figure at FF is the least of all endpoints, so every TX and RX input register holds at least
+8.9 ps with the corrected latency on this database.

The data enable moved the port-to-enable problem rather than removing it: rx_valid reached the
load enable of 129 data flops through a buffer tree in its own cycle. ``rtl/port_capture.sv``
(aff3c21) loads the data whenever a strobe could be accepted, from the hold-off count alone, so the
strobe reaches only its valid flop and the count. The bench passes unchanged, and RX latency stays
6 cycles. The trial was started again with it and stopped at detailed routing to free memory for
the partition; its timing at the top is not measured yet.

Not run on this trial: the clocks, layout, drc and lvs groups, flat timing and the own checks.
