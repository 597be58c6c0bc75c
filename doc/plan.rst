Goldfield-PIMC specification
============================

Goldfield-PIMC cancels passive intermodulation (PIM) in the four receive
branches of a 4T4R FDD radio unit. The four transmit streams are combined into
four cross-antenna third-order basis terms. Each receive branch subtracts an
adaptive estimate of its PIM, formed from a delayed history of those terms. The
core clock runs at 1105.92 MHz, nine cycles for each 122.88 Msps sample.

The design has two levels. The spine (``pimc_top``) registers the streams,
forms the basis, bridges AHB-Lite register access and holds four instances
(``u_branch0`` to ``u_branch3``) of one hardened partition (``pimc_branch``),
one for each receive branch. Each partition holds two ``fakeram_256x64``
macros. The port and register view is in the interface description
(interface.rst), which a testbench can be written from.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - func period
     - shift period
     - used by
   * - core_clk
     - core_clk
     - 904.2 ps
     - 10 ns
     - datapath, partitions, core side of the bridge
   * - fabric_clk
     - fabric_clk
     - 2034.5 ps
     - 10 ns
     - AHB-Lite slave

The two clocks are asynchronous. Setup uncertainty is 27 ps and hold
uncertainty 8 ps, with 5% on-chip variation derates on cells and nets, early
and late. Setup is closed at SS (0.63 V, 100 C) with maximum RC. Hold is closed
at SS and at FF with minimum RC. Both corners use extracted parasitics.

The functional mode (``func``) times both clocks at speed. In the scan shift
mode (``shift``) ``scan_mode`` and ``scan_en`` are 1 and both clocks run at
100 MHz from their ports.

Sample frame
------------

A sample arrives every ninth core cycle. In normal operation ``tx_valid`` and
``rx_valid`` are asserted together in one cycle for every sample. Cycle
numbers below count core cycles from the cycle ``T`` in which sample ``n`` is
on the top-level ports.

.. list-table:: Spine latencies for sample n
   :header-rows: 1

   * - cycle
     - event
   * - T
     - ``tx_valid``, ``tx_data``, ``rx_valid``, ``rx_data`` at the top ports
   * - T+1
     - TX and RX input registers hold sample n. RX is on the partition
       ``rx_data`` ports.
   * - T+2
     - partition RX input register holds rx(n) (partition frame n, phase 0)
   * - T+3
     - subtract register holds rx(n) - est(n)
   * - T+4
     - partition ``clean_data`` port
   * - T+5
     - spine output stage
   * - T+6
     - top ``clean_valid`` and ``clean_data``
   * - T+14
     - basis word u(n) on the partition ``basis_data`` ports
   * - T+15
     - partition basis input register holds u(n) (phase 4 of frame n+1)

The RX latency from ``rx_data`` to ``clean_data`` is therefore 6 cycles,
against a limit of 9.

Inside a partition, frame n starts in the cycle in which its RX input register
holds the accepted sample rx(n). That cycle is phase 0, and the phase counts
the cycles that follow. The partition starts a frame only on ``rx_valid``, so
the schedule below holds whatever the spacing of samples, as long as it is at
least nine cycles.

.. list-table:: Partition schedule in frame n (continuous streaming)
   :header-rows: 1

   * - phase
     - unit
     - action
   * - 0
     - canceller
     - subtract register loads rx(n) - est(n) at the end of the phase
   * - 0
     - hist_mem
     - SRAM read of history word n+2-D
   * - 1
     - regressor
     - read word (or zero) enters tap 0, older taps shift
   * - 1
     - weight_bank
     - active bank takes a completed update, if one is waiting
   * - 1
     - adaptation
     - error capture for an update whose snapshot was in frame n-2
   * - 2
     - adaptation
     - tap snapshot in a snapshot frame, update start two frames later
   * - 2 to 9
     - fir_engine
     - multiply-accumulate issue for est(n+2), phase 9 being phase 0 of
       frame n+1
   * - 4
     - hist_mem
     - basis input register holds u(n-1)
   * - 5
     - hist_mem
     - SRAM write of u(n-1)
   * - 6 of frame n+1
     - fir_engine
     - estimate register loads est(n+2)

Because est(n+2) is loaded at phase 6 of frame n+1, after rx(n+1) has used
est(n+1) in phase 0, each estimate stays paired with its sample even when a
gap separates two frames.

Basis generation
----------------

For each sample the spine forms four third-order cross-antenna terms:

.. math::

   u_k = \mathrm{sat}_{16}\big(\mathrm{rnd}(p_k \cdot \overline{x_{(k+2) \mathrm{mod}\ 4}}, s)\big),
   \qquad
   p_k = \mathrm{sat}_{16}\big(\mathrm{rnd}(x_k \cdot x_{(k+1) \mathrm{mod}\ 4}, 15)\big)

``x_k`` is TX stream k (16-bit I and Q, Q15). Both complex products are exact
(33-bit components). ``rnd(v, s)`` adds ``2^(s-1)`` for s > 0 and shifts right
arithmetically by s. ``sat16`` clips to -32768..32767. s is the BASIS_SHIFT
field of the spine (0 to 31, reset 15). Two pipelined complex multipliers work
in series, each used four times per frame. Each 16 x 16 real product is split
over two pipeline stages (the halves of the multiplicand), so that no stage
holds more than one 18-bit add or half a multiplier. Term k is bits 32k+31 to
32k of ``basis_data``, with I in the upper half.

History memory and coarse delay
-------------------------------

Each partition writes every basis word into a 256-word circular buffer. Terms
0 and 1 are in one ``sram_256x64`` and terms 2 and 3 in the other, at the same
address. The write pointer ``wptr`` is the address of the next write, and the
fill count ``fill`` is the number of words written since reset, saturating at
511. Both are cleared by reset only.

A basis word held in the basis input register in cycle B is written in cycle
B+1, or in B+2 when B+1 is a read cycle. In continuous streaming the write is
in phase 5. The read of frame n is in phase 0 at address
``(wptr + 3 - D) mod 256``. The word read is replaced by zero when
``D - 3 > fill``, so memory that was never written since reset reaches neither
the FIR nor the adaptation. The read data is registered in the cycle after the
read, as tap 0 of the regressor.

