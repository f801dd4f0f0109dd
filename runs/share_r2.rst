A budget view of the slice for the top's stages (share_r2)
==========================================================

The top's stages hold each slice port path to 715 ps with the slice's real
view, so they see the whole path and only flat timing judges the top's
440 ps (``runs/share_r1.rst``). With ``BUDGET_VIEW=1`` the top's own stages
read a copy of the slice's late SS view in which every boundary setup arc
(``rst_n``, ``req_*``, ``map_*``, ``cfg_*``) and clock-to-output arc
(``rsp_*``, ``evt_*``) carries the slice's 250 ps instead of its real inner
timing. The same 715 ps bound then holds the top's part. Hold arcs, the early
views and the FF view stay real, and the top's views, checks, sign-off and
flat timing keep the real view.

The copy is written by ``make budget-view-lb_slice`` from the routed slice:
``scripts/slice_budget_figures.tcl`` measures the slice's figures and
``scripts/budget_view.py`` rewrites the view. The generator stops on any
boundary pin or arc it cannot read, and ``make budget-view-case`` feeds it a
view with the setup arc of ``cfg_inject`` taken out
(``tests/cases/view_setup_dropped.py``), which it refuses:

.. code-block:: text

   budget_view: build/lb_slice/budget/case/lb_slice_slow.lib: cfg_inject has 0 setup_rising arcs on clk, expected one

Arc values
----------

Flat timing splits an input path at the first cell inside the slice and an
output path at the input of the slice's output buffer. Each part is counted
from its own level's mean register clock arrival, taken midway between early
and late, with the launch and capture registers also taken midway. In the
top, the slice's setup arc is counted from the early clock at the slice's
clock pin and is not derated, while a clock-to-output arc starts at the late
clock at the pin and takes the top's late cell derate (1.05).
``write_timing_model`` writes the arcs without derates, and each table entry
is the arrival at the output buffer's input plus the buffer and wire at that
load. For the 715 ps check to read the top's part against 440 ps:

.. code-block:: text

   setup arc          = 250 - I + w
   clock-to-output(C) = (250 + I) / 1.05 + real arc(C) - a

- ``I`` is the slice's mean register clock arrival from its undriven clock
  pin, midway between early and late, as flat timing measures a level's mean
  (the latency file holds the late mean).
- ``w`` is the late wire delay from the input port to its first cell, which
  flat timing counts outside.
- ``a`` is the arrival at the output buffer's input without derates, rise
  and fall, so that the buffer and the slice's piece of the wire stay with
  the load as flat timing counts them.

.. list-table::
   :header-rows: 1

   * - slice views
     - I (late mean)
     - setup arcs
     - clock-to-output at the least load
   * - clean build of 24499c7
     - 337.6 ps (366.1)
     - −87.5 to −87.3 ps
     - 582.8 to 593.6 ps
   * - trial of bf0b166
     - 266.7 ps (288.0)
     - −16.7 to −15.0 ps
     - 515.2 to 525.5 ps

Check on the clean build
------------------------

We timed the clean build's routed top (``final.odb``, ``final.spef``, SS,
func) with the budget view in ``scripts/budget_slack.tcl`` and set each port
group's worst slack against 440 ps less flat timing's worst outside time
(``build/flat/func_SS/ports.csv``). ``scripts/budget_groups.py`` splits the
difference at the budget view's worst pin into the clock terms below. The
split column is the slack less those terms, and rest is what is left
against flat timing.

.. list-table::
   :header-rows: 1

   * - ports
     - budget view
     - 440 − flat outside
     - difference
     - slice clock pin
     - top register
     - level means
     - rest
   * - ``req_*``
     - +36.0
     - +110
     - −74.0
     - −19.1
     - −52.5
     - −2.2
     - −0.2
   * - ``map_*``
     - −21.2
     - +52
     - −73.2
     - −18.4
     - −38.6
     - −16.2
     - 0.0
   * - ``cfg_*``
     - −69.2
     - +1
     - −70.2
     - −19.1
     - −48.2
     - −2.2
     - −0.8
   * - ``rst_n``
     - +226.4
     - +288
     - −61.6
     - −19.2
     - −40.1
     - −1.9
     - −0.4
   * - ``rsp_*``
     - −39.6
     - +13
     - −52.6
     - −19.1
     - −40.8
     - +2.2
     - +5.1
   * - ``rsp_ready``
     - +94.6
     - +153
     - −58.4
     - −19.1
     - −40.6
     - +2.2
     - −0.9
   * - ``evt_*``
     - −38.4
     - +2
     - −40.4
     - −18.2
     - −41.2
     - +16.2
     - +2.8

All figures are in ps. Flat timing's outside times are good to about 1 ps,
since it rounds them and reads its paths with four digits. The arcs
reproduce the split: over all 676 port pins the rest lies between −7.4
and +8.5 ps, and at the groups' worst pins within 5.1 ps. Every group is
still 40 to 74 ps below 440 − outside, for reasons that lie in the top's
clocks, not in the view:

