Clean build of 24499c7
======================

``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` started at 00:14 on a
fresh clone of ``f5e4d3d`` whose ``build/`` did not exist, with no stage held
and nothing copied in. While the slice was being built, the clone was moved
forward with ``git pull --ff-only`` twice, to take the top's new hold stage
(``runs/hold_buffers.rst``):

.. list-table::
   :header-rows: 1

   * - time
     - commit
     - files changed
     - stage running
   * - 00:14
     - ``f5e4d3d``
     - 
     - ``synth-lb_slice`` (first stage)
   * - 01:11
     - ``44a8715``
     - ``flow/comacchio_lb/eco_hold.tcl``, ``runs/hold_buffers.rst``
     - ``eco-lb_slice``
   * - 02:11
     - ``24499c7`` (through ``f1876ac``)
     - the same two files
     - ``route-comacchio_lb``

``eco_hold.tcl`` is read only by ``hold-comacchio_lb``, which started at
03:55, so every stage ran with the files of ``24499c7``. A ``make handoff``
in the same clone at 04:20 found every stage of both levels up to date, from
``synth-lb_slice`` to ``abstract-typical-comacchio_lb``, and so did
``make abstract-lb_slice abstract-comacchio_lb NUM_CORES=8`` after the
clone was moved to ``ca0cac7``, the commit of this record.

Stages
------

.. list-table::
   :header-rows: 1

   * - level
     - stages
     - time
   * - ``lb_slice``
     - synthesis to views, 14 stages (routing 1,773 s, ECO 1,703 s)
     - 00:14 to 01:33, 79 minutes
   * - ``comacchio_lb``
     - synthesis to views, 18 stages (routing 1,386 s, the two ECO rounds
       1,348 and 1,497 s, the slow-wire, repeater, port register and hold
       stages 986 to 1,028 s each)
     - 01:33 to 04:18, 165 minutes
   * - sign-off and own checks
     - 
     - 04:18 to 06:01

The build repeats the build folder of ``runs/clean_b3273f8.rst`` exactly up
to the hold stage. The slice's ``6_vt.odb``, ``final.def``, ``final.v`` and
every Liberty and LEF view have the same MD5 sums, and so have the top's
``2_floorplan.odb``, ``5_cts.odb``, ``6_route.odb``, ``6_eco1.odb``,
``6_eco.odb``, ``6_wires.odb``, ``6_repeat.odb`` and
``6_ports_unfilled.odb``. Only the top's synthesized netlist differs, in the
source paths that it carries. The stages take a fixed thread count, and at
eight threads they gave the same databases in both runs.

The hold stage found the same 61 endpoints under its margin as trial ``H2``
and added the same 52 buffers, hold +6.0 ps and setup +5.8 ps after repair,
and routed them to zero violations. The routed top holds 19,796 cells with
3,888 hold buffers (``scripts/hold_buffers.tcl``):

.. list-table::
   :header-rows: 1

   * - class
     - buffers
   * - header inputs
     - 1,366
   * - other register inputs
     - 1,988
   * - scan paths
     - 416
   * - AHB inputs
     - 43
   * - SRAM address, control and write data
     - 45
   * - from the slices' outputs
     - 24
   * - slice inputs
     - 4
   * - ``hresetn``
     - 2

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS lb_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS comacchio_lb: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Every figure of the slice's report equals that of ``runs/clean_b3273f8.rst``
except the bench's simulation time (setup +5.9 ps, hold +3.7 ps, 28.4 mW).
At the top only what the hold buffers touch moved:

.. list-table::
   :header-rows: 1

   * - figure (top)
     - ``clean_c83fdf2``
     - this build
   * - setup at SS
     - +5.8 ps
     - +5.8 ps
   * - hold at FF / TT / SS
     - +2.3 / +5.9 / +2.6 ps
     - +6.0 / +10.3 / +6.2 ps
   * - cells, cell area
     - 19,760, 2,845.9 um2
     - 19,796, 2,848.6 um2
   * - wire length
     - 309,678 um
     - 309,796 um
   * - port register skew, SS / TT / FF
     - 27.1 / 14.0 / 28.1 ps
     - 27.1 / 14.0 / 28.1 ps
   * - clock pin slew, TT
     - 51.5 ps
     - 51.5 ps
   * - static IR drop, VDD / VSS
     - 1.51% / 1.64%
     - 1.51% / 1.64%
   * - power on the workload (estimate)
     - 139.0 mW
     - 139.0 mW
   * - DRC (252 of 1,260 windows), LVS, routing
     - pass
     - pass

``runs/signoff.csv`` was written by this run (``--record``).

Flat timing
-----------

.. code-block:: text

   mode   corner  setup WNS  hold WNS
   func   SS          +5.8      +6.2
   func   FF        +127.4      +4.3
   shift  SS        +402.3     +29.0
   shift  FF        +579.3      +6.9

The slice port table is that of ``runs/clean_c83fdf2.rst`` except the
response outputs, whose worst hold at FF rose from +2.3 to +6.9 ps: all 676
timed paths are within 440 ps outside (``cfg_*`` 439 ps, ``evt_*`` 438 ps)
and 250 ps inside (``req_key[40]`` 192 ps). Hold at FF in ``func`` now ends
inside the slices (``bucket0_s3`` to ``bucket0_s4``, +4.3 ps). The slices'
mean register arrival is unchanged, 15.8 ps before to 7.1 ps after the
top's at SS and 7.0 to 11.7 ps after it at FF.

Own checks
----------

The make signoff run ended at 06:01 with ``signoff: all passed``: flat
timing and its case, ``check-scan`` at both levels (4 of 4 slice chains, 21
of 21 top chains), the four-state run (0 unknown outputs), the physical
checks (slice 53.5% with macros and 13.9% SLVT, top 4.1% SLVT of 19,796
cells), the check cases, and ``check-views`` at SS, TT and FF for both
levels with its case. The whole run, from the first stage to the last
check, took 5 hours 47 minutes at eight threads.

Hand-off and pictures
---------------------

``make handoff NUM_CORES=8`` in the same clone, run at 04:20 while the
sign-off was running, found every stage up to date, ran flat timing (the
same summary as above) and ended with ``HANDOFF PASS: 0 items failed``.
``make pictures`` then drew ``runs/*.png`` from this build, again with every
stage up to date. No ``--release`` run was made on this build.

Weak spots
----------

- The other stages that read extracted wires still read the SPEF once in a
  two-corner session (``runs/hold_buffers.rst``).
- The top's flow holds each slice port path to 715 ps with the slice's
  views and not its own 440 ps share, so ``cfg_*`` (439 ps) and ``evt_*``
  (438 ps) stand 1 and 2 ps inside the share by chance of the routing.
- The clone was moved forward twice during the run. The stamps show which
  files each stage read, and the hold stage was the only one to read a
  changed file, but the run did not begin at the commit it ends at.
