Slice views with early arcs (views_r1)
======================================

The slice's Liberty views come from ``write_timing_model``, one corner per
session. Each clock-to-output arc carries one delay, from the latest path,
so the top reads hold on the slices' outputs from the slice's slowest
register. The top's hold stage had made up for it with an early derate of
0.80 on the slice instances, a number that matched ``flat_r4``'s reading but
had no derivation.

``flow/scripts/abstract.tcl`` now writes two views a corner from the same
session:

- ``lb_slice_CORNER.lib``, the model as written (setup, and the late arcs);
- ``lb_slice_CORNER_early.lib``, the same model with each clock-to-output
  table moved by the difference between the earliest and the latest path to
  that port, measured in the session without derates and output loads, as
  the model is.

The top reads the first with ``read_liberty -max`` and the second with
``-min`` (``flow/scripts/libraries.tcl``, ``EARLY_VIEWS`` in the Makefile),
and the hold stage's derate is gone. Both views are written from an SDC
without any driving cell (``LB_TIMING_VIEWS``): with the data inputs driven,
the model folded the driver into each input's setup and hold, which made the
hold values 2 ps smaller than without it. Both views also limit the slew at
every input pin (60 ps on data, 50 ps on the clock), see ``runs/flat_r6.rst``.

At FF the early view moves the 42 clock-to-output tables of the slice by
-9.6 to -15.8 ps (``rsp_*`` and ``evt_*`` -9.6 to -13.4 ps, ``scan_out``
-13.3 to -15.8 ps).

Check against flat timing
-------------------------

We timed the signed-off top (``top_r5`` final database and SPEF, func, FF)
once with the late view alone and once with the late and early views, and
compared the hold slack through each of the 68 slice output pins with flat
timing (``flat_r6``, both halves of the boundary nets read):

.. list-table::
   :header-rows: 1

   * - top timed with
     - slack minus flat, least
     - most
     - mean
   * - late view only (as signed off)
     - +4.7 ps
     - +18.4 ps
     - +13.5 ps
   * - late and early views
     - -5.8 ps
     - +5.9 ps
     - +3.6 ps

Worst pins:

.. code-block:: text

   pin                           late   early  flat_r6  flat_r5
   u_slice1/rsp_valid            48.6    39.2     34.1     14.5
   u_slice1/rsp_blade[0]         49.6    40.3     35.1     15.8
   u_slice1/rsp_blade[4]         50.7    41.3     36.7     13.8
   u_slice2/rsp_hit              53.1    43.1     40.7     10.3

With the early view the top's own timing reads hold on the slices' outputs
within 6 ps of flat timing. ``flat_r5`` read those paths 15 to 97 ps worse
than ``flat_r6``, since it had lost the slice half of the slice's clock net;
the 0.80 derate had chased that error.

Not done
--------

- Only the fast corner's views were written and compared in this run; the
  slow and typical views come with the clean build of ``4b08a5e``.
- Inputs keep the model's single setup and hold value, the worst path's,
  which is pessimistic for hold at the top and needs no early twin.
- The sign-off configuration gives each corner one Liberty file, and takes
  the late views. Its top-level hold on the slices' outputs is therefore up to
  18 ps optimistic against flat timing, which the project's flat check covers.
