Clean build of b3273f8
======================

``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` on a fresh clone of
``b3273f8`` with an empty ``build/``, started at 13:57. The commit carries
the scan order by clock gate, the slices' early views with input slew limits
and without port drivers, the view stage's fixes found by the view check,
ECO stages that read the wires first, and the corrected flat timing.

The slice
---------

The slice reached its final database and views at 15:27 (detailed route
1,922 s with 0 violations, ECO 1,926 s with 207 input hold buffers removed
and every net routed again to 0 violations, threshold swaps 177 s with 9
swaps, final 142 s). Its sign-off ran beside the build on the same files, in
a folder of its own (``signoff run signoff/lb_slice.toml -j 6``):

.. code-block:: text

   SIGNOFF FAIL lb_slice (not signed off): 27 passed; failed: record
           fail cell_area_um2: 4206.5, recorded as 4524.3 (within 90.5)
           fail wire_length_um: 3.4298e+05, recorded as 3.2878e+05 (within 6.58e+03)

Every check of the design passed. ``record`` compares the figures with
``runs/signoff.csv``, which still held ``signoff_r8``'s. The same run with
``--record`` (``signoff_clean_slice``) wrote the slice's rows of
``runs/signoff.csv``:

.. code-block:: text

   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lb_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff_r8`` (0a44f27)
     - clean build (b3273f8)
   * - cells
     - 30,647
     - 26,283
   * - hold buffers (``scripts/hold_buffers.tcl``)
     - 5,476, 4,529 on scan paths
     - 1,092, 139 on scan paths
   * - utilization with macros (``make check-physical-lb_slice``)
     - 55.2%, FAIL against 52 +/- 3%
     - 53.5%, PASS
   * - setup at SS
     - +5.2 ps
     - +5.9 ps
   * - hold at FF
     - +2.4 ps
     - +3.7 ps
   * - SLVT share
     - 12.0%
     - 13.9%
   * - static IR drop
     - 0.50%
     - 0.50%
   * - power on the workload (estimate)
     - 28.4 mW
     - 28.4 mW
   * - DRC, router violations
     - 0, 0
     - 0, 0

The project's physical check on the clean slice reads 404.2 ps of mean
register clock arrival at SS and 221.4 ps at FF, and clock pin slew at most
46.8 ps at TT (65.1 ps at SS); sign-off reads 28.9 ps of port register skew.

The top
-------

The top started on the slice's views at about 15:30.

- Placement repaired 224 slew violations with 351 buffers, most of them on
  nets into slice pins, which the views now limit to 60 ps.
- The tree stage inserted 2,141 hold buffers (4,121 in ``top_r2``) and ended
  at setup -33.4 ps and hold -29.4 ps on estimated wires.
- Global route (499 s) repaired 80 slew violations and inserted 129 hold
  buffers (661 before), and ended at setup -30.3 ps and hold +9.6 ps on
  estimated wires.
- Detailed routing reached 0 violations in 1,321 s (105 minutes in
  ``top_r2``, 49 in ``top_r1``). The routed top holds 3,161 hold buffers
  in 18,972 cells (5,781 in 21,023 signed off): 1,349 on header inputs,
  1,472 on other register inputs, 275 on scan paths.

- The first ECO round (1,503 s) read setup -57.9 ps and hold -28.3 ps on the
  extracted wires, changed 652 cells (632 new) and 1,156 nets, and routed
  the top again to 0 violations; its session read setup -39.5 ps and hold
  +10.0 ps after the repair, on estimated wires for the changed nets.

The second ECO round was running when this record was written. It, the
slow-wire, repeater and hold stages, the top's sign-off, flat timing of the
new assembly and the own checks have not run; the build continues from its
stamps.
