Spare cells at both levels
==========================

Both levels now carry groups of spare gates for metal-only fixes, placed by
``flow/scripts/spares.tcl`` after global placement and stitched into the scan
chains with the other registers. The trial ran both levels through their
clock trees, on the clean build's synthesis, floorplan and power grid
(f5e4d3d), with the slice's clean abstract under the top. It used the files
of 1d9ace2 before ``spares.tcl`` was tidied (variable names, and the site
width read from the rows). The tidied script gives the same 27 groups and 513
cells on the clean build's global placement of the slice.

.. code-block:: text

   Spares: 27 groups, 513 cells, 56.3 um2 (1.44% of 3918.6 um2 of cells), farthest register 19.4 um from a group
   Scan chain 0 on clk: 1274 flops behind 26 clock nets
   Spares: 16 groups, 304 cells, 33.4 um2 (1.45% of 2300.7 um2 of cells), farthest register 29.9 um from a group
   Scan chain 19 on clk: 828 flops behind 23 clock nets

The first slice run left the spares' supply pins open. The gates and ties
are set dont_touch, and the stage's ``global_connect`` then skips them:

.. code-block:: text

   [WARNING ODB-0383] spare_19_nor2_0 is marked do not touch and will be skipped in global connections.

``spares.tcl`` now runs ``global_connect`` before it sets dont_touch. On the
second run every spare has both supplies, and no stage warns again. The spare
flip-flops are left without dont_touch, because odb refuses to move a pin of
a dont_touch instance (``ODB-0370``, ``ODB-0369``), and the tree and the scan
stitch must both reconnect them.

After each level's tree, every spare (513 in the slice, 304 in the top)
keeps its master and stands within 4.7 um of the middle of its group. No
gate output is connected, and the spare flip-flops (54 and 32) hang on
buffers of the ungated ``clk`` tree with D on their group's tie. The farthest
register is 21.4 um from the middle of a group in the slice and 30.1 um in
the top. ``scripts/check_floorplan.py`` passes on the placed slice (chains of
1,274 and 1,275, 5,099 of 5,099 scan flops). ``make check-scan`` passes on
the slice after its tree (4 chains) and on the top after its tree with that
slice netlist (21 chains, 23,824 scan flops of which 248 are spares).

.. list-table::
   :header-rows: 1

   * - figure
     - clean build, f5e4d3d
     - with spares
   * - slice place: setup WNS, TNS, hold WNS (ps)
     - −20.0, −41.4, 0.0
     - −20.0, −41.4, 0.0
   * - slice after tree: setup WNS, TNS, hold WNS (ps)
     - 0.0, 0.0, −3.4
     - −2.3, −9.9, −13.7
   * - slice hold buffers after tree
     - 1,082
     - 1,169
   * - slice area after tree (um2)
     - 9,901
     - 9,969
   * - slice global route: overflow, wire length (um)
     - 0, 402,535
     - 0, 403,904
   * - slice global route: setup WNS, worst setup slack, hold WNS (ps)
     - 0.0, +1.3, −7.9
     - 0.0, +4.7, −8.2
   * - top place: setup WNS, worst setup slack, hold WNS (ps)
     - 0.0, +74.1, −14.5
     - 0.0, +95.7, −14.5
   * - top after tree: setup WNS, TNS, hold WNS (ps)
     - −33.4, −77.7, −29.4
     - −32.8, −78.1, −9.3
   * - top hold buffers after tree
     - 2,141
     - 2,300

Sign-off's logic and early checks were run on the databases after the tree
(``-D build=`` a folder whose ``final.odb`` is the tree stage's), with
``--only`` and ``--early``. They pass:

.. list-table::
   :header-rows: 1

   * - level
     - checks
     - result
   * - slice
     - structure, equiv, rtl, crossings, gatesim, placement, grid
     - pass; equiv proves 5,045 of 5,045 clocks and leaves the 54 spare
       flip-flops unpaired, rtl rests 20 of 15,886 points on random cycles as
       in the clean build
   * - slice
     - ``--early`` on the placed database
     - pass
   * - top
     - structure, equiv, rtl, crossings, gatesim
     - pass; equiv proves 3,403 of 3,403 clocks, rtl rests 488 of 11,318
       points on random cycles, the same number as in the clean build
   * - top
     - ``--early`` on the placed database
     - pass

The slice's worst hold after the tree is on input ports to configuration
registers (``cfg_aging_interval[11]`` to ``u_engine.interval_q[11]``, −13.4
ps), not on a spare, and global routing's repair brings the slice back to the
clean build's figures. Detailed routing of the slice was stopped in its third
pass (3,213 violations after the second, against 3,006 in the clean build).
The ECO stages and the final database were not run with the spares, so whether the later repair closes these paths is not
known. For the same reason sign-off's routing, DRC, LVS, timing, power and IR
checks, flat timing and ``scripts/check_physical.py`` were not run.
