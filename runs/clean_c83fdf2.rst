Clean build of c83fdf2
======================

The build folder of ``runs/clean_b3273f8.rst`` (started empty at 13:57 on a
fresh clone of ``b3273f8``, no stage held) was brought to ``c83fdf2`` with
``git pull --ff-only`` and ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record``
ran again, at 20:10. Every stage keeps a hash of its inputs' content and its
command, so a stage reran only where ``c83fdf2`` changed what it reads:

.. list-table::
   :header-rows: 1

   * - stage
     - at ``c83fdf2``
     - why
   * - every slice stage to ``final-lb_slice``; the top to ``wires``
     - up to date
     - inputs unchanged
   * - ``abstract-*-lb_slice``
     - ran, 56 s a corner
     - ``flow/scripts/abstract.tcl`` changed; the views came out byte for
       byte the same, so no top stage reran on them
   * - ``repeat-comacchio_lb``
     - ran, 977 s
     - ``flow/comacchio_lb/eco_repeat.tcl`` changed
   * - ``ports-comacchio_lb``
     - ran, 995 s
     - new stage
   * - ``hold``, ``final``, ``abstract-*-comacchio_lb``, sign-off, own checks
     - ran
     - their inputs follow

The repeater stage put a BUFx12f in front of each of the three slice scan
pins that broke the 60 ps limit, beside their old drivers, since the map
SRAMs leave no row nearer the channel:

.. code-block:: text

   REPEAT: net10643 from wire10644 (24.0, 304.4): 1 loads on the west side through channel_repeater_1 at y 297.9
   REPEAT: net10641 from wire10642 (24.0, 304.7): 1 loads on the west side through channel_repeater_2 at y 297.9
   REPEAT: net10644 from wire10645 (23.5, 300.1): 1 loads on the west side through channel_repeater_3 at y 297.9

The port register stage moved three clock gates of the header input:

.. code-block:: text

   PORTS: before: mean 654.9 ps, worst port register 55.4 ps from it, 144 of 457 over 42 ps
   PORTS: u_header_in.u_gate_handle.u_icg, 16 port registers 55.2 ps from the mean on average (worst 55.4), moved from clknet_leaf_4_clk to delaynet_35_clk, worst about 8.8 ps
   PORTS: u_header_in.g_quarter\[0\].u_gate.u_icg, 128 port registers 48.4 ps from the mean on average (worst 54.0), moved from delaynet_32_clk to clknet_leaf_0_clk, worst about 5.1 ps
   PORTS: u_header_in.g_quarter\[2\].u_gate.u_icg, 95 port registers 23.1 ps from the mean on average (worst 28.1), moved from delaynet_31_clk to clknet_leaf_1_clk, worst about 11.6 ps
   PORTS: after: mean 654.4 ps, worst port register -33.8 ps from it, 0 of 457 over 42 ps

Its figures are derated arrivals at SS (sign-off reads 52.5 ps where this
reads 55.4). Setup stayed at +5.8 ps; hold fell to -5.3 ps at FF on the
moved registers' paths, which the hold stage repairs next.

The hold stage then added 16 buffers, and the final stage read setup
+5.8 ps and hold +2.2 ps. The routed top holds 19,760 cells with 3,852 hold
buffers (``scripts/hold_buffers.tcl``): 1,366 on header inputs, 1,955 on
other register inputs, 416 on scan paths, 46 at the SRAMs, 43 on AHB
inputs, 25 at the slices' pins and 2 on ``hresetn``.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS lb_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS comacchio_lb: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure (top)
     - b3273f8
     - c83fdf2
   * - setup at SS
     - +5.9 ps
     - +5.8 ps
   * - hold at FF
     - +3.3 ps
     - +2.3 ps
   * - port register skew, SS / TT / FF
     - 52.5 (fail) / 31.5 / 28.0 ps
     - 27.1 / 14.0 / 28.1 ps
   * - slew at the slices' input pins, SS
     - 85.9 ps (fail, limit 60)
     - 58.2 ps
   * - clock pin slew, TT
     - 51.5 ps
     - 51.5 ps
   * - static IR drop, VDD / VSS
     - 
     - 1.51% / 1.64%
   * - power on the workload (estimate)
     - 139.0 mW
     - 139.0 mW
   * - cell area
     - 
     - 2,845.9 um2
   * - DRC, LVS, routing
     - pass
     - pass

The slice's figures are those of ``runs/clean_b3273f8.rst``; its database
did not change, and its rows of ``runs/signoff.csv`` were written again with
the same values.

Flat timing
-----------

