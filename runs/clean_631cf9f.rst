Clean build of e43b385 (checkout 631cf9f)
=========================================

``make signoff NUM_CORES=6`` started at 16:46 on a fresh clone of
``e43b385`` whose ``build/`` did not exist, with no stage held and nothing
copied in. At 16:57, while the slice was in its first stages, the clone was
moved to ``631cf9f`` with ``git pull``, which changes only documents, the
pictures and ``runs/signoff.csv`` (the figures that sign-off's ``record``
check compares), none of them an input of a stage. The run ended at 20:42.

Every stage database and view came out with the same MD5 sum as in the
clone ``lay3`` (``runs/repair_layouts.rst``): at the slice ``2_floorplan``
to ``final.odb`` and its six Liberty views and LEF; at the top
``2_floorplan`` to ``6_hold_unfilled``, ``6_vt`` and ``final.odb``.

.. code-block:: text

   SIGNOFF PASS lb_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS comacchio_lb: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   FLAT TIMING PASS
   signoff: failed: check-cases

``record`` passed at both levels against ``runs/signoff.csv``. Flat timing
passed in ``func`` and ``shift`` at SS and FF, and the own checks passed
(scan at both levels, four-state, physical at both levels, the flat timing
cases, the view checks), except ``check-cases``: its physical case stopped
in the generator of the bad input, ``tests/cases/physical_slvt_swap.py``,
which aborted on ``ODB-0368`` (a swap of the dont_touch spare cell
``spare_2_inv_3``) before the check ran; its scan and four-state cases
failed on their bad inputs as they must. The generator now clears the mark
on its copy of the database first; run in the same clone with that file,
``make check-case-physical`` passed (``miss: SLVT share 100.0% over 35%``,
the check failing on its bad input). ``make signoff`` as a whole was not
run again.
