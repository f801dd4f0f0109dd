Clean build of bb57402, stopped after the slice's global route
==============================================================

``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` ran on a fresh clone of
``bb57402`` with an empty ``build/``, no stage held, from 11:17. It was meant
as the baseline of the signed-off design built from the committed files
alone.

What it showed
--------------

The slice ran from synthesis through the tree stage and global route, and was
in detailed routing when the run was stopped. Its databases match the
signed-off slice's exactly, DEF against DEF with the header lines left out:

.. list-table::
   :header-rows: 1

   * - stage
     - database
     - lines that differ from the signed-off build
   * - placement
     - ``4_place.odb``
     - 0
   * - tree
     - ``5_cts.odb``
     - 0
   * - global route
     - ``5_1_grt.odb``
     - 0

The stages up to global route are therefore reproducible from a clean
checkout at eight threads, and the ``-o`` holds of the earlier runs did not
change what they built. The top's synthesis ran beside it and was not
compared.

Why it was stopped
------------------

While it ran, the project's flat timing was found to drop the slice half of
every net that crosses a slice's edge (``runs/flat_r6.rst``). Corrected, flat
timing of the signed-off design misses hold at FF by 3.3 ps and fails port
budgets at SS, so the signed-off databases are not the release candidate.
The rest of this build would have taken about seven hours to reproduce a
design that fails the corrected check, with the slice flow to be changed
anyway (``runs/hold_buffers.rst``). The run was stopped at 12:25, and a clean
build of ``7a312cc``, which carries the changed flow, was started on the same
cores.

Not run
-------

The slice's detailed route, ECO, threshold-swap, final and view stages, the
whole top, and both sign-off runs of this build.