With continuous streaming the read of frame n returns u(n+2-D), so

.. math::

   \mathrm{est}(n) = \sum_{m=0}^{M-1} \sum_{k=0}^{3} W_{k,m}\, u_k(n - D - m)

The coarse delay D is the DELAY field, from D_min = 4 to 256. D_min follows
from the schedule: u(j) is written in phase 5 of frame j+1, and the read of
frame n must find u(n+2-D) already written in an earlier frame. A change of D
takes effect at the next read, so for M-1 frames the regressor holds words of
both delays.

Each SRAM clock is gated inside ``sram_256x64`` to its read and write cycles
(2 of 9), because the macro's clock power alone, clocked every cycle, is 2.97 mW
against the 2.5 mW allowed for it in the IR analysis.

Regressor and FIR
-----------------

The regressor is a shift line of M basis words (taps m = 0 to M-1, tap 0 the
newest), M being the parameter ``TAPS`` (2 to 4). It shifts once per frame,
in phase 1.

The FIR forms the estimate from the 4M complex taps and the active weights
W (18-bit I and Q, Q3.14). It is folded over the frame on ceil(4M/9) complex
multiply-accumulate units, each a 16 x 18 complex multiply split over three
stages (half products, product, complex add) and an accumulator. Issue runs
from phase 2 to at most phase 9. The estimate is

.. math::

   \mathrm{est} = \mathrm{sat}_{16}\big(\mathrm{rnd}(\textstyle\sum W \cdot u, 14)\big)

on I and Q separately, with an exact sum.

Canceller
---------

The canceller subtracts the estimate from the partition's RX sample. The
residual ``e = rx - est`` is kept unsaturated (17-bit I and Q) as the
adaptation error, and ``clean_data = sat16(e)``.

Adaptation
----------

Schedule
~~~~~~~~

A frame counter counts accepted RX frames modulo 8 from reset or a clear. The
eighth frame after reset or a clear, and every eighth frame after it, is a
snapshot frame if ADAPT_EN is 1 and ``fill >= D + M`` in phase 0 of that
frame. In phase 2 of a snapshot frame s the adaptation copies all M taps (the
words that est(s+2) uses). In phase 1 of frame s+2 it captures e(s+2). Update u starts in phase 2
of frame s+2 and samples L, MU_SHIFT and DELTA then. It completes exactly
``C_U`` = 288 cycles later, whatever the frame spacing: from that cycle the
weight accumulator holds the new W. The active bank takes it at the end of
phase 1 of the first frame whose phase 1 is at or after completion. In
continuous streaming that is frame s+35, so the weights of a snapshot in frame
s are first used by the FIR job of frame s+35 and first reach est(s+37).
Updates start at least 72 cycles apart.

Algorithm
~~~~~~~~~

The raw weights W are the state, and each update applies a preconditioned
LMS step to them. With ``b_m`` the snapshot's tap m and
``x_m = conj(b_m) >>> 6`` on each component:

1. The Givens engine updates the stored 4 x 4 upper-triangular array R_s (real
   diagonal) with ``x_0`` and the forgetting factor 1 - 2^-L, so that
   ``R_s^H R_s`` follows the sum of ``b b^H``.
2. Forward substitution solves ``R_s^T z_m = x_m`` for each tap.
3. The orthogonal step is ``s_m = mu * e * z_m``, with ``mu = 2^-MU_SHIFT``,
   reduced further by the step normalization below.
4. Back substitution solves ``conj(R_s) d_m = s_m / 2``, and ``W_m += d_m``.

Holding W rather than orthogonal weights keeps W fixed when R moves under zero
error.

Givens engine
~~~~~~~~~~~~~

The QR array has four boundary cells and six internal cells, folded onto three
CORDIC pipelines: one vectoring and two rotation. Every entry of R and every
data value passed from one pass to the next is a 15-bit value from -16383 to
16383 on I and Q, saturated where it is formed. For row k, with ``x`` the data
row entering it:

1. Forgetting on every entry of row k, on each component: ``r' = r - f`` with
   ``f = r >>> (L+1)``, except that f is 1 when r is positive and
   ``r >>> (L+1)`` is 0.
