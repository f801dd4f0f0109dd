Clean build of 4b73899
======================

``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` started at 23:34 on a
fresh clone of ``4b73899`` with no ``build/`` folder, for release 1.1. The
clone stayed at that commit. The slice went through every stage and its
sign-off passed. The top stopped in its global-route stage, so release 1.1
was not made from this build.

The slice
---------

.. list-table::
   :header-rows: 1

   * - stage
     - time
   * - synthesis to placement
     - 112 + 20 + 84 + 356 + 68 s
   * - tree
     - 980 s
   * - global route, routing
     - 325 s, 1,830 s
   * - ECO, threshold swap, final
     - 2,115 s, 918 s, 174 s
   * - views at SS, FF, TT
     - 74, 66, 59 s

The slice came out as in ``runs/trial_bf0b166.rst``, whose flow it shares
apart from comments: 823 hold cells (154 on the request inputs, 409 on
other register inputs, 215 on scan paths), registers 288.0 / 222.8 /
187.6 ps behind the pin at SS / TT / FF (views), 26,301 cells in sign-off's
count and 53.4% utilization.

.. code-block:: text

   PASS  clocks       10 of 10 items passed, 1272 s
   PASS  drc          3 of 3 items passed, 1689 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lb_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Sign-off's figures: setup +5.3 ps at SS, hold +5.6 ps at FF, port register
skew 39.6 / 28.3 ps (SS / TT, limit 42), clock pin slew 50.2 ps at TT, IR
drop 0.49% and 0.48%, 29.03 mW on the workload with the clock group at
1.822 mW and the combinational group at 0.732 mW. These figures were written
to the clone's ``runs/signoff.csv`` and not committed, since the top did not
finish.

The top
-------

The top's stages ran to the tree (synthesis 43 s, floorplan 20 s, grid
192 s, global placement 262 s, placement 49 s, tree 317 s; setup −31.4 ps
and hold −15.4 ps at the tree stage). Its global-route stage then stopped
inside ``repair_design``:

.. code-block:: text

   [INFO DPL-0005] Max displacement: +/- 500 sites horizontally, +/- 100 rows vertically.
   [INFO DPL-0035]  wire8763
   [ERROR DPL-0036] Detailed placement failed.
   Error: global_route.tcl, 20 DPL-0036

``net5881`` runs from ``place5882`` in the west strip (24.5, 357.2) to
``place5881`` in the east strip (190.2, 357.2), through the channel between
``u_slice1`` and ``u_slice2``. On the global routes, ``repair_design`` split
it with two BUFx16f repeaters and put ``wire8763`` at (50.7, 302.9), in the
channel. The channels have no rows, and the nearest row ends at x = 24.9,
about 504 sites away, just beyond the 500 sites that the resizer's own
legalizing searches. The same stage on the same database stopped in the
same way when run again alone, and in a three-thread run of the same inputs
(``runs/share_r2.rst``, control). The trial of bf0b166 had placed the top
on older slice views and did not meet it.

``make signoff`` went on to the top's sign-off and the own checks, which
cannot pass without the top's layout (flat timing stopped at the missing
``final.v``), and was stopped.

Fix
---

``repair_design_legal`` (``flow/scripts/procs.tcl``, commit ``5190de9``)
catches DPL-0036 from ``repair_design`` alone, legalizes again with
``detailed_placement -max_displacement {2700 200}``, and checks the
placement. The displacement is in microns, so the search spans the die
(the log reads +/- 50000 sites and 740 rows), and the legalizer takes the
nearest free site. Every ``repair_design``
call of the flow uses it. On the stopped stage's input it moved
``wire8763`` to x = 23.6 um, at the west strip's edge, and left one slew
miss (``u_slice2/scan_in[1]``, 60.08 ps against 60), as the earlier builds
did before the repeater stage. A second ``repair_design`` after it added
two buffers and changed nothing else.

The change reruns both levels in a clean build, so release 1.1 needs a new
one. The top's stages were run again from the floorplan on this build's
slice, with ``5190de9`` (``runs/trial_5190de9.rst``).