- The slice's clock pin is timed early at an input and late at an output,
  18 to 19 ps from the midway arrival that the split uses.
- The top's register is timed late as a launch and early as a capture,
  39 to 53 ps from its midway arrival.
- Clock reconvergence gives nothing back (0.0 on every path), because the
  slices' tree leaves the ``clk`` port apart from the top's.
- The slices' own means stand −16 to +16 ps from the top's, as the top's
  tree placed them. The split counts that in the 125 ps margin.
- The largest rests are on output pins, up to +8.5 ps. There the view
  drives the top's net with its table slew: at ``u_slice3/rsp_blade[7]``
  84 ps, where flat timing has 168 ps at the first top cell behind the
  slice's BUFx2, and that cell is 11 ps faster in the top. The input pins'
  rests, down to −7.4 ps, where the top reads a later arrival at the pin
  than flat timing at the first cell, were not traced.

So the budget view makes the top hold its part plus the clock variation of
both ends, about 60 ps in all, which the 125 ps margin counts as 25 ps.

Trial to global route
---------------------

We copied the slice views and final database of the trial of bf0b166
(``runs/trial_bf0b166.rst``) into ``build/lb_slice`` and the top's synthesis
of the same trial (same RTL) into ``build/comacchio_lb``, and
ran the top from the floorplan, where the views enter, with:

.. code-block:: text

   make grt-comacchio_lb NUM_CORES=3 BUDGET_VIEW=1 -o abstract-lb_slice -o abstract-slow-lb_slice -o synth-comacchio_lb

The ``-o`` options keep make from the slice's stages and the top's
synthesis, whose stamps would not match at three threads. The six stages
took 29 minutes (global placement 455 s, tree 367 s, global route 603 s).
The files are those of 4b73899 with this change. For a baseline we took the global-route
database of that trial's top, built at bf0b166 on the older slice views of
the trial of 7eddcd4 with the real view in its stages, and measured it the same way. Both are
timed at SS with the stages' own estimate on the stored global routes, and
with the SDC's ``scan_en`` held at 0 as in flat timing. The budget view is the
trial's for both, so the baseline figures carry the 4.8 ps by which its slices'
late mean differs. The split estimates 440 less the outside time at the worst
pin.

.. list-table::
   :header-rows: 1

   * - ports
     - baseline: budget view
     - baseline: split
     - baseline: 715 real
     - trial: budget view
     - trial: split
     - trial: 715 real
   * - ``req_*``
     - +51.0
     - +93.1
     - +131.3
     - +49.1
     - +96.7
     - +151.7
   * - ``map_*``
     - +21.9
     - +49.2
     - +122.9
     - +56.2
     - +96.0
     - +134.6
   * - ``cfg_*``
     - −50.0
     - −12.0
     - +20.5
     - +39.2
     - +92.0
     - +137.9
   * - ``rst_n``
     - +185.6
     - +216.0
     - +249.4
     - +219.7
     - +258.2
     - +325.4
   * - ``rsp_*``
     - −74.3
     - −14.4
     - +89.4
     - −1.5
     - +50.6
     - +171.5
   * - ``rsp_ready``
     - +163.1
     - +222.1
     - +235.1
     - +226.1
     - +284.4
     - +303.5
   * - ``evt_*``
     - −146.8
     - −85.0
     - +15.9
     - −27.9
     - +11.2
     - +96.1

The baseline's 715 real column uses its own views of 7eddcd4, the trial's
the slice views of bf0b166.

