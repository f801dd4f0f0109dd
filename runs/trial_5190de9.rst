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

Sign-off and flat timing
------------------------

The top's sign-off ran without the checks that read only the RTL and the
bench (no RTL changed), in two parts beside each other, each with an output
folder of its own:

.. code-block:: text

   signoff run signoff/comacchio_lb.toml -j 6 --only placement,macros,grid,routing,power,ir,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,levels,structure,size,equiv,lvs,crossings,goals
   signoff run signoff/comacchio_lb.toml -j 2 --only drc

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 478 s
           fail slew/func/SS: 1 pins over; worst u_slice2/clk 0.05651 ns (at most 0.05)
   PASS  slack        36 of 36 items passed, 479 s
   FAIL  clocks       15 of 16 items passed, 706 s
           fail port_skew/func/SS/clk: 0.062644 ns (at most 0.042), u_return.res_hit$_DFF_P_/CLK at 0.3567, mean 0.4194; 1 of 457 port registers over
   SIGNOFF FAIL comacchio_lb (not signed off): 18 passed; failed: clocks, electrical, goals; not run: lock, design, bench, coverage, mutants, gatesim, rtl, frozen, antenna, drc, rebuilt, faults, record

``goals`` failed only because the bench did not run in this part, so its
throughput and latency figures were missing. The DRC part had not ended
when this record was written.

.. list-table::
   :header-rows: 1

   * - figure (top)
     - clean build of 24499c7
     - this trial
   * - ``clk`` insertion, SS / TT / FF (sign-off's mean)
     - 607.4 / 430.5 / 331.5 ps
     - 419.4 / 302.0 / 237.4 ps
   * - setup at SS, hold at FF
     - +5.8, +6.0 ps
     - +4.0, +4.3 ps
   * - port register skew at SS (at most 42 ps)
     - 27.1 ps
     - 62.6 ps, ``u_return.res_hit`` (fails)
   * - slew at the slices' clock pins, SS (at most 50 ps)
     - 
     - 56.5 ps at ``u_slice2/clk`` (fails)
   * - cells, cell area
     - 19,796, 2,848.6 um2
     - 18,752, 2,756.6 um2
   * - hold cells
     - 3,888
     - 2,642
   * - power on the workload, clock group, combinational group
     - 139.01, 2.368, 2.082 mW
     - 141.65, 2.633, 1.780 mW
   * - static IR drop, VDD / VSS
     - 1.51% / 1.64%
     - 1.54% / 1.68%

The top's own timing passes at its level; its setup miss at the final
stage (−11.7 ps) is not one in sign-off, which times the gate's enable
with its own gating-check setup. The flat timing of the assembly fails:

.. code-block:: text

   mode    setup WNS SS  setup TNS SS  hold WNS FF  hold TNS FF  setup WNS FF  hold WNS SS
   func           -25.6         -28.7         -2.8        -11.4         172.9         17.1
   shift          353.8           0.0          7.5          0.0         567.5         17.1

     func SS: top 419.4, u_slice0 448.1 (+28.7), u_slice1 440.4 (+21.0), u_slice2 477.0 (+57.6), u_slice3 446.6 (+27.2)
     func FF: top 237.3, u_slice0 304.8 (+67.5), u_slice1 290.5 (+53.2), u_slice2 298.9 (+61.6), u_slice3 291.7 (+54.4)

Eleven slice port paths stand over their 440 ps outside share at SS
(``u_slice3/cfg_aging_interval[12]`` 493 ps, ``u_slice0/rsp_valid``
475 ps), since the top's stages hold only the whole path to 715 ps
(``runs/share_r2.rst``). The slices' registers now come 21 to 58 ps after
the top's mean at SS and 53 to 68 ps after it at FF, against 60 ps: the
feed lines are SLVT BUFx16f and the trim buffers RVT BUFx12f, balanced at
SS on estimated wires, and the top's shorter tree scales between the
corners differently from the lines.

Power by cell class (``scripts/power_classes.py`` on sign-off's
``power/instances.tsv``, the clean build of 24499c7 first):

.. code-block:: text

   class                          cells       mW  leak mW   cells       mW  leak mW
   tree: balance delay cells         49    0.345    0.000     133    0.449    0.002
   tree: gated buffers                0    0.000    0.000     282    0.774    0.038
   tree: SRAM taps                    3    0.051    0.000       3    0.051    0.000
   tree: slice feed lines            29    0.255    0.000      20    0.295    0.003
   tree: root delays                  8    0.051    0.000       4    0.027    0.000
   tree: other buffers              258    0.518    0.006     210    0.663    0.011
   tree: clock gates                 46    0.035    0.000      46    0.035    0.000
   hold cells                      3888    0.492    0.006    2642    0.199    0.003
   spare cells                        0    0.000    0.000     304    0.043    0.003

The tree's cells take 1.04 mW more (2.29 against 1.26 mW), most of it in
the gates' own buffers, and the hold cells 0.29 mW less. So the clock group
rises and the combinational group falls, at the top as in the slice.

What this leaves for release 1.1
--------------------------------

- Port register skew: ``u_return.res_hit`` 62.6 ps before the mean. Its
  clock runs through ``wire6544``, the repeater of a 218.7 um clock wire
  that the first ECO stage fed from ``clknet_1_0_1_clk_regs``, 37.9 ps
  earlier, to bring its 15 registers nearer the mean; that move does not
  look at the port registers below it, and ``port_clock_pull_0`` then
  hangs ``res_hit`` alone from the earlier net (382.6 ps at its pin as the
  capture clock of a hold path at SS).
- Slew at ``u_slice2/clk``: 56.5 ps at SS, where the line to the pin now
  ends in ``channel_repeater_4`` (BUFx12f, RVT) from the repeater stage,
  behind five RVT trim buffers.
- The slices' registers against the top's mean: up to 67.5 ps at FF.
- Flat setup at SS (−25.6 ps) and hold at FF (−2.8 ps), with eleven slice
  port paths over their share.
- Hold cells 2,642 at the top (2,000 aimed at) and clock power above the
  clean build at both levels.

On the same databases ``make check-scan-comacchio_lb`` passed (21 of 21
chains, 23,824 flops, 248 of them spares) and ``make
check-physical-comacchio_lb`` passed. The physical check judges the slices'
registers against the top's mean only in ``func`` at SS (−36.3 ps there);
at FF it reads −63.9 ps, which it does not judge, and which flat timing
puts at up to 67.5 ps.

None of these was worked on further. The four-state run, the check cases,
the view checks and ``make handoff`` were not run on this trial, and the
DRC part of sign-off had not ended when this record was written.
