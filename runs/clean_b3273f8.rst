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

- The second ECO round (1,367 s) and the slow-wire stage (898 s, 17 nets
  over the slew limit routed again on M6 and M7, 5 shift-mode hold buffers
  for -22.2 ps on ``hresetn``) brought the top to setup +5.9 ps and hold
  +3.3 ps on the extracted wires. The repeater stage found three nets still
  over the slew limit and left them (``does not cross``). The hold stage
  added nothing. The final stage read setup +5.9 ps and hold +3.3 ps.

The build was resumed at 17:14 after a session stop in the second ECO round,
from its stamps; no stage was held or forced.

Sign-off and the own checks of the top
--------------------------------------

.. code-block:: text

   FAIL  electrical   9 of 13 items passed, 97 s
           fail slew/func/SS: 3 pins over; worst u_slice1/scan_in[2] 0.08593 ns (at most 0.06), u_slice1/scan_en 0.07634 ns (at most 0.06)
   FAIL  clocks       15 of 16 items passed, 382 s
           fail port_skew/func/SS/clk: 0.052531 ns (at most 0.042), u_header_in.in_handle[5]$_DFF_P_/CLK at 0.6605, mean 0.6079; 144 of 457 port registers over
   SIGNOFF FAIL comacchio_lb (not signed off): 26 passed; failed: clocks, electrical; ...

Every other check passed, DRC (2,684 s), LVS, IR drop and mutants among
them. Flat timing of the new assembly passed at both corners in both modes:

.. code-block:: text

   mode   corner  setup WNS  hold WNS
   func   SS          +5.9      +3.3
   func   FF        +128.3      +4.3
   shift  SS        +402.3     +29.0
   shift  FF        +579.3      +4.5

All 676 timed slice port paths stay within their budgets at SS, the nearest
being ``u_slice3/cfg_inject`` at 439 ps outside (budget 440) and
``u_slice1/req_key[40]`` at 192 ps inside (budget 250). The slices' mean
register arrival lies within -16.4 to +6.5 ps of the top's at SS and +6.8 to
+13.9 ps at FF (``flat_r6``: +10 to +27 and +25 to +29). Scan shift at both
levels, the four-state run, the physical checks, the check cases and the
slice's views passed. The top's views failed their check at all three
corners, each on the same 32 arcs:

.. code-block:: text

   FAIL early clock-to-output comacchio_lb fast scan_out[4] rise from clk: view 545.42 layout 531.02 diff +14.40 (u_slice1/clk)
   VIEWS FAIL: 32 items failed

Causes
------

- Slew. The three nets feed scan pins on the bottom edge of ``u_slice1``,
  inside the channel below it. The map SRAMs fill the west column from
  x = 26.9 to 43.6 um between y = 170.8 and 425.1 um, so the nearest row at
  that channel ends at x = 24.9 um, and the repair buffers stood there,
  driving about 95 um of M6 (15 fF, 1.1 kOhm). The slice's views limit
  every input pin to 60 ps since this commit; the old top had no such limit.
  The repeater stage took only nets that cross from one column to the
  other.
- Port register skew. All 144 registers over the limit sit behind two clock
  gates of the header input: ``g_quarter[0]``, which the tree builder had
  put behind a 41 ps delay buffer (``delaybuf_32_clk``), and the handle
  registers' gate on a late leaf. The tree stage's alignment moves leaf nets
  and can hang a late leaf only from buffers below its gate, so its pulls
  were undone (round 1 ended with 144 registers outside 20 ps, worst
  41.1 ps on estimated wires); routed, they came 46 to 55 ps late.
- Views. The view stage read the slices' late views alone, so the top's
  early view took the slices' late clock-to-output on the scan outputs that
  pass through them. The view check reads the early twins, as the top's own
  stages do.

Fixes (c83fdf2), each tried in a scratch copy of this build first:

.. list-table::
   :header-rows: 1

   * - fix
     - scratch result
   * - repeater stage: a net whose far loads are slice pins gets a repeater
       at the channel's mouth on the driver's side or the nearest free row,
       BUFx12f instead of BUFx6f
     - BUFx6f: 65.1 and 70.8 ps left; BUFx12f: no pin over the limit,
       setup +5.9 ps, routed with 0 violations
   * - new stage ``ports`` after the repeaters: a clock gate whose port
       registers lie outside 20 ps on average hangs from the net above it
       (through buffers) that brings them nearest the mean
     - three gates moved; 0 of 457 port registers over 42 ps (worst
       -33.8 ps at SS, +30.4 ps at FF, derated), setup +5.8 ps, func hold
       -5.3 ps before the hold stage, shift hold +7.6 ps (+8.9 before)
   * - view stage reads the early twins of the slices' views
       (``VIEW_EARLY_LIBS``)
     - the slice's views, rebuilt with the changed script, are byte for
       byte the same, so no top stage reruns on them

The build continues at c83fdf2 in the same folder (``runs/clean_c83fdf2.rst``).
