Goldfield-PIMC interface
========================

This is the view of the block at its ports and registers. The timing of the
sample streams and the arithmetic behind them are in the specification
(plan.rst). Stream k of a 128-bit bus is bits 32k+31 to 32k, with I in the
upper 16 bits. All samples are two's complement.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - core_clk
     - in
     - 1
     -
     - core clock, 1105.92 MHz
   * - core_rst_n
     - in
     - 1
     - async
     - core reset, low active, asserted asynchronously
   * - fabric_clk
     - in
     - 1
     -
     - AHB-Lite clock, 491.52 MHz, asynchronous to core_clk
   * - fabric_rst_n
     - in
     - 1
     - fabric_clk
     - AHB-Lite HRESETn, asserted at any instant, released synchronously
   * - tx_valid
     - in
     - 1
     - core_clk
     - TX sample strobe
   * - tx_data
     - in
     - 128
     - core_clk
     - four TX streams x0 to x3
   * - rx_valid
     - in
     - 1
     - core_clk
     - RX sample strobe, asserted with tx_valid
   * - rx_data
     - in
     - 128
     - core_clk
     - four RX streams, stream k to branch k
   * - clean_valid
     - out
     - 1
     - core_clk
     - cleaned sample strobe, 6 cycles after rx_valid
   * - clean_data
     - out
     - 128
     - core_clk
     - four cleaned RX streams
   * - ahb_hsel, ahb_haddr[11:0], ahb_htrans[1:0], ahb_hwrite, ahb_hsize[2:0], ahb_hwdata[31:0], ahb_hready
     - in
     -
     - fabric_clk
     - AHB-Lite slave inputs
   * - ahb_hreadyout, ahb_hresp, ahb_hrdata[31:0]
     - out
     -
     - fabric_clk
     - AHB-Lite slave outputs
   * - scan_mode
     - in
     - 1
     - static
     - 1 in scan shift and capture, 0 in function
   * - scan_en
     - in
     - 1
     - static
     - scan shift enable and clock-gate test enable
   * - scan_in[18:0], scan_out[18:0]
     - in, out
     - 19
     - core_clk or fabric_clk
     - chain i: 0 and 1 spine core, 2 spine fabric, 3 + 4k + c partition k
       chain c

Partition ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - core_clk
     - in
     - 1
     - core clock
   * - core_rst_n
     - in
     - 1
     - core reset from the spine's reset pipeline, low active, synchronous
   * - scan_en
     - in
     - 1
     - scan shift enable and clock-gate test enable
   * - scan_in[3:0], scan_out[3:0]
     - in, out
     - 4
     - four core chains
   * - basis_valid, basis_data[127:0]
     - in
     - 129
     - basis word, 14 cycles after the top's tx_valid
   * - rx_valid, rx_data[31:0]
     - in
     - 33
     - the branch's RX stream, 1 cycle after the top's rx_valid
   * - clean_valid, clean_data[31:0]
     - out
     - 33
     - cleaned RX, 3 cycles after rx_valid at the partition port
   * - cfg_sel, cfg_write, cfg_addr[5:0], cfg_wdata[31:0]
     - in
     - 40
     - register access, one cycle per access, at least 17 cycles apart
   * - cfg_rdata[31:0]
     - out
     - 32
     - read data two cycles after cfg_sel, zero otherwise

Every partition input is registered at the pin edge and every output comes
from a register.

Streams
-------

A ``tx_valid`` is accepted when it comes at least nine cycles after the
previously accepted one, and likewise ``rx_valid``. An earlier strobe is
dropped and sets TX_OVERRUN or RX_OVERRUN. An accepted strobe of one kind
without an accepted strobe of the other in the same cycle sets ALIGN_ERROR.
Such an RX sample is still cleaned, with the estimate that the partition holds
at the time. Such a TX sample still enters the history. ``clean_valid`` is
asserted exactly 6 cycles after each accepted ``rx_valid``, and never
otherwise.

With ``tx_valid`` and ``rx_valid`` together every nine cycles, branch k gives

.. math::

   \mathrm{clean}_k(n) = \mathrm{sat}_{16}\big(\mathrm{rx}_k(n) - \mathrm{est}_k(n)\big)

with est as in the specification, and the first sample accepted after reset is
sample 0. est(0) and est(1) are zero. After a gap of 15 or more cycles the
history read, which follows the write pointer, returns a newer word than in
continuous streaming, so the relation above holds from the M-th frame after
the gap.

