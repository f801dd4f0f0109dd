Hand-off views against the layout, run handoff_views
=====================================================

``make check-views`` compares each level's Liberty views with a fresh timing
session of its own final database, one corner at a time
(``scripts/check_views.tcl``), and its abstract LEF with its DEF
(``scripts/check_views.py``). The session reads ``final.odb`` and
``final.spef`` with the SDC under ``LB_TIMING_VIEWS``, then clears the derates
and the output loads before the parasitics are read. Clock-to-output arcs are
read at the capacitance that the view gives each output pin, where the table
holds the measured delay. The tolerance is 1 ps, half of the 2 ps hold margin
that the top's hold stage keeps on the slices' outputs. Views that match
agree within 0.01 ps, so the tolerance only has to cover rounding.

We wrote fresh views of both levels at SS, TT and FF with the current
``flow/scripts/abstract.tcl`` into a scratch build folder, from
``build/lb_slice/final.odb`` and ``build/comacchio_lb/final.odb``, the top
with those slice views. ``make check-views`` then ran on them, with the view
folders pointed there. The last change to ``scripts/check_views.tcl``, which
writes out any path tag that it cannot read, was run again at FF on both
levels, with the same results and no such tag.

Results
-------

.. list-table::
   :header-rows: 1

   * - views
     - setup and hold, each view
     - clock-to-output, late view
     - clock-to-output, early view
   * - slice SS
     - 624 of 624 pass
     - 0 of 42 pass, +6.5 to +12.5 ps
     - 0 of 42 pass, +6.4 to +12.5 ps
   * - slice TT
     - 624 of 624 pass
     - 0 of 42 pass, +4.6 to +8.7 ps
     - 0 of 42 pass, +4.6 to +8.7 ps
   * - slice FF
     - 624 of 624 pass
     - 0 of 42 pass, +3.4 to +6.6 ps
     - 0 of 42 pass, +3.4 to +6.6 ps
   * - top SS
     - 1944 of 1948 pass
     - 0 of 164 pass, +2.9 to +20.2 ps
     - 0 of 164 pass, +9.8 to +74.8 ps
   * - top TT
     - 1944 of 1948 pass
     - 0 of 164 pass, +2.3 to +19.9 ps
     - 0 of 164 pass, +6.9 to +60.9 ps
   * - top FF
     - 1944 of 1948 pass
     - 0 of 164 pass, +2.0 to +19.8 ps
     - 0 of 164 pass, +5.2 to +52.8 ps
   * - slice FF, load cleared first
     - 624 of 624 pass
     - 42 of 42 pass
     - 42 of 42 pass
   * - top SS, load cleared first
     - 1944 of 1948 pass
     - 164 of 164 pass
     - 122 of 164 pass, ``scan_out`` +20.5 to +54.8 ps

Every setup and hold value that passes agrees within 0.01 ps. Every
clock-to-output arc is late, by about the delay of the SDC's 4 fF output
load::

  FAIL late clock-to-output lb_slice fast rsp_valid rise from clk: view 236.69 layout 230.87 diff +5.82 (rsp_valid$_SDFF_PN0_/CLK)
  FAIL early clock-to-output lb_slice fast rsp_valid rise from clk: view 226.73 layout 220.90 diff +5.83 (rsp_valid$_SDFF_PN0_/CLK)
  PASS late setup lb_slice fast req_valid rise from clk: view -111.02 layout -111.02 diff -0.00 (valid_s1$_SDFF_PN0_/D)
  PASS early hold lb_slice fast req_valid rise from clk: view 128.91 layout 128.91 diff +0.00 (valid_s1$_SDFF_PN0_/D)
  VIEWS FAIL: 84 items failed

Cause and fix
-------------

``abstract.tcl`` first times the design for the mean clock arrival, with the
SDC's ``set_load 4.0`` on every output. OpenSTA reduces each port net's
parasitics at that first timing and keeps the reduction, load included, for
the rest of the session. ``write_timing_model`` then takes the port loads
away, and the early view's own ``set_load 0`` follows, but neither reaches
the reduced nets. Both views therefore carry 4 fF on every output, and the
top adds its own load again. At FF the slice's early view is 3.4 to 6.6 ps
late, which makes hold at the top optimistic by as much.

A scratch copy of ``abstract.tcl`` with ``set_load 0 [all_outputs]`` placed
right after ``set_propagated_clock``, before the extraction, wrote views whose
clock-to-output arcs all agree within 0.01 ps, the slice's at FF and the top's
at SS, apart from the top's ``scan_out`` below. The clock arrival that the
script records does not depend on output loads. That change belongs in
``flow/scripts/abstract.tcl`` and was not made in this run.

The top's early view has a second fault. Its ``scan_out`` ports are false
paths in the functional SDC, so the script keeps their late delay in the early
view, 20 to 55 ps above their earliest path through the slices once the load
is cleared::

  FAIL early clock-to-output comacchio_lb slow scan_out[2] fall from clk: view 1508.00 layout 1453.16 diff +54.83 (u_slice0/clk)

