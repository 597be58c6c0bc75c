ECO patches
===========

This folder holds the changes of the ECO design of ``pimc_branch`` as patches
against the frozen files, which stay unchanged. Each patch is applied with
``patch -p1`` to a copy of the repository under ``build/``, from the root of
that copy. ``model.patch`` adds the WEIGHT_LEAK weight leak to the reference
model in ``model/``.
