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

With all three applied, the 33 bench runs of the ECO design pass. The frozen
bench's ``regs`` run writes all ones to 0x014 and expects it to read zero, so
on the ECO design it passes only with ``tests.patch``, which gives the field's
clamped read-back of 17.