2. phi_k: vectoring of ``x_k`` onto the real axis, giving ``a``.
3. theta_k: vectoring of ``(r'_kk, a)``, giving ``r_kk = max(out, DELTA)``.
4. For each j > k: rotation of ``x_j`` by phi_k, then rotation of the pairs
   ``(Re r'_kj, Re x_j)`` and ``(Im r'_kj, Im x_j)`` by theta_k. The first
   output of each pair is the new ``r_kj``, the second goes to row k+1.

The exception in the forgetting makes every nonzero entry move at least one
LSB toward zero, so that with zero input r_kk returns to DELTA and r_kj to 0
instead of stopping just below 2^(L+1). It costs only the carry-in of the
subtractor, which is cleared in that case.

A vectoring or rotation pass works on an 18-bit datapath with one guard bit
and has 20 stages:

.. list-table:: CORDIC pass
   :header-rows: 1

   * - stage
     - operation
   * - quadrant
     - both inputs are sign-extended to 18 bits and shifted left by one. If
       the first input is negative, both are negated and the quadrant bit
       is 1.
   * - micro-rotation i = 0 to 15
     - with ``(X, Y)`` the current pair, when ``Y >= 0`` (vectoring) or the
       stored direction bit is 1 (rotation): ``X + h_i(Y), Y - h_i(X)``,
       otherwise ``X - h_i(Y), Y + h_i(X)``
   * - gain correction, three stages
     - ``out = sat(gc(X))`` (vectoring), or ``sat(gc(X))`` and ``sat(gc(Y))``
       (rotation), with ``sat`` clipping to -16383..16383

The shifted operand is rounded: ``h_0(v) = v`` and
``h_i(v) = (v + 2^(i-1)) >>> i`` for i = 1 to 15. Bit i-1 of v is fed to the
carry-in of the stage's adder, inverted when the stage subtracts, so each
stage is still one sign decision and one 18-bit add. A truncating shift
would bias every magnitude up by several LSB per pass, and forgetting
integrates that bias over about 2^(L+1) updates.

The gain correction is

.. math::

   \mathrm{gc}(v) = (39797\,v + 2^{16}) \gg 17,
   \qquad 39797 = 2^{15} + 2^{13} - 2^{10} - 2^{7} - 2^{4} + 2^{2} + 2^{0}

The seven shifted copies of v and the half-LSB preload are summed exactly on a
34-bit word. The first stage compresses the eight rows to a sum and a carry
word in four levels of full adders, with no carry chain. The second adds the
low 17 bits and, side by side, both versions of the upper 17 bits (with and
without a carry in). The third selects the upper half by the low carry and
saturates. The three subtracted copies enter inverted, and their three ones
are part of the preload. The single shift by 17 removes the 16 fraction bits of the
constant and the guard bit. The constant is 39797 / 2^16 = 0.6072540 against
1/K = 0.6072529 (K = 1.6467603 after 16 micro-rotations), so the residual gain
g = 1.0000018 and ``|g - 1|`` is far below 2^-(L_max+3) = 2^-11.

Values are limited to 15 bits to make room for the guard bit. Two inputs of
16383 have a magnitude of 23,170, which the guard bit doubles and the CORDIC
gain raises to 76,300, inside the 18-bit range. With 16-bit values the same
growth already fills 18 bits, and the rounding error of the 16 micro-rotations
then reaches the output LSB directly.

.. list-table:: Accuracy of the pass and of R (``model/checks.py``)
   :header-rows: 1

   * - property
     - limit
     - model
   * - vectoring magnitude error, input phase in 1-degree steps
     - 2 LSB
     - 1.00 LSB
   * - R after one update against a float Givens update from the same R,
       with independent random terms, as in the model's check
     - 4 LSB
     - 3.5 LSB
   * - r_kk under constant input power, L = 2 and 8
     - 5%
     - 4.2%
   * - r_kk and r_kj after 20 x 2^L updates of zero input, L = 2, 6 and 8
     - DELTA and 0
     - DELTA and 0

Angles are never formed as numbers. The vectoring pipeline writes each angle's
17 direction bits (quadrant bit and 16 directions) into an angle store as they
are decided, and the rotation pipelines read them one stage at a time, one
cycle behind, so an angle drives as many rotations as its row needs (three for
phi_0, six for theta_0).

L ranges from 2 to 8 (L_max = 8). The steady r_kk is about rms(x) * 2^(L/2).
With the input shift of 6, a full-scale basis (rms 46341 per term) gives
``|x|`` of at most 724 and r_kk of about 11,600 at L_max, 3.0 dB below the
15-bit limit. The model reaches 11,780 with every term at a corner of the
16-bit range. Because r_kk is a 15-bit value, DELTA must be at most 16383. R
starts at DELTA * I after reset or a clear, and every r_kk is held at or above
DELTA, so the reciprocals used in substitution stay bounded. At reset R is 64 *
I, the reset value of DELTA. A DELTA write takes effect in updates that start
after it, and as the initial R at the next clear.

An update enters row 0 on the first cycle after its start whose number is a
multiple of 4, and its rows issue 45 cycles apart, so row k always issues its
vectoring in cycles congruent to k and its rotations in cycles congruent to
k+1 modulo 4. Two updates started at least 72 cycles apart, at any spacing,
therefore never meet on a pipeline, in the angle store or in the forgetting
unit. Row 3 completes about 170 cycles after entry while the next update
enters row 0 72 or more cycles later, so the rows of successive updates
interleave. Each row of update u is copied into an R bank for u when it
completes, with its reciprocal, and the substitutions of update u read only
that bank, so both use the one R of update u. Four R banks are needed,
because update u reads its bank until 283 cycles after its start while update
u+3 can write row 0 from 258 cycles. Four snapshot banks hold x_m of the
updates in flight.

Substitution, step and update arithmetic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The adaptation engine has one complex multiply-accumulate unit at M = 2 and two
at M = 3 or 4 (18 x 18 real products), and a reciprocal unit. The reciprocal
unit returns exactly ``rinv_k = floor(2^30 / r_kk)`` (Q = 30): it normalizes,
takes a table seed, runs Newton-Raphson and corrects the last unit, and it is
tested against the exact quotient for every r_kk from 16 to 16383. When row k
completes, the R bank stores with it the bit length ``l_k`` of r_kk (5 to 14)
and the mantissa ``g_k = rinv_k >>> (15 - l_k)``, which lies in 2^15 to 2^16
and so enters a multiplier as an 18-bit operand.

A complex MAC forms its four real products as radix-4 Booth rows, split into
two halves that are each compressed to a sum and a carry word in the first
stage. The second stage compresses the two products of each component and its
addend, and the third adds sum and carry, with the upper 18 bits added for
either carry out of the lower 19 bits and selected after. The sum is out
three cycles after the operands, and no stage holds a longer carry chain than
one 19-bit add.

The Givens engine is fed ``conj(b)``, so the array it stores satisfies
``R^H R = sum of b b^H / 4096`` (with forgetting), while the estimate
``sum W u`` needs the conjugate of that matrix. The R of the algorithm is
therefore the conjugate of the stored array. Forward substitution solves
``R_s^T z_m = x_m`` and back substitution ``conj(R_s) d_m = s_m / 2``, with R_s
the stored array, so each uses the stored entries and only the second
conjugates them. The other orientation converges to the same weights when the
four basis terms are uncorrelated, but loses about 25 dB of cancellation when
the transmit streams share a common component (table below).

.. list-table:: Formats (I and Q alike, all values two's complement)
   :header-rows: 1

   * - value
     - width
     - LSB
     - formed as
   * - x_mk
     - 11 bit (-512 to 512)
     - 1
     - ``conj(b_mk) >>> 6``
   * - forward accumulator
     - 36 bit
     - 2^-11
     - ``(x_mk << 11) - sum over i < k of r_ik z_mi``, exact
   * - forward numerator
     - 18 bit
     - 2^(l_k - 11)
     - ``sat18(accumulator >>> l_k)``
   * - z_mk
     - 18 bit (Q6.11)
     - 2^-11
     - ``sat18((numerator * g_k) >>> 15)``
   * - P
     - 40 bit, unsigned
     - 2^-22
     - sum of ``Re(z)^2 + Im(z)^2`` over all m and k, exact
   * - k_n
     - 5 bit
     -
     - ``max(0, bitlength(P) - 15 - MU_SHIFT)``
   * - s_mk
     - 18 bit (Q10.7)
     - 2^-7
     - ``sat18(rnd(e * z_mk, 4 + MU_SHIFT + k_n))``, complex product
   * - back accumulator
     - 36 bit
     - 2^-14
     - ``(s_mk << 6) - sum over j > k of conj(r_kj) d_mj``, exact
   * - back numerator
     - 18 bit
     - 2^(l_k - 14)
     - ``sat18(rnd(accumulator, l_k))``
   * - increment d_mk
     - 18 bit (Q3.14)
     - 2^-14
     - ``sat18(rnd(numerator * g_k, 15))``
   * - W_mk
     - 18 bit (Q3.14)
     - 2^-14
     - ``sat18(W_mk + d_mk)``

Here ``rnd(v, n) = (v + 2^(n-1)) >>> n``, formed by preloading the
accumulator with the half LSB. Every complex product and every accumulation
is exact before its single shift, and every multiplier operand is one of x, r,
z, e, d, a numerator or g_k, all of which are at most 18 bits wide. The
forward path truncates. The step, the back-substitution numerator and the
increment are rounded instead, because a truncated increment moves every
weight by about half an LSB per update, and at small steps the weights
settle far from the optimum (table below).

The multiply-accumulate work of an update runs in two windows, each shorter
than 72 cycles, so that the windows of successive updates never overlap. The
first, 148 to 202 cycles after row 0 entry on even cycles, forms z_mk for
every tap and accumulates P. The second, from 213 cycles on odd cycles, forms
k_n, the steps s_mk and the back substitution, k = 3 down to 0. All
increments are added to the weight accumulator in one cycle, 287 cycles after
the start, and the accumulator shows the new W from cycle 288.

The bound on P makes the real-valued step satisfy
``32 * mu * 2^-k_n * P < 1/4``, and the factor 32 * mu * 2^-k_n * P is the
part of e that the update removes from the estimate of its own snapshot
sample. Four further updates start before the first of them reaches the error
(frame s+37 against snapshots every eight frames), so a direction that several
snapshots share sees a delayed loop with a gain below 1/4, inside its
stability limit of 2 sin(pi/18) = 0.347. k_n follows P from snapshot to
snapshot. In the steady state of the runs below it is 0 for 46% of the
updates at L = 6, MU_SHIFT = 4 and for 96% at L = 8, MU_SHIFT = 4, and the
peaks of the basis shift the step by up to 4 or 5 more.

With R at DELTA * I after reset, M = 3, DELTA = 64, L = 6, MU_SHIFT = 2, a
newest tap ``b_0 = (4096, 0, 0, 0)`` and an older tap ``b_1 = (0, 4096, 0,
0)`` that R has not absorbed, the first update gives P = 6,314,240, k_n = 6,
and changes the estimate of that sample by 3083 for e = 16384. Without the
bound the same update saturates W_1,1, and the estimate of the same words
(56,069 before saturation) leaves the 16-bit range.

.. list-table:: Cancellation of the PIM (residual PIM below PIM, last quarter
   of 2,999 updates, TX at -15 dBFS, BASIS_SHIFT 9, PIM 40 dB above the RX
   noise, D = 5, DELTA = 64)
   :header-rows: 1

   * - M
     - L
     - MU_SHIFT
     - float
     - fixed point
   * - 3
     - 6
     - 2 / 3 / 4
     - 46.6 / 47.6 / 48.6 dB
     - 44.9 / 46.1 / 47.1 dB
   * - 3
     - 8
     - 2 / 3 / 4
     - 48.9 / 50.5 / 52.6 dB
     - 48.7 / 49.5 / 51.8 dB
   * - 2
     - 6
     - 3
     - 47.8 dB
     - 46.5 dB
   * - 4
     - 6 / 8
     - 3 / 4
     - 47.1 / 51.2 dB
     - 44.4 / 51.9 dB
   * - 3, correlated TX streams
     - 6
     - 3
     - 46.9 dB
     - 46.1 dB
   * - 3, other substitution orientation, correlated TX
     - 6
     - 3
     -
     - 22.1 dB
   * - 3, W path truncated instead of rounded
     - 6 / 6 / 8
     - 2 / 4 / 4
     -
     - 18.5 / 17.1 / 10.7 dB

``model/converge.py`` reproduces the float and fixed-point rows. The last two
rows were measured with an earlier model whose CORDIC shifts truncated, by
changing the orientation or the rounding by hand, and were not run again. The float
reference runs the same algorithm with exact Givens rotations, exact
substitutions and the same k_n.

Resets
------

``fabric_rst_n`` may be asserted at any instant and is released
synchronously to ``fabric_clk``, as AHB-Lite defines HRESETn. The bridge uses
it directly as a synchronous reset, because a release synchronizer would keep
the bridge in reset while the master already drives its first transfer. A
bridge flop that sees the assertion inside its setup time may take either
value at that edge, and the next edge resets it, since the reset lasts at
least 10 cycles. The bridge therefore loads the held address, direction and
write data at one edge and raises the request only at the next, so a request
is never raised on words that are partly loaded.

``core_rst_n`` asserts asynchronously into a two-flop reset synchronizer in
the spine, the only flops with an asynchronous clear. Its output goes through
a reset pipeline of equal depth to every core flop: two spine stages (the
second one copy for the spine and one for each partition, beside its pin
window), then one more register at each destination (inside each partition,
behind its ``core_rst_n`` port). Every core flop therefore leaves reset on the
same edge, and uses the reset synchronously, because ASAP7 scan flops have no
asynchronous reset. In ``scan_mode`` the synchronizer is bypassed by the port.

Every clock gate is forced open while its local reset is asserted (enable OR
reset), so gated banks are reset too.

.. list-table:: Reset timing
   :header-rows: 1

   * - item
     - value
   * - first rising ``core_clk`` edge that samples ``core_rst_n`` high
     - edge 1
   * - last edge at which core flops are held in reset
     - edge 5
   * - first cycle whose ``tx_valid`` and ``rx_valid`` are accepted
     - the cycle that ends at edge 6
   * - minimum ``core_rst_n`` low time
     - 24 ``core_clk`` cycles and 10 ``fabric_clk`` cycles, whichever is longer
   * - minimum ``fabric_rst_n`` low time
     - 10 ``fabric_clk`` cycles and 24 ``core_clk`` cycles, whichever is longer
   * - first AHB-Lite address phase accepted after ``fabric_rst_n``
     - the first ``fabric_clk`` edge that samples ``fabric_rst_n`` high

The minimum lengths cover the synchronizer and the reset pipeline, one gated
edge, and the round trip in which the other domain sees a request or an
acknowledge withdrawn (two synchronizer flops each way and one register at
each end). What each domain sees when the other is reset alone is in the
interface description.

Scan and clock gating
---------------------

Scan is full scan, with the reset synchronizer and the bridge synchronizers
left out. Chains never mix clock domains, so no lockup latches are needed, and
no chain ends on a synchronizer's first stage. Each partition has four chains
(``scan_in[3:0]``, ``scan_out[3:0]``). The spine has two core chains and one
fabric chain. Every chain has its own top port pair, nineteen in all.

ICG cells behind the ``clk_gate`` wrapper, with ``scan_en`` as test enable,
gate the regressor, the weight banks, the Givens and adaptation engines outside
their active windows, the register banks and each SRAM. SRAMs, clock gates and
synchronizers are used only through the wrappers ``sram_256x64``,
``clk_gate`` and ``sync_2ff``. The kit's behavioural model of
``fakeram_256x64`` ORs each write into the old word, so the project's own
model (``rtl/macros/fakeram_256x64.v``), with plain overwrite, stands as the
macro's model in every simulation.

Size and floorplan
------------------

The size parameter is TAPS (M), the number of memory taps per basis term,
legal from 2 to 4. The first synthesis counted 143,630 cells in the partition
at M = 3 and 103,509 at M = 2 (run record ``runs/first_synthesis.rst``), both
far above the estimate of 26,000, so M is 2, the legal value nearest to it.
Throughput does not depend on M. At M = 2 the FIR has one complex
multiply-accumulate unit and the adaptation engine one. The spine counts
14,579 cells.

The adders and multipliers map to simple ASAP7 gates (one 16-stage CORDIC
pipeline takes about 11,000 cells, one complex MAC about 10,500), which the
first estimates did not foresee. The planned size of the partition is
therefore corrected to 100,000 cells at M = 2, with nothing padded or cut.

.. list-table:: Planned and measured size
   :header-rows: 1

   * - level
     - first estimate
     - planned at M = 2
     - measured
   * - pimc_branch
     - 26,000
     - 100,000
     - 89,810 counted by sign-off on the frozen RTL, buffers and ties aside
       (97,722 synthesized)
   * - pimc_top, own cells
     - 14,000
     - 28,000
     - 14,579 synthesized
   * - whole design
     - about 118,000
     - about 428,000
     - about 374,000

The outline is fixed from the RTL freeze on. At the starting utilization of
54% it is 163.296 x 166.320 um (27,159 um2), and a late change must fit in it.

.. list-table:: Cells at M = 2, from the first synthesis
   :header-rows: 1

   * - unit
     - cells
   * - givens_engine (three CORDIC pipelines, angle store)
     - 37,600
   * - adapt_engine (substitution, step, schedule, weight accumulator)
     - 20,200
   * - complex MAC of the adaptation engine
     - 10,500
   * - r_bank, recip_unit, snapshot_bank
     - 8,700, 7,600, 4,800
   * - fir_engine
     - 9,900
   * - hist_mem, regressor, weight_bank, canceller, branch_regs, frame_ctrl
     - 4,100
   * - pimc_branch
     - 103,509 (14,100 um2, of which the SRAMs 1,380 um2)

The partition outline is derived from the synthesized netlist, with every flop
counted as its scan flop, at a starting utilization of 54%, where utilization
is standard-cell area plus macro area over core area. For the frozen netlist
it gives an outline of 163.296 x 166.320 um. In the R0 orientation the partition has three bands. The
east band, beside the pin edge, holds the port registers, canceller, FIR,
regressor, weight bank and register bank. The SRAM column holds both SRAMs,
flush with the north and south edges, their pins facing east (MY) toward the
FIR. The west band holds the Givens engine with its three CORDIC pipelines and
the adaptation engine. The SRAM read into the FIR stays east and the
vectoring-to-rotation handoff stays west. Partition pins are on M4 and M6 along
the east edge, grouped by interface, with the clock pin at the middle of the
edge.

.. list-table:: Top floorplan
   :header-rows: 1

   * - item
     - value
   * - die
     - 385.3 x 345.6 um
   * - u_branch0 and u_branch1
     - west of the spine, south and north, R0
   * - u_branch2 and u_branch3
     - east of the spine, south and north, MY
   * - spine
     - 52.3 um wide
   * - channel between the two partitions of one side
     - 4.1 um, blocked to cells
   * - south die pins, within the spine's span on M5 and M7
     - core_clk, core_rst_n, tx_*, rx_*, scan_* (300 pins)
   * - north die pins, within the spine's span on M5 and M7
     - fabric_clk, fabric_rst_n, ahb_*, clean_* (217 pins)

The spine must be at least 30 um wide, because 300 south pins need 28.8 um
of edge on M5 and M7 at two-track spacing. Its width of 52.3 um is set by the
area of basis generation, the TX stage and the sample strobes, which are
placed in the spine's south half beside the TX pins. ahb_bridge and cfg_bus
sit at the north end, and the basis and clean stream stages beside each
partition's pin window. Each partition's origin is on a 0.192 um grid, so
that its pins land on the top's M4 and M6 tracks in both orientations.

Register access across the spine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register bus has a register stage beside each partition's pin window, in
both directions. Each partition has its own stage (``u_cfg_stage0`` to
``u_cfg_stage3``), which holds the ``cfg_sel``, ``cfg_write``, ``cfg_addr``
and ``cfg_wdata`` registers that drive its pins and one register for its
``cfg_rdata``. The spine's own registers have the same stage inside
``cfg_bus``. With a single set of registers beside the bridge, each word had to
run up to about 170 um along the spine in one cycle. This took 410 to 480 ps of
the 904.2 ps cycle on the outbound words and 652 ps on ``cfg_rdata``, and the
flat path from a partition's ``cfg_rdata`` into the bridge's read hold
register missed setup by 8.3 ps at SS. The outbound registers load from the
same ``access_start`` decode as the shared set they replace, so a write
reaches a branch register in the same cycle as before. The return register
adds one core cycle to every read, on every page alike. Writes are
acknowledged at the same point as reads, so their acknowledge also comes one
core cycle later.

Clocks and insertion
--------------------

``core_clk`` enters at the spine's south end. The top's tree runs up the spine
and splits to the four partition clock pins at equal length. Insertion from
the ``core_clk`` port to every flop and SRAM clock pin is at most 595 ps. The
first split was at most 300 ps to the partition clock pins and 250 ps inside
the partition, with 45 ps left. The routed trees came out otherwise: 359.3 ps
at SS from the partition clock pin to its latest register, 186.2 ps from the
top's port to the partition pins, and 573.5 ps flat from the port to the
latest register (run records of the route repair and of the top).
The partition's tree spans a 163 um core with 18 gated branches, and the
spine's trunk is short, so the split is revised once from these trees to at
most 220 ps to the partition pins and 370 ps inside the partition, which
leaves 5 ps. The cap of 595 ps is unchanged, and a late change in the
partition must keep the flat insertion within it. The split holds only with
LVT clock buffers and clock gates and the clock wire RC of M5, because an RVT
tree of five buffers and a gate takes 275 to 350 ps inside the partition
alone. The flow therefore
builds trees of BUFx12 LVT buffers, swaps every clock gate to its LVT cell and
estimates clock wires on M5. Spine registers that exchange data with a
partition are balanced to the partition's internal arrival within 30 ps, so
boundary hold closes without a longer tree. ``fabric_clk`` has a small tree at
the north end.

Power
-----

The partition's grid has M1 and M2 followpins, vertical M5 and horizontal M6
straps and supply pins on M6. M5 straps across each SRAM join its M4 supply
pins. The top has vertical M7 straps (0.544 um every 5.4 um, alternating
rails) over the whole die, which land on the partitions' M6 straps in either
orientation, and an M8 and M9 mesh (1.6 um straps, 21.6 um per rail). M8 and
M9 carry power only. The static drop limit of 2.5% per rail is split as 0.5%
inside the partition and 2.0% from the top's sources to the partition pins,
because the drops of the two levels add. The top is fed at modeled bumps at
most 50 um apart for each rail, each given as the source points on the M9
straps under its pad. Each SRAM is taken at 2.5 mW in total, its Liberty power
plus an added macro power, an estimate because the SRAM views are abstract.

Timing budgets and port loads
-----------------------------

.. list-table::
   :header-rows: 1

   * - port group
     - func budget
     - shift budget
   * - top tx_*, rx_* inputs
     - 360 ps of 904.2
     - 3 ns of 10
   * - top clean_* outputs
     - 450 ps of 904.2
     - 3 ns of 10
   * - top ahb_* and the release of fabric_rst_n
     - 1015 ps of 2034.5
     - 3 ns of 10
   * - partition inputs and outputs
     - 361.7 ps (40%) of 904.2
     - 3 ns of 10

Minimum delays are 0, counted from the mean clock arrival at the registers.
Partition ports are registered at the pin edge, so each side starts with 40%
of the period; these budgets are revised once from flat timing. TX and RX are
also timed from a virtual clock with the front-end neighbours' insertion
against the block's propagated arrival, so that a tree shorter than the
neighbours' cannot hide a loss at the input. The clean outputs are timed
against the same clock, because a neighbour that samples them later than the
block's own mean arrival takes that difference out of their hold margin.

The neighbours are balanced at the insertion cap of 595 ps at SS. Their trees
are built of the same cells, so at another corner their insertion scales as
this block's own. Flat timing of the routed design gave 573.5 ps at SS and
360.1 ps at FF to the latest register, a ratio of 0.628, and the partition's
timing views give a mean arrival of 228.7 ps at TT against 305.1 ps at SS, a
ratio of 0.750.

.. list-table:: Neighbours' insertion on the radio clock
   :header-rows: 1

   * - corner
     - latency
   * - SS
     - 595 ps
   * - TT
     - 446 ps (595 x 0.750)
   * - FF
     - 374 ps (595 x 0.628)

With one fixed 595 ps, a neighbour at FF would launch about 220 ps later than
it does, which gave every TX and RX input that much hold margin that the
radio does not give. The 360 ps input budget stays counted from the mean
arrival at the registers. The flow times both corners in one session with one
SDC, so it takes the SS figure for the launch of TX and RX, and captures the
clean outputs on a clock of its own with the SS figure for setup and the FF
figure for hold. Sign-off and flat timing take each corner's own.

Every input is driven by a BUFx4 RVT cell, a mid-size driver such as a
neighbour's output stage. A top output sees 7.4 fF, the input of such a
buffer (0.51 fF at SS) behind 40 um of M5 at 0.172 fF/um. A partition output
sees 4.5 fF, one spine register or buffer input (about 0.6 fF) behind up to
20 um of M4 or M6 at 0.19 fF/um.

RVT is the base flavour. LVT serves the clock tree and clock gates and the
paths that timing repair selects. SLVT is not used so far and must stay under
32% of cells.

Implementation status
---------------------

What the runs have closed and what stays open, by item (run records in ``runs/``; the README's
table gives each target against its run).

.. list-table::
   :header-rows: 1

   * - item
     - status
   * - partition, every sign-off check
     - closed: SIGNOFF PASS pimc_branch in closing run 4 (setup +12.1 ps at SS, hold +9.4 ps at
       FF, clock-pin slew 53.6 ps, no routing marker, DRC and LVS clean), with every figure of
       closing run 2
   * - partition input hold against the sign-off's extraction, register bus stages,
       radio-referenced TX and RX latency per corner, partition clock latency (revised split)
     - closed on closing run 2's and rebuild 3's partition figures, which closing run 4 repeats
   * - top setup and hold, ``clean_*`` hold at the front end's capture clock, clock checks
       (port-register spread, clock-pin slew), electrical
     - met on top run 6 (closing run 4): setup +21.9 ps at SS, hold +2.0 ps at FF on
       ``clean_data[25]`` at the front end's capture clock, spread 29.3 ps against 45.2 ps
   * - top routing, DRC, LVS, IR, levels
     - passed on top run 6: no routing marker after the first mending round, DRC 0 violations,
       LVS, IR (top 1.514%) and the levels check on closing run 4's partition
   * - top, every sign-off check
     - closed on top run 6: SIGNOFF PASS pimc_top, 29 passed
   * - closing run (one ``make signoff`` from an empty build folder)
     - closed: closing run 4 built both levels from an empty build folder (the partition by
       ``make branch-views``, then ``make signoff`` in the same folder) to both verdicts and the own
       checks
   * - flat timing and insertion
     - met on closing run 4: setup +18.5 ps at SS, hold +2.0 ps at FF, insertion 544.7 ps at SS
       against 595 ps
   * - late change (ECO)
     - open, outside ``make signoff`` and CI: its scripts run at commit 0c0d64a, where its
       detailed route was clean and its repair on its own extraction held at -191.6 ps at SS on
       the floor registers' paths (runs/eco_stage_trials.rst); its final database, sign-off,
       hand-off and release are still to come

Late change: weight leakage
---------------------------

The ECO design adds a programmable leak to the weight update. At every update
each weight first loses a power-of-two fraction of its value and then takes
the LMS increment, so a weight that the error no longer supports decays toward
zero instead of holding its last value. The fraction is 2^-LEAK_SHIFT, set by
the WEIGHT_LEAK register at offset 0x014 of each branch page, which is
reserved in the frozen design. LEAK_SHIFT resets to 0, which turns the leak
off, and the ECO design then gives exactly the frozen design's outputs.

The change is applied as an ECO on the frozen ``pimc_branch`` database. The
frozen RTL, testbench, cases and model stay as they are. The reference model
of the ECO design is the frozen model with ``eco/model.patch`` applied.

Field
~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - bits
     - 4:0 of WEIGHT_LEAK, bits 31:5 read zero and ignore writes
   * - range
     - 0 to 17, where 0 is no leak
   * - write with bits 4:0 from 18 to 31
     - stores 17 (a write of 50 stores 17, one of 32 stores 0)
   * - reset
     - 0
   * - read
     - the stored value, after the clamp

Weights are 18 bits wide, so at 17 only a weight of -131072 still leaks (by
one LSB), and five bits cover the range.

Arithmetic
~~~~~~~~~~

With W_mk the accumulator before the update (the result of the previous
update) and d_mk the increment of the update, each component of every weight
becomes

.. math::

   W_{mk} \leftarrow \mathrm{sat}_{18}\big(W_{mk} - \mathrm{lz}(W_{mk}) + d_{mk}\big)

``lz(w)`` is w / 2^LEAK_SHIFT rounded toward zero, which is
``w >>> LEAK_SHIFT`` for w >= 0 and ``-((-w) >>> LEAK_SHIFT)`` for w < 0, and
it is 0 when LEAK_SHIFT is 0. The leak is taken from W before the increment is
added, and I and Q are treated separately. Because ``|lz(w)|`` is at most
``|w| / 2``, ``W - lz(W)`` always fits in 18 bits, and the saturation of the
sum is the one the frozen design already applies.

Rounding toward zero makes positive and negative weights leak alike. An
arithmetic shift alone would round toward minus infinity and take negative
weights down to zero while positive ones stop below 2^LEAK_SHIFT, a bias that
the estimate would carry. A weight smaller than 2^LEAK_SHIFT in magnitude does
not leak at all, so with zero error every weight stops within
2^LEAK_SHIFT - 1 of zero.

.. list-table:: W after one update with zero increment
   :header-rows: 1

   * - W before
     - LEAK_SHIFT 1
     - 2
     - 3
     - 4
     - 17
   * - 5
     - 3
     - 4
     - 5
     - 5
     - 5
   * - -5
     - -3
     - -4
     - -5
     - -5
     - -5
   * - 16384
     - 8192
     - 12288
     - 14336
     - 15360
     - 16384
   * - -16384
     - -8192
     - -12288
     - -14336
     - -15360
     - -16384
   * - 131071
     - 65536
     - 98304
     - 114688
     - 122880
     - 131071
   * - -131072
     - -65536
     - -98304
     - -114688
     - -122880
     - -131071

In the ``workload`` case every weight stays below 2^12 in magnitude, so
LEAK_SHIFT from 12 to 17 leaves its output unchanged. Smaller shifts cost
cancellation, because the leak of a converged weight then outweighs its
increment.

.. list-table:: PIM suppression of the ``workload`` case, last 500 samples,
   LEAK_SHIFT written with the case's configuration
   :header-rows: 1

   * - LEAK_SHIFT
     - branch 0
     - branch 1
     - branch 2
     - branch 3
   * - 0, 12 to 17
     - 43.5 dB
     - 39.2 dB
     - 33.4 dB
     - 41.2 dB
   * - 8
     - 16.0 dB
     - 16.7 dB
     - 17.1 dB
     - 17.4 dB
   * - 4
     - 2.0 dB
     - 2.4 dB
     - 2.7 dB
     - 2.7 dB
   * - 1
     - 0.2 dB
     - 0.3 dB
     - 0.4 dB
     - 0.3 dB

Timing and resets
~~~~~~~~~~~~~~~~~

LEAK_SHIFT is sampled at the start of each update, in phase 2 of frame s+2 for
a snapshot in frame s, together with L, MU_SHIFT and DELTA, and each of the
four update slots keeps its own copy. The leaked weight is formed in cycle 286
and takes the increment in the accumulator cycle, 287 cycles after the start,
so the new W shows from cycle 288 as before and an update in progress always
uses one LEAK_SHIFT. A
write that the register holds in phase 2 of a start frame, stored at the edge
that ends phase 1 or earlier, is used by the update that starts there. One
stored at the edge that ends phase 2 is not. A later write is first used by the next update, at
least 72 cycles on. In continuous streaming a write made for frame f (landing
in phases 3 to 7 of frame f-1) first changes est(f0+35), where f0 is the start
frame of the first update in or after frame f.

A core reset clears LEAK_SHIFT to 0 with every other core register. A CLEAR
leaves it, as it leaves L, MU_SHIFT and DELTA, and drops the sampled copies
with the updates in flight. A fabric reset alone leaves it, because the
register is in the core domain. A CLEAR or a core reset in any of cycles 284
to 287 of an update ends it with every weight at 0: before cycle 287 it keeps
``finish`` low, and in cycle 287 the clear takes precedence over the write, as
in the frozen design. The floor, carry and leaked-weight registers have no
reset and are written again in cycles 285 and 286 of every update before cycle
287 reads them, so a stale value is never used.

Implementation
~~~~~~~~~~~~~~

The field is a 5-bit register in ``branch_regs`` with its clamp and read path.
The spine needs no change, because ``cfg_addr[5:0]`` already reaches offset
0x014. In ``adapt_engine`` the leak joins the weight accumulator, which adds
the increments of all taps and terms in the cycle in which ``finish`` is high.
The slot copies are loaded beside ``mu`` in the start cycle, and the
accumulator path is split as follows.

.. list-table:: Leak steps of one update, in cycles from its start
   :header-rows: 1

   * - cycle
     - step
   * - 0
     - the slot's copy of LEAK_SHIFT is loaded
   * - 284
     - the copy moves into one 5-bit register beside the accumulator
   * - 285
     - every weight component registers its floor term ``W >>> LEAK_SHIFT``
       (17 bits, zero when LEAK_SHIFT is 0) and a carry bit, which is 0 when
       W is negative and a one is shifted out, and 1 otherwise
   * - 286
     - every weight component registers its leaked weight ``W - lz(W)``, the
       sum of W, the inverted floor term and the carry bit (18 bits, with no
       saturation, since it has the sign of W and no larger magnitude)
   * - 287
     - the accumulator adds the leaked weight and d_mk through the frozen
       adder and its saturation

A weight component is the I or the Q part of one weight, 16 of them at M = 2.
W is stable in cycles 284 to 286, because updates start at least 72 cycles
apart, so the previous update wrote it by cycle 215 of this one. The shift and the subtraction are kept out of the
accumulator cycle, whose add and saturation stay those of the frozen design
with the leaked weight in the place of W. The frozen accumulator meets
904.2 ps at SS with about 40 ps to spare (flow extraction of the frozen
partition). A first version of this plan added W, the inverted floor term and
d_mk through one carry-save level in the accumulator cycle, estimated at one
full-adder level (about 50 ps); its copied cones came out 20 cells deep
against the frozen 13, and the path missed by 340.7 ps after the ECO's design
repair at placement (runs/eco_stage_trials.rst). The paths into the floor and
leaked-weight registers each have a full cycle, and no timing exception is
added.

The ECO was first estimated at about 4,600 cells and 460 um2 with its repair
buffers, from a synthesis of the accumulator alone with and without the leak.
The stage's comparison of the whole partition's netlists gives the measured
size: 6,338 cells copied from the new netlist and 608 added registers and
gates, against 2,420 frozen cells left dead and removed (``eco-plan``), before
the isolation buffers, the clock tree and the repair. Of the registers, 5 hold
the field, 25 the slot copies and the update's register, 288 the floor terms
and carry bits and 288 the leaked weights of the 16 weight components. The
first estimate counted neither the cones that the partition's synthesis
restructures around the change nor the leaked-weight registers.

The new cells are first placed beside the cells they connect to, those of the
weight update inside its band, and the global placer then spreads them with
every unchanged cell locked, so that each 1.3 um bin takes new cells on at most
30% of the area its frozen cells leave free. Placed by that first step alone,
the copies packed the band and the room between the SRAMs to three quarters,
and the global route overflowed there (``runs/eco_stage_trials.rst``). Every
frozen data net that new cells read beside frozen loads, a port included,
drives the new cells through a buffer of its own, so that the frozen nets keep
their loads and the repair touches new nets alone. Clock nets are left out,
and so are nets whose frozen loads were all in the removed cones (the
increment registers' outputs), which feed the new cells directly. The new flops are scan flops and are stitched into the
partition's existing chains.

The floor registers and the leaked-weight registers are clocked by two new
gates beside ``u_weight_gate``, enabled in cycles 285 and 286, while reset is
asserted and, through their test enable, in scan shift, like every gate. Both
take ``u_weight_gate``'s size and clock net, and each drives one root buffer
with a leaf buffer for each cluster of up to 40 registers. Where the new
registers come out later than the weight accumulator's, the gate takes the
net up ``u_weight_gate``'s clock path that is earlier by that much. The new
registers must stay within the partition's share of 370 ps, and the flat
insertion within 595 ps. The 30 new registers of the ungated and bank leaves,
and the two gates, add loads to frozen clock nets, so the frozen registers'
arrivals move slightly. The ECO's sign-off lists them under its frozen clock
tree, and flat timing of the ECO netlists reads every arrival again. The slot copies and the 5-bit register join the
ungated leaves that clock ``mu``, and the field joins the register bank's
gated clock.

The outline (163.296 x 166.320 um), every signal pin and its place on M4 and
M6, the supply pins and the grid stay as they are. The partition's abstract is
therefore unchanged, and the top keeps its floorplan, its four instances and
its routing. The timing views are written again from the ECO database, and
because every port stays registered at the pin edge, the port timing must
still meet the frozen views' budgets.

The ECO design is verified against the patched model. With WEIGHT_LEAK at its
reset value that model gives exactly the outputs of every case in
``tests/cases``.
