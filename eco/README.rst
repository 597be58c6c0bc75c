ECO patches
===========

This folder holds the changes of the ECO design of ``pimc_branch`` as patches
against the frozen files, which stay unchanged. Each patch is applied with
``patch -p1`` to a copy of the repository under ``build/``, from the root of
that copy, in this order.

.. list-table::
   :header-rows: 1

   * - patch
     - contents
   * - ``model.patch``
     - the WEIGHT_LEAK weight leak in the reference model of ``model/``
   * - ``rtl.patch``
     - LEAK_SHIFT in ``branch_regs`` and the leak in the weight accumulator
       of ``adapt_engine``
   * - ``tests.patch``
     - the bench's register view of WEIGHT_LEAK and the leak runs, the
       adaptation engine's unit checks with the leak, and the cases that the
       patched model writes for them (``model/gen_vectors.py``)

With all three applied, the 32 bench runs of the ECO design pass. The frozen
bench's ``regs`` run writes all ones to 0x014 and expects it to read zero, so
on the ECO design it passes only with ``tests.patch``, which gives the field's
clamped read-back of 17.

Database stage
--------------

The change is built on the frozen, routed ``pimc_branch`` database, whose
outline, pins and abstract stay as they are. ``make -f flow/eco.mk eco`` runs
the stage from ``build/flow/results/asap7/pimc_branch/repair`` (``ECO_FROZEN``)
into ``build/eco`` (``ECO_BUILD``), on eight threads. Each step keeps a content
stamp of what it reads, so a step is redone only when its inputs change, and
every later step follows it.

.. list-table::
   :header-rows: 1

   * - target
     - step
   * - ``eco-source``
     - copies ``rtl``, ``model``, ``tests`` and ``tb`` to ``build/eco/src``,
       applies the three patches there and writes the design file that
       ``signoff/pimc_branch_eco.toml`` reads, with twelve of the bench's runs
   * - ``eco-synth``
     - synthesizes the patched RTL with the partition's settings and writes a
       flat netlist
   * - ``eco-plan``
     - compares each register's next-state cone of the new netlist with the
       frozen one (``cones.py``) and lists the cells to copy, the new
       registers and clock gates, and the inputs to move
   * - ``eco-route``
     - copies the cones into the frozen database and removes the cells left
       dead, places each new cell beside its neighbours, those of the weight
       update in its band, spreads the new cells by the global placer with
       every other cell locked, then clocks and stitches the new registers,
       puts a buffer between each frozen net and the new cells that read it,
       copies a frozen gate that drives 64 or more new cells, and routes every
       net again, globally and in detail
   * - ``eco-repair``
     - buffers the new nets' frozen loads, repairs slew, load and setup on the
       new cells and nets with the frozen ones held, then hold with them free,
       on an extraction with sign-off's cut resistances, and routes again what
       the repair changed
   * - ``eco-final``
     - fills, writes the database, netlist, DEF, SPEF and GDS, and lists the
       frozen cells removed or moved and the new cells on the clock tree
   * - ``eco-prove``
     - proves every register of the final netlist against the new synthesis,
       and the changed cones by Yosys
   * - ``eco-views``
     - writes the timing model of each corner, in a session of its own, and
       the abstract
   * - ``eco-abstract-check``
     - fails unless the outline, the pins and the LEF equal the frozen ones

The floor and leaked-weight registers get two clock gates beside the weight
update's gate, on its clock net, each with a root buffer and one leaf buffer for
each cluster of up to 40 registers. The field's registers
join the register bank's gated leaves, and the slot copies the ungated leaves
nearest to them. The new flops are scan flops, stitched in one run into the
chain that passes nearest to them.

The stage stops on a routing violation on a changed net, on a net left
unrouted, on a register that the proof does not match, and on an outline, pin
or LEF that differs. ``signoff/pimc_branch_eco.toml`` then judges the result
with the partition's locked limits and the patched sources. Its ``[frozen]``
table names each cell that the change removes, and those names exist only once
the frozen database is built: ``make -f flow/eco.mk eco-except`` writes the
table from the stage's results, and it is committed with the configuration.

Known misses
------------

.. list-table::
   :header-rows: 1

   * - check
     - result
     - cause
   * - mutants on the patched RTL
     - 22 of 30 caught (73.3%, the bar is 85%)
     - the design file keeps 4 frozen runs beside the 8 leak runs, within the
       bench's limit of 12, and the 8 survivors lie in frozen units
       (``r_bank``, ``givens_engine``, ``branch_regs``, ``weight_bank``,
       ``recip_unit``, ``sram_256x64``, ``adapt_engine``) that those runs do
       not reach. A run set that reaches them is open
   * - frozen bench on the patched RTL
     - 14 of 15 items
     - ``regs_access`` writes all ones to 0x014 and expects the frozen map's
       zero, while the field reads back 17 (``signoff/pending``)