The four setup and hold items of each top view that fail are the hold arcs of
``rst_n`` and ``hresetn``. The SDC bounds both with ``set_max_delay
-ignore_clock_latency``, after which OpenSTA times no hold path from them,
while ``write_timing_model`` starts its own search at each input and keeps a
hold arc (362.8 ps for ``rst_n`` at SS). Their setup arcs match::

  FAIL late hold comacchio_lb slow rst_n rise from clk: view 362.79, no such path in the layout
  PASS late setup comacchio_lb slow rst_n rise from clk: view -326.01 layout -326.01 diff +0.00 (u_reset_core.rst_stage1_q$_DFF_P_/D)

The slice's FF view in ``build/lb_slice/abstract``, written with the SDC that
still drove the data inputs, also fails every setup and hold item (setup +2.0
to +4.3 ps, hold -4.1 to -1.9 ps), and that folder has no early views yet.

After the fix
-------------

``flow/scripts/abstract.tcl`` now sets the outputs' load to 0 before the first
timing, reads each output's earliest and latest arrival at the port itself,
which also reaches ports that the constraints leave untimed, and leaves out
the hold arcs of inputs that have no hold path in the constraints (``rst_n``
and ``hresetn`` at the top). Views written with it from the same databases:

.. list-table::
   :header-rows: 1

   * - views
     - items
     - result
   * - slice FF, late and early
     - 1,332
     - ``VIEWS PASS: 0 items failed``
   * - top SS, late and early
     - all
     - ``VIEWS PASS: 0 items failed``

The top's SS measurement read a copy of the slice's late SS view in place of
its early twin, since the shared build folder had none; the top's own arcs do
not pass through a slice. The other corners were not written again.

Layout
------

The slice's LEF (identical to ``build/lb_slice/abstract/lb_slice.lef``) and
the fresh top LEF match their DEF: size, every pin's direction, use, layer and
shapes (181 and 696 pins), and an obstruction over every shape on each
routing layer (M1 to M6 for the slice, M1 to M9 for the top)::

  PASS size comacchio_lb: LEF 209.52 x 595.89 um, DEF 209.52 x 595.89 um
  PASS obstruction M3: 463073 shapes within (0.036 0.091 140.31 139.757), LEF (0 0 140.4 139.757)
  PASS obstruction M9: 6208 shapes within (4.25 1.151 206.25 594.75), LEF (0 0 209.52 595.89)
  VIEWS PASS: 0 items failed

The top's LEF in ``build/comacchio_lb/abstract`` was written before the top's
later stages, and 521 of its 696 pins no longer match the DEF::

  FAIL pin hdr_valid shapes: LEF 1 M4(0 312 0.084 312.024), DEF 1 M4(0 312.288 0.084 312.312)

``make handoff`` writes the views again from the final databases, so the
delivered LEF is current.

Bad view
--------

``make check-views-case`` moves the rising setup of ``req_valid`` in the
slice's FF view up by 20 ps, and the check rejects the copy on that arc::

  FAIL late setup lb_slice fast req_valid rise from clk: view -91.02 layout -111.02 diff +20.00 (valid_s1$_SDFF_PN0_/D)
  check-views-case: the check rejects the view with one setup arc 20 ps high

Hand-off folder
---------------

The ``handoff`` recipe ran on a scratch build folder that links the final
databases, the fresh views and ``build/flat``, with its prerequisite stages
skipped (``-o``). It wrote 31 files (256 MB), and the flat reports list all
712 slice pins (178 a slice) in ``report.txt`` and in each of the four
``ports.csv``. With the TT views absent the same recipe stopped at the copy.

Not run
-------

- ``make handoff`` with its prerequisites, which rebuilds stages and flat
  timing in the shared build folder. The flat reports are those of
  ``flat_r5``;
- views written with ``set_load 0`` moved were checked only for the slice at
  FF and the top at SS;
- the clock tree path arcs of the clock pins are not compared.

Clean build of c83fdf2
----------------------

``make check-views`` ran inside ``make signoff`` on the clean build's final
databases and its own views (``runs/clean_c83fdf2.rst``), every corner of
both levels:

.. list-table::
   :header-rows: 1

   * - views
     - arcs compared
     - failed
     - largest difference
   * - slice SS, TT, FF
     - 1,332 each
     - 0
     - under 0.01 ps
   * - top SS, TT, FF
     - 4,216 each
     - 0
     - under 0.01 ps

.. code-block:: text

   PASS early clock-to-output comacchio_lb fast scan_out[9] rise from clk: view 524.52 layout 524.52 diff -0.00 (u_slice2/clk)
   VIEWS PASS: 0 items failed
   PASS obstruction M6: 13632 shapes within (0.085 0.256 138.384 138.201), LEF (0 0 140.4 139.757)
   VIEWS PASS: 0 items failed

The b3273f8 build of the same flow had failed the top's views at every
corner on the 32 scan-output arcs that pass through the slices (+8.4 to
+14.8 ps), since its view stage read the slices' late views alone. ``check-views-case`` rejected
its changed view in the same run:

.. code-block:: text

   FAIL late setup lb_slice fast req_valid rise from clk: view -88.60 layout -108.60 diff +20.00 (valid_s1$_SDFF_PN0_/D)
   check-views-case: the check rejects the view with one setup arc 20 ps high
