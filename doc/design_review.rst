Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and again later from the requirements and the plan
alone. Each row is a failing case that was shown on the plan, with its fix and
the test or run that covers it. Rows R-15 to R-18 come from the second review. Rows R-19 to R-28 come from
the review of the register bus staged beside each partition, from the
requirements and the changed plan alone. Rows R-29 to R-31 come from the
review of the late change's plan (weight leakage), before its RTL. Rows R-32
to R-40 come from the review of its revised plan (the leaked-weight register,
and the ECO's placement and clock gates), from the requirements and the
changed plan alone.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 28 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R-1
     - With orthogonal weights V held as the state and W = R^-1 V, a change of
       R under zero error moves W (one large snapshot moves r_00 from 16 to
       16.16 and W_0 from 0.5 to 0.495). The floor was about -22 dB at L = 8
       against -64 dB with W held.
     - high
     - W is the state. The orthogonal step is back-substituted into a raw
       increment, at the same product count.
     - model check of the converged floor at L = 8, bench workload
       cancellation figure (branches 0 and 1 at L = 8)
   * - R-2
     - Sixteen micro-rotations reach only 99.9 degrees. An input of 1000 at
       180 degrees vectors to (171.6, 985.2), and 44.5% of uniform-phase
       inputs fail.
     - high
     - a quadrant stage ahead of the micro-rotations in all three pipelines,
       its bit kept with the direction bits
     - model sweep of input phase in 1-degree steps, error at most 2 LSB
   * - R-3
     - With rotations one cycle behind their vectoring, the eight vectorings
       of an update could drive only 11 of the 18 rotations that the six
       internal cells need.
     - high
     - an angle store holds each angle's 17 direction bits and the rotations
       read it as often as the row needs
     - model schedule check, bit-exact R against a float QR within a few LSB
   * - R-4
     - A one-add gain correction gives g = 1.029, so g^2 lambda = 1.055 at
       L = 8, and r_00 runs from 16,384 to the 18-bit limit in about 80
       updates.
     - high
     - seven signed power-of-two terms over three add stages, g = 1.0000018,
       R scaled for L_max = 8
     - model run at constant power for 10 x 2^L updates at L = 2 and 8
   * - R-5
     - Nothing cleared the SRAMs, so at D = 256 the first 256 frames read
       power-up contents into the FIR and the snapshots.
     - high
     - fill count with the zero rule, snapshots only once fill >= D + M
     - bench and gate simulation at D = 256 from random and all-ones starts
   * - R-6
     - Closed clock gates kept the synchronous reset from reaching gated
       banks, so R, W and registers stayed unknown, and an unknown SRAM
       address corrupted the whole model memory.
     - high
     - every clock gate is open while its local reset is asserted, and the
       minimum core reset covers one gated edge
     - four-state simulation with reset held at exactly its minimum
   * - R-7
     - A release synchronizer on the bridge lost the master's first write with
       OKAY, and branches leaving reset two cycles after the spine dropped the
       first RX sample.
     - high
     - the bridge uses fabric_rst_n directly, and one reset pipeline of equal
       depth serves every core flop
     - bench accesses in the first cycle after each reset
   * - R-8
     - A leakage field with reset value 0 read as W -= W >>> 0 would clear the
       weights, and an arithmetic shift leaks negative weights faster.
     - medium
     - s = 0 means no leakage, the leak rounds toward zero
     - frozen vectors replayed on the ECO netlist, and a +5/-5 weight run
   * - R-9
     - The unit table sums to about 30,000 cells at M = 3, and a fixed outline
       of 82 x 125 um would start at 60.5%.
     - high
     - M is set within 2 to 4 from the first synthesis, and the outline is
       derived from that netlist at 54%
     - first synthesis cell count, floorplan check in CI
   * - R-10
     - An RVT tree of five buffers and a gate takes 275 to 350 ps inside the
       partition, over the 595 ps cap with the top's 300 ps.
     - high
     - LVT clock buffers and gates, clock wire RC of M5
     - partition tree at most 250 ps at SS, flat insertion script
   * - R-11
     - One source point per bump, 50 um apart, read 2.7% drop against the
       top's share.
     - medium
     - bumps at most 50 um apart per rail, each as the points under its pad,
       split 0.5% partition and 2.0% top
     - signoff ir at both levels and the script that adds them
   * - R-12
     - The SRAM's clock power alone, clocked every cycle, is 2.97 mW against
       2.5 mW.
     - medium
     - each SRAM clock is gated to its two access cycles of nine
     - signoff power, each SRAM at 2.5 mW
   * - R-13
     - The kit's fakeram model ORs writes into the old word, so after the
       pointer wraps every delay reads stale bits.
     - medium
     - the project's own plain-overwrite model is the macro's model
     - bench past 256 frames at D_min and D = 256
   * - R-14
     - About 300 south pins need 28.8 um of edge on M5 at two-track spacing.
     - low
     - spine at least 30 um wide, pins on M5 and M7
     - floorplan check of pin sides and spacing in CI
   * - R-15
     - After reset or a transmit gap R holds only the newest word, so an older
       tap's z can reach 64 with delta = 64 and mu = 1/4, and the estimate
       jumps by about 1024 times the error when that word recurs.
     - high
     - step normalization: mu is shifted down until mu times the sum of the squared z is below a
       bound
     - model update_step case, replayed bit-exact by the bench
   * - R-16
     - Resetting one domain alone cleared the held address, data or read word
       while the other domain still used them.
     - high
     - the held words are not reset and stay stable until the other side has
       seen the handshake withdrawn, and each reset's minimum length covers
       that round trip
     - bench resets in each cycle of a transfer between clocks
   * - R-17
     - Rows of the streaming QR finish about 41 cycles apart while updates
       start every 72, so back substitution read row 0 of a later update than
       forward substitution.
     - high
     - each completed row of an update is copied into that update's R bank,
       which both substitutions read
     - unit test of the adaptation engine against the model, bench workload
   * - R-18
     - Port timing counted from the block's own clock arrival hides the
       difference between the neighbours' 595 ps insertion and a shorter own
       tree (an input path of 520 ps signs off with 24 ps and fails by 21 ps).
     - medium
     - TX and RX inputs are also timed from a virtual clock with 595 ps
       latency against the propagated arrival, beside the 360 ps budget
     - top-level timing in func at SS and FF
   * - R-19
     - The radio clock carried 595 ps at every corner. At FF the neighbours'
       trees are as fast as this block's own (360.1 ps against 573.5 ps at
       SS), so a neighbour launching at 595 ps gave every TX and RX input
       about 220 ps of hold margin that the radio does not give.
     - high
     - the neighbours' latency is set for each corner (595, 446 and 374 ps at
       SS, TT and FF), scaled as the block's own tree
     - top sign-off hold at FF on every TX and RX input register, flat timing
       at FF
   * - R-20
     - The read return register sits at the partition end of the spine wire,
       so the path from it to the bridge's read hold register still crosses
       the spine, and the flat slack of that path is not shown.
     - high
     - the stage leaves a whole cycle for the wire, from a spine register to
       a spine register, both balanced to the partition's mean arrival
     - flat timing at SS from u_cfg_stage*/rdata to u_bridge/rdata_hold
   * - R-21
     - Near a phase of one core period, nine core periods meet four fabric
       periods, so on a netlist the acknowledge can land either side of a
       fabric edge, while the text gave one value for every phase above
       226 ps.
     - medium
     - the phase is defined at the bridge's registers, the rule is exact in
       RTL, and on a netlist either value is legal within 200 ps of either
       boundary
     - bench access run over many phases
   * - R-22
     - The phase of the 226 ps rule had no reference point, and on a netlist
       the clocks' insertion moves it by hundreds of picoseconds.
     - low
     - as R-21
     - bench access run
   * - R-23
     - The "up to" figures of a late synchronizer resolution cannot occur,
       since a late resolution gives the other value of the same range.
     - low
     - each range is stated once
     - bench access run over the phases; late resolution at every
       synchronizer was forced only in a simulation outside the bench, which
       is not kept, so the bench does not cover it
   * - R-24
     - One sentence still gave the old count from cfg_sel to the bridge's
       capture.
     - low
     - four cycles after cfg_sel, two after the partition drives cfg_rdata
     - bench access run
   * - R-25
     - No write latency was given for the spine's own registers, so a bench
       could not predict which TX sample takes a new BASIS_SHIFT.
     - medium
     - a row gives the write latency for page 0
     - bench events run and access run
   * - R-26
     - The back-to-back row named only writes, though reads are acknowledged
       alike, and an isolated transfer was not defined.
     - low
     - rows for a transfer right behind any transfer and for one after one
       IDLE cycle, isolated after two
     - bench access run
   * - R-27
     - The reset pipeline reaches every core flop, yet a read acknowledged
       before a core reset must still return its word.
     - medium
     - the read hold register has no reset, and the text gives which reads
       still return OKAY with the word
     - bench core resets in each cycle of a transfer
   * - R-28
     - The signal by which the bridge sees the core in reset, and the first
       accepted fabric edge after its release, were not stated.
     - low
     - the bridge watches core_active_seen, and the first transfer is
       accepted on the fifth or sixth fabric edge after core_rst_n rises
     - not covered yet: the bench's core reset runs do not check the first
       accepted fabric edge
   * - R-29
     - The plan named only one check of the late change, the frozen cases
       replayed with the field at 0. A mutant that rounds the leak toward minus
       infinity (W = -5, s = 1 gives -2, not -3), or one that samples the field
       instead of the slot's copy, passes every case at s = 0, and the clamp
       and the read path of 0x014 are never run.
     - medium
     - cases of the change itself: the leak sum for every 18-bit weight at
       s = 0 to 17 and the extreme increments, the workload at LEAK_SHIFT 1, 8
       and 12, writes of 0, 1, 17, 18, 31, 32 and all ones read back, four
       updates in flight with different s, CLEAR and core reset with s not 0
     - the late change's bench and unit tests, with mutants and coverage on
       the changed RTL
   * - R-30
     - A write landing in phase 8 of frame f-1 or phases 0 to 2 of frame f had
       a hardware outcome but none stated for the model, and "takes effect at
       the next update" pointed a reader to an update already running.
     - low
     - a write is first used by the first update that starts after the
       register holds it (phase 2 of its start frame)
     - directed writes landing in phases 1, 2 and 3 of a start frame, and one
       during overlapping updates
   * - R-31
     - The plan gave a core of 165.5 x 168.5 um beside the fixed outline of
       163.296 x 166.320 um, and no placed utilization of the frozen design,
       so the room for about 4,600 cells beside the weight accumulator was not
       shown.
     - low
     - the stale figure is removed, and the frozen placed utilization and the
       figure after the change are stated from their runs
     - the late change's placement report and the floorplan check
   * - R-32
     - The new gates' trees had no insertion budget. The partition's latest
       register was within 10.7 ps of its 370 ps share, and the isolation rule,
       read literally, put a buffer on the clock net that the new gates read.
       The sum of the two levels' figures (186.2 ps and 359.3 ps) falls 28 ps
       short of the flat 573.5 ps.
     - high
     - Clock nets are left out of the isolation rule. The new gates take the
       weight gate's size and clock net and move up its clock path by their
       measured lateness, and the new registers must stay within 370 ps in the
       partition and 595 ps flat. The partition's figure is read at an ideal
       clock edge, and the pin's own transition adds the rest in flat timing
     - the ECO stage's arrival report (ECO run 11: means 362.0 and 356.5 ps
       against 363.5 ps at placement), the ECO's clocks check and flat timing
       of the ECO netlists, not run yet
   * - R-33
     - The 30 new registers on frozen leaves and the two gates on the weight
       gate's clock path add loads to frozen clock nets, against the claim
       that frozen nets keep their loads.
     - medium
     - stated as an exception in the plan. The loads are listed under the
       ECO's frozen clock tree, and flat timing reads every arrival again
     - the ECO's frozen check and flat timing of the ECO netlists, not run
       yet
   * - R-34
     - The accumulator's margin of about 40 ps does not carry over. It is
       launched from a new register on a new tree, and the stage copies the
       adder and saturation from a new synthesis, with the increments through
       isolation buffers.
     - high
     - the new trees are balanced to the weight gate's, and the increment
       registers, whose frozen loads were all in the removed cones, feed the
       copied adder directly. The frozen adder is not kept with rewired
       inputs, because the stage copies whole cones, so the slack rests on
       the repair
     - the ECO's slack check at SS, not run yet
   * - R-35
     - A CLEAR or a core reset in cycles 284 to 287 had no stated outcome, and
       the stability of W was argued from a 72-cycle gap that is 69 cycles
       at cycle 284.
     - medium
     - the plan gives every weight 0 after a CLEAR or a core reset in any of
       those cycles (``finish`` stays low, and the clear wins in cycle 287),
       states that the floor, carry and leaked-weight registers are written
       in every update before they are read, and that W is written by cycle
       215 of the next update
     - bench runs leak_core_reset and leak_decay. A CLEAR in each of cycles
       284 to 287 is not run yet
   * - R-36
     - The outcome of a WEIGHT_LEAK write in the clock crossing when either
       reset asserts was not given.
     - medium
     - none in the plan. The interface's table of resets seen from the other
       domain holds for every register of the branch page, WEIGHT_LEAK
       included
     - the frozen bench's reset runs in each cycle of a transfer, on other
       registers. Not run on 0x014
   * - R-37
     - A write that lands in the sampling cycle of an update had no outcome.
     - medium
     - the plan and the interface give the rule by clock edge: a value stored
       at the edge that ends phase 1 is used by an update starting in that
       frame, one stored at the edge that ends phase 2 is not
     - bench runs leak_timing (stored 1 cycle after phase 0) and
       leak_timing_late (6 cycles before it). The edges that end phases 1 and
       2 are not run yet
   * - R-38
     - Scan shift through the new flops was not covered.
     - medium
     - the new gates are open in scan shift through their test enable, as
       every gate, and the stage stitches the new registers into one chain
     - the scan shift check on the ECO netlists, not run yet
   * - R-39
     - A write of 32 stores 0, not 17, and the clamp read as one on the whole
       word.
     - low
     - the plan and the interface say that bits 4:0 are stored and clamped,
       with 50 and 32 as examples
     - bench run leak_regs (writes of 0, 1, 17, 18, 31, 32 and all ones)
   * - R-40
     - The cell count left out the isolation buffers, the trees and the
       repair, and gave no area or utilization after the ECO.
     - low
     - the plan gives the stage's own counts. A table by kind with area and
       utilization follows from the ECO's database
     - not covered yet: the ECO's database has not been built
