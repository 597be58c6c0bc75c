First synthesis and the choice of TAPS
======================================

The partition was synthesized at full size with the flow's settings
(``make branch-synth``: hierarchical synthesis, no adder map, ABC mapping to
ASAP7 RVT and LVT cells at SS), first at TAPS = 3 and then at TAPS = 2. Cell
counts are those of ``synth_stat.txt``, each unit with its sub-units.

.. list-table::
   :header-rows: 1

   * - unit
     - cells at TAPS = 3
     - cells at TAPS = 2
   * - givens_engine (three CORDIC pipelines, angle store)
     - 37,600
     - 37,600
   * - adapt_engine control, substitution and step datapath
     - 35,000
     - 20,200
   * - adapt_engine complex MACs
     - 21,700 (two)
     - 10,500 (one)
   * - r_bank (four R banks)
     - 8,700
     - 8,700
   * - recip_unit
     - 7,800
     - 7,600
   * - snapshot_bank
     - 6,900
     - 4,800
   * - fir_engine
     - 20,600
     - 9,900
   * - hist_mem, regressor, weight_bank, canceller, branch_regs, frame_ctrl
     - 5,200
     - 4,100
   * - pimc_branch
     - 143,630
     - 103,509

Area at TAPS = 2 is 14,100 um2, of which the two SRAMs take 1,380 um2.

The estimate of 26,000 cells, and the bottom-up sum of 22,600 at TAPS = 2,
are far below what the mapped arithmetic takes. With parallel adders mapped to
simple ASAP7 gates, one 18 x 18 complex MAC takes about 10,500 cells and one
CORDIC pipeline of 16 micro-rotations with its gain correction about 11,000.
TAPS = 2 is the legal value nearest the estimate, so the RTL sets it, and no
function was added or removed to move the count.

Still open: the synthesized count is 103,509 against 78,000, which is 1.5
times the 52,000 planned in the partition's limits, so the sign-off size check
fails and stands in signoff/pending with this figure.
