Trial of 5190de9: the top on the slice of the clean build of 4b73899
=====================================================================

The clean build of 4b73899 signed off the slice and stopped in the top's
global route (``runs/clean_4b73899.rst``). We copied its build folder into a
clone of 5190de9, whose only flow change is ``repair_design_legal``, and ran
the top's stages again from the floorplan at eight threads:

.. code-block:: text

   make final-comacchio_lb abstract-comacchio_lb NUM_CORES=8 -o abstract-lb_slice -o abstract-slow-lb_slice \
     -o abstract-fast-lb_slice -o abstract-typical-lb_slice -o final-lb_slice -o synth-comacchio_lb

The ``-o`` options hold the slice's stages and the top's synthesis, whose
inputs changed (``procs.tcl``) or whose stamps name the first clone's paths.
So the slice is that of 4b73899, and the top is what the flow of 5190de9
gives on it at eight threads. It is a trial, not a release.

The port register stage then stopped in detailed routing (below). Its fix,
6d5fdcd, was pulled into the clone with ``procs.tcl`` kept at 5190de9 (the
head's copy differs in a comment only), so the stages before it stayed up
to date and the run went on from the port register stage.

The top's stages
----------------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - setup, hold (stage's own report)
     - hold cells
   * - tree
     - 
     - −31.4, −15.4 ps (mean 494.5 ps at SS, estimated wires)
     - 1,974
   * - global route
     - 290 s
     - −18.3, +8.8 ps
     - 2,139
   * - routing
     - 1,310 s
     - 0 router violations
     - 
   * - first ECO (extracted wires before, own estimate after)
     - 1,555 s
     - −61.6, −14.4 ps before; +10.4, +10.0 ps after; 0 router violations
     - 2,494
   * - second ECO
     - 1,604 s
     - −58.3, −18.0 ps before; +15.1, +10.1 ps after; 0 router violations
     - 2,593
   * - slow wires
     - 1,109 s
     - 11 hold buffers on 20 nets for ``shift`` hold (−59.9 to +10.0 ps)
     - 
   * - channel repeaters
     - 945 s
     - 4 repeaters at the channels' west mouths, one of them on the line to ``u_slice2``
     - 
   * - port registers (6d5fdcd)
     - 1,102 s
     - three header gates moved; worst port register −72.4 ps from the mean before, −71.6 ps after (derated, SS)
     - 
   * - hold
     - 1,001 s
     - −1.0 ps before, +6.0 ps after; setup +3.1 ps; 38 buffers
     - 
   * - final (extracted)
     - 
     - −11.7, +4.3 ps
     - 2,642

In global route the wider legalizing took its turn once:

.. code-block:: text

   [INFO DPL-0035]  wire8763
   [ERROR DPL-0036] Detailed placement failed.
   repair_design: legalizing again after DPL-0036
   [INFO DPL-0005] Max displacement: +/- 50000 sites horizontally, +/- 740 rows vertically.
   Diamond Move Success:          17942 (100.00%)

Hold cells by class (``scripts/hold_buffers.tcl``):

.. list-table::
   :header-rows: 1

   * - class
     - global route
     - first ECO
     - second ECO
   * - header inputs
     - 766
     - 766
     - 825
   * - other register inputs
     - 1,195
     - 1,510
     - 1,543
   * - scan paths
     - 121
     - 143
     - 150
   * - AHB inputs
     - 43
     - 43
     - 43
   * - SRAM address and control
     - 
     - 17
     - 17
   * - from the slices' outputs, slice inputs
     - 14, 0
     - 14, 1
     - 14, 1
   * - total
     - 2,139
     - 2,494
     - 2,593

At the final database: 826 on header inputs, 1,582 on other register
inputs, 151 on scan paths, 43 on AHB inputs, 17 at the SRAMs, 14 from the
slices' outputs, 3 at slice inputs, 5 on scan inputs and 1 on ``hresetn``,
2,642 in all (3,888 in the clean build of 24499c7).

The port register stage
-----------------------

As first run, the stage moved three header gates onto the nets above their
delay buffers. Two of the buffers (``delaybuf_1_77_1``, ``delaybuf_1_76_1``)
then drove nothing, and detailed routing stopped on their outputs:

.. code-block:: text

   [ERROR DRT-0222] Pin delaybuf_1_77_1/Y is not visited by any guide
   [ERROR DRT-0222] Pin delaybuf_1_76_1/Y is not visited by any guide

6d5fdcd takes such buffers out and routes their input nets again:

.. code-block:: text

   PORTS: delaybuf_1_77_1 drives nothing after the moves and is taken out
   PORTS: delaybuf_1_76_1 drives nothing after the moves and is taken out

One port register stands 72 ps before the mean, before and after the
stage, which moves only gates.

Setup at the final database
---------------------------

The final stage reads −11.7 ps at SS on a clock gating check, from
``hdr_valid`` to the enable of ``u_header_in.g_quarter[0].u_gate.u_icg``:

.. code-block:: text

    468.6  468.6   clock network delay (propagated)
    336.0  804.6 ^ input external delay
     44.9  852.6 ^ hold9568/Y (HB2xp67_ASAP7_75t_R)
     60.3  912.9 ^ hold7639/Y (HB2xp67_ASAP7_75t_R)
     49.0  961.8 ^ input489/Y (BUFx2_ASAP7_75t_L)
     61.1 1023.0 ^ _19891_/Y (OR2x4_ASAP7_75t_SL)
      9.8 1032.7 ^ u_header_in.g_quarter[0].u_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)
    287.4 1127.4   clock network delay (propagated)
    -81.4 1021.1   library setup time
          -11.7   slack (VIOLATED)

The port register stage moved this gate's clock about 22 ps earlier, and
the slow-wire stage had put ``hold9568`` on this input for ``shift`` hold.
Neither stage times the gate's enable against its new clock; the hold
stage's own setup figure was +3.1 ps on its estimate.

Clock tree
----------

``scripts/clock_tree.tcl`` on the final database (extracted wires, the
constraints' driving cell at the port):

.. code-block:: text

   Clock tree of comacchio_lb at slow: 3319 register clock pins
   Mean insertion 453.9 ps: cells 412.6 ps, wires 29.6 ps, port 11.7 ps
   Mean insertion 255.0 ps (fast)

The line to ``u_slice0``'s pin is five BUFx16f (SLVT) of 23 to 29 ps and
54 ps of wire, 185 ps from the port's driver. ``u_slice2``'s line now ends
in a channel repeater. The slice's registers sit 288.0 / 187.6 ps behind
its pin (views, SS / FF).

The pictures ``runs/lb_slice_clock.png`` (the slice of 4b73899) and
``runs/comacchio_lb_clock.png`` (this trial) show each level's clock nets
over its placed cells, from ``flow/scripts/picture.tcl``.
