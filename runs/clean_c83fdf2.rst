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