Register access
---------------

The AHB-Lite slave decodes a 4 KB window on ``ahb_haddr[11:0]``. A transfer is
selected when ``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready`` are 1 in its
address phase. Only word transfers are legal: ``ahb_hsize`` must be 2 and
``ahb_haddr[1:0]`` must be 0. Page 0 (0x000 to 0x0FF) holds the spine
registers and page k+1 (0x100 * (k+1)) those of branch k. Pages 5 to 15 are
unmapped.

Every legal transfer crosses to ``core_clk`` by a four-phase request and
acknowledge handshake. ``ahb_hreadyout`` stays low in the data phase until the
acknowledge returns, so transfers complete in bus order, and a write has taken
effect in the core before the next transfer starts. Read data is returned in
the last cycle of the data phase. A read returns the register as it stands in
the cycle after its select.

.. list-table:: Responses
   :header-rows: 1

   * - case
     - response
     - effect
   * - legal transfer to a register
     - OKAY after the crossing
     - read or write
   * - unmapped page or unmapped offset in a page
     - OKAY after the crossing
     - reads zero, write ignored
   * - read-only field written
     - OKAY after the crossing
     - write to that field ignored
   * - ``ahb_hsize`` not 2, or ``ahb_haddr[1:0]`` not 0
     - ERROR, two cycles, no crossing
     - none
   * - core domain not ready, ``core_active_seen`` low in the bridge
     - ERROR, two cycles, no crossing
     - none
   * - IDLE or BUSY transfer
     - OKAY, zero wait states
     - none

An ERROR response takes two cycles, ``ahb_hresp`` high with
``ahb_hreadyout`` low, then both high.

.. list-table:: Access latency, counted from the first ``fabric_clk`` edge of
   the data phase
   :header-rows: 1

   * - quantity
     - value
   * - write, until a branch register holds the new value
     - 9 to 10 core cycles
   * - write, until a spine register holds the new value
     - 8 to 9 core cycles
   * - read, until the bridge holds the read word
     - 11 to 12 core cycles
   * - read, until ``ahb_hrdata`` is sampled by the master
     - 8 to 9 fabric cycles
   * - data phase of an isolated read or write
     - 8 to 9 fabric cycles
   * - transfer issued right behind any transfer
     - 9 to 11 fabric cycles
   * - transfer issued one IDLE cycle after the previous data phase
     - 8 to 10 fabric cycles

Core cycles are counted as ``core_clk`` edges after the first data-phase edge.
The phase of an access is the time from that edge to the next ``core_clk``
edge, more than 0 and at most 904.2 ps. In RTL both edges are taken at the
clock ports. The held words are loaded on the first ``fabric_clk`` edge after
the start, 2.25 core periods after it, and the request is raised on the next,
4.5 core periods after the start. When the phase is at most half a core
period (452.1 ps), the core edge that would sample the request comes at or
just before it, so an isolated access takes the upper value of each core
count. At a larger phase it takes the lower value.
The acknowledge is then raised 11 core periods plus the phase after the start,
or 10 plus the phase at the larger phases. Nine core periods equal four fabric
periods, so a ``fabric_clk`` edge falls at 11.25 core periods, and an isolated
access takes the upper value of each fabric count at a phase above a quarter
core period (226 ps) and up to 452.1 ps, and the lower value otherwise. In RTL
the rule is exact away from the two boundaries.

On a netlist the phase is taken where the two clocks reach the bridge's
registers. Each clock arrives there later than at its port by its insertion,
so this phase is that at the ports plus the difference of the two insertions,
about 350 ps at SS and 220 ps at FF in the last routed top. Each crossing adds
the delay of its launching register and wire and the setup time of the
synchronizer, about 160 ps at SS, which moves the boundary at 452.1 ps later
and the one at 226 ps earlier. An access whose phase lies within 200 ps of
either boundary may therefore take either value of each range. Near 226 ps
only the fabric cycle counts change. A late resolution of a synchronizer's
first stage acts in the same way and gives the upper value, never more.

In the table a transfer is a read or write that crosses. ERROR responses and
IDLE and BUSY transfers do not cross and leave the handshake as it was. A
transfer issued right behind another first waits for the handshake of the
previous one to return to idle, which raises its request one or two fabric
cycles late, and its length depends on the phase of the previous data phase's
last edge. The handshake has returned to idle, in every phase, two fabric
cycles after the previous data phase ends. A transfer whose address phase
follows two or more IDLE cycles is therefore isolated.