.. code-block:: text

   mode   corner  setup WNS  hold WNS
   func   SS          +5.8      +2.6
   func   FF        +127.4      +2.3
   shift  SS        +402.3     +29.0
   shift  FF        +579.3      +2.4

.. list-table::
   :header-rows: 1

   * - slice ports
     - worst outside (of 440 ps)
     - worst inside (of 250 ps)
     - worst setup, SS
     - worst hold, FF
   * - ``req_*``
     - 330 ps
     - 192 ps
     - +206.8 ps
     - +14.5 ps
   * - ``map_*``
     - 388 ps
     - 190 ps
     - +149.2 ps
     - +51.5 ps
   * - ``cfg_*``
     - 439 ps
     - 189 ps
     - +109.2 ps
     - +70.2 ps
   * - ``rst_n``
     - 152 ps
     - 190 ps
     - +388.2 ps
     - +40.1 ps
   * - ``rsp_valid``, ``rsp_blade``, ``rsp_hit``
     - 427 ps
     - 108 ps
     - +198.5 ps
     - +2.3 ps
   * - ``rsp_ready``
     - 287 ps
     - 145 ps
     - +298.6 ps
     - +42.6 ps
   * - ``evt_*``
     - 438 ps
     - 125 ps
     - +199.9 ps
     - +34.5 ps

The slices' mean register arrival lies 15.8 ps before to 7.1 ps after the
top's at SS and 7.0 to 11.7 ps after it at FF. A ``make flat-timing`` run
on the same databases in a second checkout, at four threads, gave the same
summaries and the same port tables, line for line.

Weak spots
----------

- The top's flow holds each slice port path to 715 ps with the slice's
  views and not its own 440 ps share, so ``cfg_inject`` (439 ps) and the
  event outputs (438 ps) stand 1 and 2 ps inside the share by chance of the
  routing.
- ``func`` hold at FF is +2.3 ps at the top and in flat timing, about the
  hold stage's 2 ps margin, so a later change to the top has no hold to
  spend.
- The port register stage copies the tree stage's port register search
  and writes its own arrival and driver procedures beside ``eco.tcl``'s, and
  ``abstract.tcl`` holds a third copy of the early-twin Liberty loop of
  ``libraries.tcl`` and ``scripts/check_views.tcl``. Sharing them changes
  the inputs of the tree, ECO and view stages, which reruns the top.
- No run started from an empty build folder at c83fdf2 itself.

Own checks
----------

The make signoff run ended with ``signoff: all passed``: flat timing and its
case, ``check-scan`` at both levels (4 of 4 slice chains, 21 of 21 top
chains, 23,576 flops), the four-state run (0 unknown outputs), the physical
checks (slice 53.5% with macros and 13.9% SLVT, top 4.1% SLVT), the check
cases, and ``check-views`` at SS, TT and FF for both levels with its case
(``runs/handoff_views.rst``).

A stage rerun outside the build
-------------------------------

``make pictures`` was run at 21:50 in a second checkout whose ``build/`` is a
link to this build folder. The stamps hold the RTL's absolute paths, so
synthesis and the floorplan of both levels ran again there (83 s and 181 s,
44 s each), while the make signoff run was in the top's sign-off. Every
stage after the floorplan stayed up to date, so the floorplan databases came
out the same and the netlists differ at most in their source paths. The
stamps of those four stages now name the second checkout's paths.
``make handoff`` therefore ran in that second checkout (a clean checkout of
6e4d39f, whose design and flow files are those of c83fdf2), where only the
slice's synthesis ran again, its stamp having been lost when a first
``make handoff`` in this folder was stopped as it began to synthesise.

Release 1.0
-----------

Both release runs ran on a clean checkout of 6e4d39f (c83fdf2's design and
flow files, with this build's ``runs/signoff.csv``), ``build/`` linked to
this build folder, each with an output folder of its own:

.. code-block:: text

   signoff run signoff/lb_slice.toml -j 4 --release
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS lb_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   signoff run signoff/comacchio_lb.toml -j 7 --release
   PASS  drc          3 of 3 items passed, 3652 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS comacchio_lb: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

``lock`` is not applicable there, since that checkout has no locked limits
beside it; ``signoff lock`` passes on the project's own checkout (0 of 2
locked files missing or changed).

Hand-off
--------

``make handoff NUM_CORES=8`` on the same checkout of 6e4d39f ran flat timing
again (pass, the same figures), collected both levels' GDS, netlists, SPEF,
SDC, LEF and late and early Liberty at SS, TT and FF with the flat reports
into ``build/handoff``, and checked that every flat session lists every
slice pin:

.. code-block:: text

   PASS func_FF/ports.csv lists 712 of 712 slice pins
   HANDOFF PASS: 0 items failed
