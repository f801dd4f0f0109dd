Slice rebuilt for the misses of signoff_r4, run route_r5
========================================================

``make abstract-lb_slice NUM_CORES=8`` on the working tree after 33d1c83,
from synthesis to the views. Four changes answer the misses of
``signoff_r4``:

- Each of the 32 used-bit groups now has its own register of the reset
  beside its clock gate (``rtl/lb_slice_used.sv``), kept apart in synthesis.
  The single reset register had fed all 32 gate enables through five buffers
  and missed setup by 17.2 ps. Synthesis gives 23,957 cells (23,949 before).
- The tree builder's sink clusters are held to 40 um, for the clock pin that
  reached 60.5 ps of slew behind a gate.
- Electrical repair at global route keeps 10% slew and capacitance margin,
  for the 19 pins that reached 331 ps at FF on one buffered address net.
- Hold repair at global route keeps 10 ps of margin (5 ps before), for the
  scan shift paths that missed by 3.3 ps.

Extraction in the flow was not being timed
------------------------------------------

Reading the slice's views showed a mean register clock arrival of 236 ps at
SS, where sign-off's timing of the same layout gave about 400 ps. OpenSTA in
the flow's own sessions did not time the wires that ``extract_parasitics``
had just extracted: writing them out and reading the SPEF back moved the
reset register's clock pin from 242.3 ps to 348.4 ps at SS, with the same
parasitics that sign-off reads. So the views of ``route_r4`` and the flow's
own "extracted" slack figures (``route_r3`` and ``route_r4``, +4.0 ps) were
timed without wire delay. ``flow/scripts/extraction.tcl`` now sets the
platform's via resistances on the cut layers, extracts, writes the SPEF and
reads it back, for the final stage and for each view. The run record of
``route_r4`` is left as it was written; its slack after routing is not a
measured figure.

Results
-------

.. code-block:: text

   Register clock arrival: mean 422.0 ps over 5049 pins
   g_way[0].g_bank[0] clock arrival 367.7 ps, 54.3 ps before the registers' mean
   g_way[0].g_bank[1] clock arrival 360.4 ps, 61.6 ps before the registers' mean
   g_way[1].g_bank[0] clock arrival 366.0 ps, 56.0 ps before the registers' mean
   g_way[1].g_bank[1] clock arrival 349.5 ps, 72.5 ps before the registers' mean
   Register clock arrival at slow: mean 363.1 ps over 5049 pins   (view, undriven clock pin)
   Register clock arrival at fast: mean 207.5 ps over 5049 pins

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS (ps)
     - note
   * - clock tree, after repair
     - +1.8
     - +1.9
     - 4,590 hold buffers
   * - global route, after repair
     - +2.4
     - −11.1
     - no overflow (28.6% of resources), 389,771 um
   * - detailed route, extracted
     - −24.8 (TNS −896.5)
     - −0.9
     - 0 violations after 7 iterations, 26.6 minutes on 8 threads

Detailed routing converged as before (violations by iteration: 14034 2783
2201 73 7 7 0; 396,645 vias). The die stays 140.4 um square, and the cell
area reached 55% of the core after the tree.

The setup misses after routing all start at ``map_*`` inputs, which carry six
or seven hold buffers each and end at registers 59 ps ahead of the reference
register that the port budgets follow (334.8 ps against 393.7 ps). The hold
buffers come from the same skew seen from the other side: the fast corner's
port hold is taken against the reference register's early arrival, with no
common-path credit between a port and a register. The port registers need to
sit at the mean arrival; that is the next change to the tree, and it was not
made in this run.

Sign-off run signoff_r5
-----------------------

``signoff run signoff/lb_slice.toml -j 6 --record`` on this layout, about 25
minutes:

.. code-block:: text

   SIGNOFF FAIL lb_slice (not signed off): 23 passed; failed: clocks; open:
   mutants, slack, electrical

.. list-table::
   :header-rows: 1

   * - check
     - ``signoff_r4``
     - ``signoff_r5``
   * - setup at SS
     - −17.2 ps, 48 endpoints (reset into used-bit gate enables)
     - −32.1 ps, 133 endpoints, 124 of them from input ports
   * - hold at FF
     - −3.3 ps, 6 endpoints
     - −1.9 ps, 8 endpoints (scan shift into the stash)
   * - slew
     - 19 pins at FF, worst 331 ps
     - 18 pins at SS, worst 345 ps at FF, on the engine's read address
   * - clock pin slew at TT
     - one pin at 60.54 ps
     - pass (the pending row is stale and fails the check, so it is removed)
   * - power
     - 28.4 mW
     - 28.4 mW

The used-bit enables no longer appear among the setup misses. The input
paths now dominate, as described above, and an ECO stage on the routed
database is the next step.
