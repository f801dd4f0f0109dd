ECO stage on the routed slice, run eco_r1
=========================================

``make abstract-lb_slice NUM_CORES=8`` at commit 8070957, which adds the
stage ``eco`` between detailed routing and the final database
(``flow/scripts/eco.tcl``). It starts from the unfilled routed slice of
``route_r5``, extracts it, and repairs on the extracted wires:

- Hold buffers come off each input path that misses setup, one at a time,
  while a buffer's 30 ps at SS is needed and its 12 ps at FF can be spared on
  that endpoint. 35 buffers came off.
- ``repair_design`` with 10% margin: 13 buffers on 15 nets.
- ``repair_timing -setup`` with 5 ps margin: 85 endpoints, fixed with 112
  threshold swaps and 3 upsizes.
- ``repair_timing -hold`` with 5 ps margin: 32 buffers on 33 endpoints.

Routing only the changed nets again, around the old wires, gave 657,000
violations in the router's first pass, so that run was stopped. The stage now
removes every signal wire and routes the slice again in full on the new
guides (30,890 nets):

.. code-block:: text

   violations by iteration: 13806 2700 2188 81 7 4 4 0
   elapsed time = 00:38:56 on 8 threads, with the top routing beside it

.. list-table::
   :header-rows: 1

   * - figure
     - ``route_r5``
     - ``eco_r1``
   * - setup WNS at SS, flow's extracted report
     - −24.8 ps (TNS −896.5)
     - −5.8 ps (one endpoint, ``req_key[72]``)
   * - hold WNS, flow's two-corner report
     - −0.9 ps
     - −0.8 ps
   * - router violations
     - 0
     - 0
   * - slice clock latency in the views (SS, FF)
     - 363.1 ps, 207.5 ps
     - 362.7 ps, 207.1 ps

The top was built on the views of ``route_r5``. The ECO changes the slice's
input arcs by a few picoseconds and its latency by 0.4 ps, and the top's
sign-off and flat timing read the new views and netlist.

Sign-off run signoff_r6
-----------------------

``signoff run signoff/lb_slice.toml -j 7 --record`` on the slice after the
ECO, with the bench of commit 8070957:

.. code-block:: text

   SIGNOFF OPEN lb_slice (not signed off): 25 passed; open: slack, electrical

.. list-table::
   :header-rows: 1

   * - check
     - ``signoff_r5``
     - ``signoff_r6``
   * - setup at SS
     - −32.1 ps, 133 endpoints, 1.63 ns in all
     - −11.5 ps, 32 endpoints, 48 ps in all, every one from an input port
   * - hold at FF
     - −1.9 ps, 8 endpoints
     - −1.0 ps, 1 endpoint (scan shift into the stash)
   * - slew
     - 18 pins at SS, worst 345 ps
     - 3 pins of one buffer tree, worst 348 ps at SS
   * - mutants
     - 16 of 30 and 10 of 20
     - pass (the bench of 8070957)
   * - DRC, LVS, routing, IR, coverage, gate-level simulation
     - pass
     - pass

The remaining setup misses are input paths whose endpoints still have 16 to
24 ps of hold at FF in sign-off, about one hold buffer more than the ECO
stage saw in its own two-corner session. A second round with sign-off's own
hold figures, or the port registers moved to the mean arrival in the tree,
would close them.
