First clock tree and routing of the top, run top_r1
===================================================

``make final-comacchio_lb NUM_CORES=8`` at commit 7aba0aa, on the views of
the slice of ``route_r5`` (mean register clock arrival 363.1 ps at SS and
207.5 ps at FF behind the slice's ``clk`` pin). The stages before the tree
were rerun on those views. A trial of the tree stage on the placed top came
first, in a scratch build, and decided its shape.

Clock tree
----------

The trial showed three ways that did not work:

- Slices hung from taps of the main tree, like the SRAMs: an unbuffered
  300 um line from the root to a slice took 270 ps, so the slices' registers
  came 40 to 340 ps early.
- Slices left on the main tree: the tree builder balanced them by the clock
  tree path in their views and pulled the top registers to 751 ps. Repair
  after the tree then found setup at −298 ps on the clock gates' enables in
  the dispatcher and 2,403 hold misses, and hold repair stopped at its buffer
  cap (RSZ-0060).
- A second tree-builder call for a slice clock net of its own stopped in
  characterization (CTS-0065).

The tree in this run (``flow/comacchio_lb/cts.tcl``) builds the main tree
with the slices and the map SRAMs off it. A root buffer beside the ``clk``
port drives one line to each slice's pin, with a buffer at least every 70 um.
Buffers at the root of the main tree then delay the top registers until the
latest slice is within 15 ps, and trim buffers in front of the earlier slices
bring each of them within 15 ps:

.. code-block:: text

   Slices: -217.3 -117.8 -24.8 -121.4 ps before the mean after 0 root buffers
   Slices: -12.7 86.8 179.8 83.2 ps before the mean after 9 root buffers
   Register clock arrival: mean 660.4 ps over 3283 pins
   u_map_path.g_map[0] clock arrival 592.4 ps, 68.0 ps before the registers' mean
   u_map_path.g_map[1] clock arrival 589.2 ps, 71.2 ps before the registers' mean
   u_map_path.g_map[2] clock arrival 583.1 ps, 77.4 ps before the registers' mean
   u_slice0 clock arrival 309.9 ps, inside 363.1 ps, -12.6 ps before the registers' mean
   u_slice1 clock arrival 297.1 ps, inside 363.1 ps, 0.2 ps before the registers' mean
   u_slice2 clock arrival 291.0 ps, inside 363.1 ps, 6.3 ps before the registers' mean
   u_slice3 clock arrival 300.8 ps, inside 363.1 ps, -3.4 ps before the registers' mean

With the registers 660 ps down the tree, the hold of every port register
against the reference register (5% derates on a common path that a port path
does not get back) needed 4,737 hold buffers. The resizer's default cap of
20% of the instances stopped that, so the top's own ``repair.tcl`` raises the
cap for hold repair to 60%.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS (ps)
     - note
   * - clock tree, after repair
     - −76.5 (TNS −373)
     - −47.5
     - 4,737 hold buffers, 71% of the core with the SRAMs and slices
   * - global route, after repair
     - −49.0 (one endpoint)
     - +10.0
     - no overflow, 7.8% of resources, 326,908 um; 541 more hold buffers
   * - detailed route
     - 
     - 
     - 2 violations left after 49 iterations, 48.6 minutes on 8 threads

The one endpoint at global route is ``u_core_regs.core_ready``, fed by the
four slices' ``rsp_ready`` outputs through an AND tree that crosses the
die from the top of the slice column: the path runs from 957 ps at
``u_slice0/rsp_ready`` to 1,324 ps at the register, against the 715 ps bound
on slice port paths. Registering each slice's ready beside the slice would
remove it, at one more cycle of STATUS.ready latency.

Detailed routing stopped at two M4 spacing violations, each between a map
SRAM's ``rdata[0]`` pin and the abutting edge of the SRAM below it
(``g_map[1]`` over ``g_map[2]`` and ``g_map[0]`` over ``g_map[1]``). The
three map SRAMs are stacked without a gap. A gap of one routing pitch between
them in ``flow/comacchio_lb/floorplan.tcl`` is the fix, and it needs the top
rebuilt from its floorplan.

.. code-block:: text

   violations by iteration: 14324 2074 996 79 17 17 2 2 2 ... 2
   Total wire length = 296289 um.
   Total number of vias = 205618.

ECO attempt
-----------

The ECO stage of ``eco_r1`` ran on the routed top as well. On the extracted
wires it inserted 57 buffers for 50 slew misses, took setup from 49 failing
endpoints to two (−18.2 ps with its 5 ps margin, at ``u_slice0``'s
``map_prev_blade[1]``), and added 161 hold buffers. It then stayed in
incremental global routing, on one thread, for 28 minutes with 21,061 nets
to route again, and was stopped to leave time for sign-off. The top's final
database is therefore the detailed route of this run, unchanged
(``eco-comacchio_lb`` in the Makefile copies it on).

The top was placed and routed on the views of ``route_r5``. The slice's ECO
(``eco_r1``) came later and changed its views, so the top's final stage and
its sign-off were run with the routed top held as it was
(``make final-comacchio_lb -o route-comacchio_lb``), on the new views. A build
from a clean checkout redoes the top from its floorplan on the new views.

Final stage
-----------

Two faults of the flow showed only at the top's final stage and sign-off, and
each needed the final stage again on the same routed top:

- The top's GDS held ``lb_slice`` as an empty cell, and sign-off's LVS
  stopped at once (``lb_slice is not drawn as in its library``). The slice's
  own GDS now goes into the top's stream.
- The tree stage had given each new clock net the name of its buffer
  (``slice_clock``, ``u_slice0_clock_line_1`` and so on). OpenSTA's SPEF
  reader then took those nets' nodes for the buffers' pins (1,578 warnings),
  and the flat timing check stopped with 38 drivers without parasitics. The
  top's ECO stage now renames any net that shares an instance's name (38
  here), and the tree stage names its nets apart.

With the clock lines' wires timed, the flow's own extracted report of the top
reads −87.1 ps of setup (TNS −242.5 ps) and −10.8 ps of hold, against
−67.2 ps and −30.4 ps before the rename.

Sign-off run signoff_top_r1
---------------------------

``signoff run signoff/comacchio_lb.toml -j 7 --record`` on the top, 66
minutes, most of it DRC on 252 of 1,260 windows. Every check that needs a
typical view of the slice stopped at once (``a macro's lib has no entry for
TT``), so the slice got a typical view (``abstract-typical-lb_slice``) and
those checks ran again with ``--only`` into
``build/signoff/comacchio_lb_rest`` (6 minutes). Together:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, grid, placement, macros, size, bench, coverage, mutants
       (30/30, 16/20), equiv, rtl, gatesim, parasitics, corners, power,
       constrained, exceptions, sdc, goals
     - pass
   * - lvs
     - pass, the slices traced to their pins
   * - drc
     - pass on the windows drawn
   * - routing
     - 2 M4 spacing markers where the map SRAMs abut
   * - slack
     - setup −87.1 ps at SS (7 endpoints, from ``u_slice3``'s event outputs
       to the counters); hold −7.4 ps at FF (26 endpoints), −41.7 ps in
       shift mode from ``scan_in[19]``
   * - clocks
     - port register skew up to 73.5 ps against 42 ps; clock pin slew up to
       194 ps at TT on 29 pins behind the dispatcher's clock gates
   * - electrical
     - 31 pins over 320 ps of slew at SS, 60 at FF, worst 482 ps
   * - structure
     - 100 unread inputs not yet listed under ``[[allow]]``
   * - crossings
     - 16 scan pass-through paths into the slices not yet listed
   * - ir
     - could not run: the bump sources did not lie on the grid's M9 straps;
       with sources on the straps, 6.30% and 6.43% against 2%
       (``power_ir.rst``)
   * - levels
     - open, since the slice's own run is open

Power on the workload is 139.0 mW at the top's level (132.5 mW of it in the
SRAMs, estimate), with a register clock latency of 616 ps and 147 ps of skew
at SS.
