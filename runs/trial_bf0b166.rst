Trial build of bf0b166
======================

The slice was rebuilt at bf0b166 from its stored synthesis and placement
(their stage inputs unchanged) with ``make abstract-lb_slice NUM_CORES=8``
on a clone, and signed off there with ``signoff run signoff/lb_slice.toml
-j 8``. It carries the balance chains of delay cells, the two-pass hold
repair and the trunk left out of the taps (``runs/tree_r2.rst``). The top
ran beside it at four threads on the slice views of the trial build of
7eddcd4, so its figures are of the flow alone, not of an assembly with this
slice. It is not a clean build and no release rests on it.

After sign-off, ``make clock-tree-lb_slice NUM_CORES=2`` on that clone
started the slice's stages again from the floorplan, since the thread count
is a stage input, and was stopped during the tree stage. The floorplan to
placement databases there were rewritten at two threads; the final database,
views and sign-off run below predate that and are the eight-thread run's.

The slice
---------

.. list-table::
   :header-rows: 1

   * - figure
     - clean build of 24499c7
     - trial of 7eddcd4
     - this trial
   * - registers behind the slice's pin, SS / TT / FF (views)
     - 366.1 / – / 208.7 ps
     - 292.8 / 226.1 / 190.0 ps
     - 288.0 / 222.8 / 187.6 ps
   * - tree stage: mean at SS (estimated wires), setup, hold
     - 423.3 ps
     - 332.2 ps, +7.4, +6.2 ps
     - 323.1 ps, −8.5, +7.6 ps
   * - global route: setup, hold
     - 
     - 
     - +5.1, +10.1 ps
   * - final hold cells (request inputs, other register inputs, scan)
     - 1,092 (408, 416, 139)
     - 1,145 (313, 483, 256)
     - 823 (154, 409, 215)
   * - final cells
     - 26,283
     - 26,546
     - 26,247
   * - router violations after the ECO
     - 0
     - 0
     - 0
   * - sign-off setup, hold
     - +5.9, +3.7 ps
     - +6.5, +3.1 ps
     - +5.3, +5.6 ps
   * - port register skew at SS, TT, FF (at most 42 ps)
     - 
     - 47.7 ps at SS (failed)
     - 39.6, 28.3, 22.7 ps
   * - clock pin slew at TT (at most 60 ps)
     - 
     - 
     - 50.2 ps
   * - workload power: total, clock, combinational, sequential (mW)
     - 28.36, 1.20, 0.75, –
     - –, 2.15, 0.743, –
     - 29.03, 1.822, 0.732, 1.071

Sign-off of the slice gave 27 checks passed and one failed:

.. code-block:: text

   FAIL  record       15 of 16 items passed, 0 s
           fail power_mw: 29.026, recorded as 28.364 (within 0.567)
   SIGNOFF FAIL lb_slice (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

On the same final database, ``make check-scan-lb_slice`` passed (four
chains of 1,274 to 1,275 flops, 54 of them spares) and ``make
check-physical-lb_slice`` passed: 53.4% utilization with the SRAMs (52 +/-
3% aimed at), 14.8% SLVT, clock pin slew at most 50.2 ps at TT.

Sign-off's power by cell class (``scripts/power_classes.py`` on each run's
``power/instances.tsv``, mW at SS on the workload):

.. code-block:: text

   class                          clean 24499c7     trial 7eddcd4     this trial
                                  cells    mW       cells    mW       cells    mW
   tree: balance delay cells         22  0.177        115  0.757        129  0.445
   tree: gated buffers                0  0.000        570  0.401        570  0.419
   tree: input leaves                 0  0.000         16  0.123         17  0.126
   tree: SRAM taps                    4  0.068          4  0.068          4  0.068
   tree: other buffers              493  0.675        266  0.775        266  0.741
   tree: clock gates                 59  0.023         59  0.024         59  0.023
   hold cells                      1092  0.033       1145  0.030        823  0.015
   spare cells                        0  0.000        513  0.073        513  0.073

The delay cells took the balance chains from 0.757 to 0.445 mW; the
BUFx12f chain ends that serve as taps take most of what is left. Against
the clean build the clock group is still 0.62 mW higher. The chains alone
take 0.27 mW more, the gates' own trees 0.419 mW (0.084 mW of it SLVT
leakage) against the part of the stock tree that they replace, which this
split does not separate. The combinational group is 0.02 mW lower, and
the hold cells' share of it halved.

The top on the flow of bf0b166
------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - trial of 7eddcd4
     - this run
   * - tree stage: mean at SS, setup, hold, hold cells
     - 497.0 ps, −29.3, −23.6 ps, 3,015
     - 510.1 ps, −1.1, −22.7 ps, 1,833
   * - global route: setup, hold, hold cells
     - −11.0, +7.1 ps, 3,234
     - −12.2, +9.2 ps, 2,126
   * - router violations after routing
     - 0
     - 0
   * - first ECO: setup, hold on extracted wires before repair
     - stopped in this stage
     - −49.9, −51.2 ps
   * - first ECO: hold cells after it, router violations
     - 
     - 2,379 (874 on header inputs, 1,308 on other register inputs), 0

The top's mean follows the slices' 292.8 ps of the older views; with this
slice's 288.0 ps it would come about 5 ps earlier. The first ECO stage
repaired to +10.1 ps setup and +10.0 ps hold on its own estimate and routed
with no violation; the run was in the second ECO stage when this record
was written, so the top's final hold cell count is not known. The first
ECO adds 253 hold cells to the 2,126 of global route, and the later stages
add more, so the top is likely to end above the 2,000 aimed at.