.. list-table::
   :header-rows: 1

   * - global route
     - baseline
     - trial
   * - setup WNS, TNS (stage's report, its own views)
     - −12.2, −12.2 ps
     - −27.9, −63.8 ps
   * - hold WNS (stage's report)
     - +9.2 ps
     - +7.1 ps
   * - hold WNS, the database read again as the stage reads it
     - −12.1 ps
     - −36.1 ps
   * - setup WNS with the other view at SS
     - −146.8 ps (budget)
     - 0.0 ps (real)
   * - hold cells (``scripts/hold_buffers.tcl``)
     - 2,126
     - 1,515
   * - of them: header inputs, other register inputs, slice outputs
     - 874, 1,073, 13
     - 476, 848, 28

The stage's setup repair took the trial from −124.1 to −28.9 ps. After it,
eight slice pins read negative with the budget view: five ``evt_*`` pins of
``u_slice1`` and one of ``u_slice0`` into the event counters (−27.9 ps at
worst), and two ``rsp_blade`` pins of ``u_slice3`` (−1.5 ps).

.. code-block:: text

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -124.142 |   -85751.2 |     -939.7 |     64 | u_counters.g_count\[6\].event_q\[0\]$_SDFF_PN0_/D
    final |       0 |     114 |       21 |      0 |     4 |    +0.0% |  -28.879 |   -85456.9 |      -69.7 |     10 | u_counters.g_count\[6\].event_q\[0\]$_SDFF_PN0_/D

Control at the tree stage
-------------------------

To tell the view from the newer slice, we ran the same stages with the real
view into a folder of their own (``make grt-comacchio_lb NUM_CORES=3
BUILD=build/control -o abstract-lb_slice -o synth-comacchio_lb``). That run
failed in the global-route stage, where ``repair_design`` could not place
one of its own buffers:

.. code-block:: text

   [INFO DPL-0035]  wire8763
   [ERROR DPL-0036] Detailed placement failed.

The clean build of 4b73899 stopped on the same buffer in the same stage
(``runs/clean_4b73899.rst``), and the flow now legalizes it again with a
wider search (``repair_design_legal``). The comparison therefore stops
at the tree stage (``5_cts.odb``, the stage's own estimate with the clock wires on M5, SS). The global placement is timing
driven, so the view changes the placement, the tree and where the slices'
clocks end up against the top's (the level column of ``budget_groups.py``:
``u_slice0`` sits 39 ps after the top's mean in the control, 15 ps in the
trial).

.. list-table::
   :header-rows: 1

   * - ports
     - control: budget view
     - control: split
     - control: 715 real
     - trial: budget view
     - trial: split
     - trial: 715 real
   * - ``req_*``
     - +65.0
     - +77.6
     - +157.8
     - +76.8
     - +112.6
     - +182.7
   * - ``map_*``
     - +56.3
     - +59.7
     - +157.4
     - +62.1
     - +91.1
     - +143.8
   * - ``cfg_*``
     - −24.2
     - −9.5
     - +74.7
     - +25.2
     - +70.0
     - +124.4
   * - ``rst_n``
     - +239.7
     - +243.4
     - +345.4
     - +225.0
     - +252.9
     - +330.7
   * - ``rsp_*``
     - −186.8
     - −99.9
     - −27.1
     - −10.8
     - +41.3
     - +150.1
   * - ``rsp_ready``
     - +42.9
     - +117.0
     - +120.3
     - +111.6
     - +171.9
     - +189.1
   * - ``evt_*``
     - −74.5
     - +7.7
     - +98.5
     - −36.4
     - +21.6
     - +136.6

.. list-table::
   :header-rows: 1

   * - tree stage
     - baseline
     - control
     - trial
   * - setup WNS, TNS (stage's report, its own views)
     - −1.1, −1.1 ps
     - −31.4, −79.3 ps
     - −36.4, −83.0 ps
   * - hold WNS (stage's report)
     - −22.7 ps
     - −15.4 ps
     - −22.3 ps
   * - hold cells
     - 1,833
     - 1,974
     - 1,361

In the control the stage's worst path runs inside the top, into
``u_dispatch`` (−31.4 ps), and ``u_slice0/rsp_hit`` misses even the real
715 ps bound by 27.1 ps. In the trial the stage's worst is the budget view's
``evt_*`` at −36.4 ps, while the split estimates every group inside 440 ps.
Most of the difference in hold cells is on the header inputs (766 against
476), which follow the top's mean clock arrival and not the slices' arcs.

What failed or went unchecked
-----------------------------

- The trial's own WNS of −27.9 ps is the budget view's ``evt_*`` paths, of
  which about 39 ps is clock variation that the split leaves to the margin.
  The top stays within 440 ps there by the split's estimate (+11.2 ps).
- The clock terms can't be carried by a view, since they depend on the
  top's tree. Until they are handled, the budget view holds the top some
  60 ps tighter than the split.
- The figures need the routed slice database and the SPEF of its view stage.
  The hand-off views alone don't give the midway mean, so the slice's view
  stage would have to write the figures for the top to build the copy.
- The integration notes give 25 ps of the 125 ps margin to clock variation
  on the unshared paths. The top's side alone takes 57 to 72 ps of it on
  the clean build, because the slices' tree shares nothing with the top's
  below the port. Flat timing still closes there, since the real inside
  times are 60 to 140 ps under 250.
- The generator takes the top's late derate as an option (1.05), not from
  the SDC.
- The real views are written without derates. The top derates their
  clock-to-output arcs by 1.05 but not their setup arcs, so the slice's
  inner paths behind its input pins enter the present 715 ps check without
  derates.
- The stage's own hold figure could not be reproduced from its database.
  Read again with both corners, ``scan_en`` free and the stored global
  routes, setup matches the stage (−27.9 ps) but hold reads −36.1 ps in the
  trial (``u_slice2/evt_drop`` into ``u_counters.g_count[13]`` at FF,
  through three hold cells) and −12.1 ps in the baseline, against +7.1 and +9.2 ps
  in the logs. The cause was not found. Our SS sessions with ``scan_en`` at
  0 read −11.7 ps in the trial (``u_core_regs.cfg_aging_interval[1]``) and
  +7.4 ps in the baseline.
- The control failed at global route (DPL-0036), so the view's effect on
  its own is known only at the tree stage. Placement and tree differ between
  the runs from global placement on, so the hold cell counts are not the
  view's effect alone.
- Nothing ran past global route. Routing, extraction, flat timing and
  sign-off of the trial were not run.