In the core an access starts as soon as the request comes out of its two-flop
synchronizer. A partition sees ``cfg_sel`` in the next cycle, core edge 7 or
8, and the spine's registers see their select at the same edge. A branch
register holds the written value two cycles after ``cfg_sel``, a spine
register one cycle after its select. The read word of every page is registered
once more beside its partition, or in the spine's own stage, on its way back.
The bridge captures it four cycles after ``cfg_sel``, two cycles after the
partition drives it on ``cfg_rdata``. Writes are acknowledged at the same point
as reads.

The bridge holds the read word in ``rdata_hold``, a register without reset,
loaded at the acknowledge of each access. A transfer whose acknowledge the
bridge has seen ends with OKAY, whatever the core's reset state. The core
reset reaches the bridge on the fourth ``core_clk`` edge after
``core_rst_n`` falls and withdraws the acknowledge there. A read acknowledged
three or more core cycles before that edge therefore ends with OKAY and returns
its word. A read acknowledged one or two cycles before it ends with OKAY and
its word or with ERROR, depending on whether a ``fabric_clk`` edge samples the
acknowledge. A read not yet acknowledged ends with ERROR.

The bridge sees the core domain ready through ``core_active_seen``, the output
of the two-flop synchronizer ``u_core_active_sync`` on the core's
``core_active`` flag. The core clears ``core_active`` while its reset is
asserted, and sets it on the first ``core_clk`` edge out of reset (edge 6 after
``core_rst_n`` rises) when the request is low. The first address phase that
the bridge accepts is sampled on the fifth or sixth ``fabric_clk`` edge after
``core_rst_n`` rises, depending on the phase. Earlier transfers get ERROR.

A partition's ``cfg_sel`` and ``cfg_write`` are high for one cycle per access
to its page, while ``cfg_addr`` and ``cfg_wdata`` are loaded at the start of
each such access and held. ``ahb_hrdata`` is zero outside the last data-phase
cycle of a read.

Spine registers (page 0)
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - bits
     - access
     - reset
     - description
   * - 0x000
     - ID
     - 31:0
     - RO
     - 0x50494D43
     - identification
   * - 0x004
     - CONFIG
     - 7:0
     - RO
     - TAPS
     - memory taps per basis term (M)
   * - 0x008
     - BASIS_CTRL
     - 4:0
     - RW
     - 15
     - BASIS_SHIFT, the basis right shift s
   * - 0x00C
     - STATUS
     - 2:0
     - RW1C
     - 0
     - bit 0 TX_OVERRUN, bit 1 RX_OVERRUN, bit 2 ALIGN_ERROR, sticky, each
       cleared by writing 1; a flag is set at the end of cycle T+1 of its
       strobe

