Extracted wires at both corners (corners_r1)
============================================

Every stage sources ``flow/scripts/libraries.tcl``, which defines the corners
``slow`` and ``fast``. The stages that time a routed database on its
extracted wires read the SPEF with one ``read_spef`` and no ``-corner``, and
only the top's hold stage read it for each corner (``runs/hold_buffers.rst``).
We took the databases and SPEF files of the clean build of ``24499c7`` and
timed each stage's input as the stage reads it, once with a single read and
once with a read for each corner, and compared the fast corner with a session
that loads the FF libraries alone and reads the same SPEF.

Cause
-----

A single read reaches the slow corner only. At FF a net that the stage gives
no estimate keeps no wire at all, and the clock nets show a capacitance that
is not the SPEF's::

   net key_s1[16] (slice)       slow  Wire capacitance: 0.109
                                fast  Wire capacitance: 0.000
   net clknet_4_1__leaf_gclk_s2 slow  Wire capacitance: 3.140-3.140
                                fast  Wire capacitance: 1.823-1.964

With one read for each corner both show 0.109 and 3.140 fF, as does the
FF-only session. The slow corner reads the same either way, which is why
setup had agreed with sign-off.

Fix
---

``read_extracted_wires`` in ``flow/scripts/procs.tcl`` reads the SPEF once for
each corner that the session defines, and every stage that reads extracted
wires calls it: ``flow/scripts/extraction.tcl`` (and so ``eco_spef.tcl``, the
slice's ECO stage, the final stages and the view stages), the top's
``eco.tcl``, ``eco_wires.tcl``, ``eco_repeat.tcl``, ``eco_ports.tcl`` and
``eco_hold.tcl``, and the slice's ``eco_vt.tcl``. The view stages keep one
corner a session (``define_corners`` with the view's corner). The Liberty
loop, the register clock mean, the slew violator list, fill, the net driver
and the timer's pin are now written once (``procs.tcl``, ``eco_procs.tcl``).

Results
-------

Hold at FF at each stage's first timing, worst endpoint, in ps:

.. list-table::
   :header-rows: 1

   * - stage (database, SPEF)
     - one read
     - each corner
     - FF alone
   * - slice ECO (``6_route_unfilled``, ``6_route.spef``)
     - -4.87
     - -5.55
     - -5.55
   * - slice threshold swaps (``6_eco_unfilled``, ``6_vt_before.spef``)
     - +4.27
     - +3.67
     - +3.67
   * - slice final (``6_vt``, ``final.spef``)
     - 
     - +3.67
     - +3.67
   * - top ECO round 1 (``6_route_unfilled``, ``6_eco1_before.spef``)
     - -28.25
     - -26.21
     - -26.21
   * - top slow wires, ``func`` (``6_eco_unfilled``, ``6_wires_before.spef``)
     - +6.14
     - +5.40
     - +5.40
   * - top slow wires, ``shift`` (the same)
     - +8.44
     - +8.88
     - +8.88
   * - top repeaters and port registers (``6_wires_unfilled``, ``6_repeat_before.spef``; ``6_repeat_unfilled``, ``6_ports_before.spef``)
     - +5.87
     - +4.82
     - +4.82
   * - top hold (``6_ports_unfilled``, ``6_hold_before.spef``)
     - 
     - -1.43
     - -1.43

Sign-off read the slice's hold at +3.675 ps (``runs/signoff.csv``), the
figure that the threshold and final stages now read. Slow-corner setup and
hold did not move in any row.

The slice's threshold stage ran in full (``make vt-lb_slice``, 3 threads, on
the clean build's ``6_eco_unfilled.odb``)::

   before:  VT: before: setup -2.5 ps, hold 4.3 ps ... VT: 9 swaps
            VT: after: setup 5.5 ps, hold 4.3 ps
   after:   VT: before: setup -2.5 ps, hold 3.7 ps ... VT: 8 swaps
            VT: after: setup 5.1 ps, hold 3.7 ps

The swap of ``hold4660`` to LVT is no longer kept. The top's repeater stage
also ran in full (``make repeat-comacchio_lb``, 3 threads, on the clean
build's ``6_wires_unfilled.odb``, 36 minutes). Its log matches the clean
build's line for line: the same 3 repeaters at the same places, the same
guides, 9 violations after the router's first pass and none after the
second, and 105,666 fill cells. The slice's ECO stage
takes 208 hold buffers off its inputs, against 207. The top's first ECO round
makes the same clock edits, with the long clock load's registers measured at
62.6 ps from the mean (64.0 before).

Outputs that must not change did not: the fast views of the slice
(``lb_slice_fast.lib`` and its early twin) and the latency file match the
clean build byte for byte, ``reports/wires_nets.txt`` lists the same 17 nets,
the repeater stage places the same 3 repeaters on the same nets, the
port-register stage moves the same three clock gates from the same mean
(654.9 ps), and fill on the slice's ECO database places the same 50,408
cells.

Setup at FF differs by 0.1 to 2.4 ps between the two-corner session and the
FF-only one (for example +110.12 against +108.25 ps at ``res_hit``), while
hold agrees to 0.01 ps. The wires are the same, so the difference comes from
elsewhere in the session, and setup is signed off at SS only.

Not run
-------

No build of either level has been made with the change, and sign-off and
flat timing were not run on it. The other stages ran only up to their first
timing after the SPEF read (the slice's final stage through its reports, and
its fast view in full). The slice views at SS and TT, the top's views, the
top's final stage and the routing stage, whose fill now comes from
``procs.tcl``, were not run.
