Releases
========

A release is the clean build of one commit, run with ``make signoff
NUM_CORES=8 SIGNOFF_FLAGS=--record`` from no build folder, and released at
the commit that records its figures, where ``signoff run --release`` passes
at both levels and ``make handoff`` collects the views.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0
   * - build, released at
     - c83fdf2, 6e4d39f (``runs/clean_c83fdf2.rst``)
   * - ``clk`` insertion at the top, SS / FF (sign-off's mean)
     - 607.4 / 331.5 ps
   * - slice registers behind the slice's pin, SS / FF (views, undriven pin)
     - 366.1 / 208.7 ps
   * - the same, with the constraints' driving cell (sign-off's mean)
     - 373.0 / 205.3 ps
   * - top hold cells: header inputs, other register inputs, scan paths, SRAMs, AHB inputs, slice pins, ``hresetn``
     - 3,852: 1,366, 1,955, 416, 46, 43, 25, 2
   * - slice hold cells: request inputs, other register inputs, scan paths, ``cfg_*``, ``map_*``, ``scan_in``, ``rst_n``
     - 1,092: 408, 416, 139, 70, 48, 8, 3
   * - cells, top / slice (routed)
     - 19,760 / 26,283
   * - utilization with the macros, top / slice
     - 71.0% / 53.5%
   * - spare cells
     - none
   * - power on the workload, top with its slices / slice (estimates)
     - 139.0 / 28.4 mW
   * - clock group, top / slice
     - 2.368 / 1.204 mW
   * - combinational group, top / slice
     - 2.079 / 0.751 mW
   * - static IR drop, VDD / VSS, top
     - 1.51% / 1.64%
   * - static IR drop, VDD / VSS, slice
     - 0.50% / 0.49%
   * - setup at SS, top / slice
     - +5.8 / +5.9 ps
   * - hold at FF, top / slice
     - +2.3 / +3.7 ps
   * - flat timing, ``func``: setup at SS, hold at FF
     - +5.8 / +2.3 ps
   * - flat timing, ``shift``: setup at SS, hold at FF
     - +402.3 / +2.4 ps

The figures come from sign-off's reports of the release runs, the hold cell
classes from ``scripts/hold_buffers.tcl`` on the final databases, and the
slice's view latency from its view stage.

Release 1.1 has not been made. Its first clean build, of 4b73899, signed
off the slice and stopped in the top's global route
(``runs/clean_4b73899.rst``). With the two fixes that followed, the top ran
to GDS on that slice in a trial (``runs/trial_5190de9.rst``): 419.4 /
237.4 ps of insertion at SS / FF, 2,642 hold cells (826 on header inputs,
1,582 on other register inputs), 18,752 cells and 304 spares, 141.65 mW
(clock group 2.633, combinational 1.780 mW), setup +4.0 and hold +4.3 ps,
but it fails sign-off's port register skew and a slice clock pin's slew,
and flat timing (−25.6 ps setup at SS, −2.8 ps hold at FF). The slice of
that build stands at 288.0 / 187.6 ps behind its pin, 823 hold cells (154,
409, 215 on request inputs, other register inputs and scan paths), 53.4%
utilization, 29.03 mW (clock group 1.822, combinational 0.732 mW), setup
+5.3 and hold +5.6 ps, IR drop 0.49% and 0.48%.