Branch registers (page k+1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - bits
     - access
     - reset
     - description
   * - 0x000
     - CTRL
     - 0
     - RW
     - 0
     - ADAPT_EN, snapshots are taken while 1
   * - 0x000
     - CTRL
     - 1
     - WO
     - 0
     - CLEAR, writing 1 clears the adaptation, reads 0
   * - 0x004
     - DELAY
     - 8:0
     - RW
     - 4
     - coarse delay D, a write is clamped to 4 to 256
   * - 0x008
     - ADAPT
     - 3:0
     - RW
     - 6
     - L, forgetting factor 1 - 2^-L, a write is clamped to 2 to 8
   * - 0x008
     - ADAPT
     - 11:8
     - RW
     - 4
     - MU_SHIFT, mu = 2^-MU_SHIFT
   * - 0x00C
     - DELTA
     - 14:0
     - RW
     - 64
     - DELTA, initial and least r_kk, a write is clamped to 16 to 16383
   * - 0x010
     - STATUS
     - 15:0
     - RO
     - 0
     - UPDATES, updates completed since reset or a clear, modulo 65536
   * - 0x014
     - reserved
     -
     -
     - 0
     - reads zero, writes ignored (WEIGHT_LEAK in the ECO design, below)
   * - 0x080 + 8(4m + k)
     - W_I
     - 17:0
     - RO
     - 0
     - active weight W_k,m, I, sign-extended to 32 bits
   * - 0x084 + 8(4m + k)
     - W_Q
     - 17:0
     - RO
     - 0
     - active weight W_k,m, Q, sign-extended to 32 bits

Offsets not listed, and weight offsets with m >= M, read zero and ignore
writes, so a register can later be added in a branch page with no spine change.
Clamps act on the field's own bits (writing 0x204 to DELAY gives 4). W_I and
W_Q read zero from a CLEAR on, while the FIR finishes its job on the old bank.

Branch register of the ECO design
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO design of the partition uses offset 0x014 of each branch page, which
is reserved in the frozen design. Every other register is as listed above.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - bits
     - access
     - reset
     - description
   * - 0x014
     - WEIGHT_LEAK
     - 4:0
     - RW
     - 0
     - LEAK_SHIFT, each update first takes W / 2^LEAK_SHIFT, rounded toward
       zero, from every weight, 0 is no leak. Bits 4:0 of a write are stored,
       clamped to 17 (a write of 50 stores 17, one of 32 stores 0)

A read returns the stored value. LEAK_SHIFT is sampled at the start of each
update, like L, MU_SHIFT and DELTA, so a write is first used by the first
update in whose start cycle (phase 2 of its start frame) the register already
holds the value. A write stored at the edge that ends phase 1 is used by an
update starting in that frame, one stored at the edge that ends phase 2 is
not, and an update already running never sees it. A core reset clears it, while a CLEAR or a fabric reset alone
leaves it. The arithmetic and its timing are in the specification.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - DELAY written while samples flow
     - taken by the next frame's read, in phase 0, so the regressor holds
       words of both delays for M-1 frames
   * - L, MU_SHIFT or DELTA written during an update
     - the update in progress keeps the values it sampled at its start, the
       next update takes the new ones
   * - CLEAR written during an update
     - every update in flight, and a snapshot waiting for its error, is
       abandoned and its weights are never used. R returns to DELTA * I, and
       the weight accumulator, UPDATES and the frame counter to zero, in the
       cycle after the write. The active bank is zeroed at the end of phase 1
       of the next frame, where banks always change, so the FIR job already
       running keeps the old weights. History and fill are kept. A frame
       whose phase 0 is at most two cycles after cfg_sel is not counted
       after the CLEAR
   * - ADAPT_EN cleared during an update
     - updates already started, and a snapshot waiting for its error,
       complete. No new snapshot is taken
   * - BASIS_SHIFT written while samples flow
     - each TX sample takes the value held in cycle T+3 (spine latency
       table), so a sample accepted up to two cycles before the write lands
       already takes the new value
   * - weight read while the active bank switches
     - the read returns the bank in force in the cycle of the read, old or
       new, never a mix of I from one and Q from the other within one word
   * - STATUS write of 1 in the cycle a flag is set
     - the flag stays set
   * - rx_valid without tx_valid
     - cleaned with the estimate then held, ALIGN_ERROR set, history not
       advanced
   * - tx_valid without rx_valid
     - basis written to history, no cleaned sample, ALIGN_ERROR set
   * - read and write of the history memory in one cycle
     - cannot happen in continuous streaming. Otherwise the read keeps its
       cycle and the write moves one cycle later

Resets seen from the other domain
---------------------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - ``fabric_rst_n`` asserted while a transfer is in the crossing
     - the transfer is abandoned at the bus. A write reaches its register
       either exactly as issued or not at all, because the held address and
       data are not reset, are loaded one ``fabric_clk`` edge before the
       request is raised and stay stable until the core has seen the request
       withdrawn. An assertion inside the setup time of the edge that raises
       the request may let it rise for one ``fabric_clk`` cycle, with the
       words whole. The core domain keeps running
   * - ``core_rst_n`` asserted while a transfer is in the crossing
     - a transfer whose acknowledge the bridge has seen ends with OKAY, a
       read with its word, which is held in a register without reset. Any
       other transfer ends with ERROR once the bridge sees the core reset. The
       read word stays stable until the bridge has seen the acknowledge
       withdrawn, so an OKAY read never returns cleared data
   * - any transfer while the core is in reset
     - ERROR, no effect
   * - ``core_rst_n`` alone
     - samples, history fill, adaptation and all core registers return to
       reset. The bridge stays usable and answers ERROR until it sees the core
       ready, from the fifth or sixth ``fabric_clk`` edge after ``core_rst_n``
       rises. Every core flop is reset on the fourth ``core_clk`` edge after
       ``core_rst_n`` falls, and a sample whose clean_valid would come at that
       edge or later is lost
   * - ``fabric_rst_n`` alone
     - the datapath and the registers keep running and keep their values
