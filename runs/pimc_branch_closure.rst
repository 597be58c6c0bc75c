pimc_branch closure rebuild
===========================

The partition was rebuilt from synthesis on the committed SDC, the scan stitching that buffers each
chain's input, the synthesis hook that keeps register names, the SRAM clock gates resized after the
tree, the read-data registers beside their pins and the route repair stage (7c9da1a and the flow
commits after it). Four attempts in this round ended before a routed database, each at a cause of
its own, and a fourth showed that the outline had moved with the netlist.

.. list-table::
   :header-rows: 1

   * - attempt
     - reached
     - ended by
   * - 1, 09:06, 10 threads
     - global placement (37 min)
     - the hook that moves u_regs/cfg_rdata found no register: the database keeps the bit's
       brackets escaped in instance names (``u_regs/cfg_rdata\[17\]$_SDFF_PP0_``); fixed in
       6d31416 and tried on the floorplan database before the next start
   * - 2, 09:59, 10 threads
     - detailed route, 6th iteration, 39 violations left (1 h 34 min)
     - the kernel's out-of-memory kill (28.8 GB resident) while a trial top and a late-change
       experiment routed beside it
   * - 3, 13:11
     - none
     - its start found the flow stamp stale, because a new subfolder of flow/pimc_branch counted
       as an input, and cleaned every stage after synthesis; the stamps now list the files that
       the flow reads
   * - 4, 13:13, 12 threads
     - detailed route, 38 violations left after six iterations (62 min), stopped
     - a wrong outline: the floorplan script derived the die from the new netlist (163.728 x
       164.160 um against the fixed 163.296 x 166.320 um), and every marker left lay at the pin
       edge, M6 signal pins against the M6 VDD strap (2 shorts, 22 spacing, 14 end-of-line);
       the outline is now a setting (FLOORPLAN_OUTLINE), and the floorplan check fails on this
       run's floorplan

Attempt 2 gave these figures before its end: 96,033 cells synthesized (97,722 before the hook),
18 read-data registers moved beside their pins, 4 scan chains of 3,066 flops, 25 delay buffers from
the tree builder's balance, the leaf split over 17 nets in three rounds (one net left over 55 ps at
the placement estimate), both SRAM gates resized to ICGx3, 5,915 hold buffers after the tree
(+3.0% area, 1,477 endpoints; the base run of the revised budgets' predecessor took 2,584), and no
overflow after global routing. The detailed route went 26,708, 3,480, 2,305, 123, 42 and 39
violations over its iterations.

Register names through synthesis
--------------------------------

The rtl check's 328 "differ" registers of the last full run were a naming fault, not a change of
function. slang reads the ``held_*`` arrays of complex_mac as memories, and synth's ``opt_mem``
removed their constant-zero lane 0 of the carry word; ``memory_map`` then named each flop by its
place in the narrowed word, so the flop named ``held_high_carry[0][10]`` held bit 11. The same
merging of words in the CORDIC vectoring unit gave the 129 unmatched registers and the 1,004 names
found only in the netlist. ``flow/pimc_branch/register_arrays.tcl`` (the flow's canonicalize hook)
maps the register arrays to flip-flops before synth's memory passes, and the flow's ``rename``
before ``dfflibmap`` then names each flop by its RTL bit.

.. list-table::
   :header-rows: 1

   * - synthesized netlist
     - cells
     - area
     - rtl check alone on the netlist
   * - without the hook
     - 97,722
     - 13,665 um2
     - FAIL, 328 differ, 129 unmatched, 12 undecided
   * - with the hook
     - 96,033
     - 13,529 um2
     - proved 12,893 of 12,899 registers, 6 on random runs (393 s)

The check ran with ``--only rtl`` on a scratch configuration whose synthesized netlist was the new
one. The routed netlist has not been checked yet.

Input hold at FF: flow against sign-off
---------------------------------------

Before the rebuild, the input-hold miss of the route-repaired partition (basis_data, -9.4 ps at FF
in sign-off, +3.4 ps in the stage's own session) was traced on its final database in four
sessions, each reporting the path into ``u_hist/basis_data_q[117]``:

.. list-table::
   :header-rows: 1

   * - session
     - hold slack
     - mean-arrival register at FF
   * - sign-off's libraries and extraction, FF alone
     - -9.4 ps
     - 163.3 ps
   * - the same, both corners in one session
     - -9.4 ps
     - 163.3 ps
   * - sign-off's libraries, extraction without cut resistance
     - -23.4 ps
     - 139.8 ps
   * - the flow's libraries, the flow's final SPEF
     - -23.4 ps
     - 139.8 ps

The two-corner session picks the same register for the mean arrival, so that is not the cause. The
kit's technology LEF gives the cuts no resistance, and sign-off sets each cut to the platform's via
figure before extracting. That moves the mean-arrival register, deep in a gated branch, by 23.5 ps
and the input registers' own arrival not at all, so the hold of every input port follows it. The
route repair stage now sets the same cut resistances before its extraction.

The input registers were also clocked 39 ps after the mean at FF (202.3 ps against 163.3 ps): they
hang on the ungated register tree, which the tree builder balanced against the gated branches with
23 delay buffers at the placement estimate. ``-delay_buffer_derate`` 0.5 and 0.01 gave the same
tree as the default in a trial on the placed database. On the routed base run 80% of the clock
wire was on M2 and M3 (6.7 mm and 9.0 mm, against 2.8 mm on M5), while the estimate takes M5.
