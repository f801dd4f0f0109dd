Shorter clock trees
===================

The clean build of 24499c7 clocks the slice's registers 366 ps after its
clock pin at SS (the view stage's measure), and the top's 607 ps after
``clk``. ``make clock-tree-LEVEL`` (``scripts/clock_tree.tcl``) traces every
register clock pin of the final database back to the port and adds up the
cells and wires on the way. On the clean slice at SS:

.. code-block:: text

   Clock tree of lb_slice at slow: 5049 register clock pins
   Mean insertion 404.1 ps: cells 333.8 ps, wires 26.2 ps, port 44.2 ps
   Levels per sink (cells from the port):
      7 levels:    372 sinks
      8 levels:    692 sinks
      9 levels:   2959 sinks
     10 levels:    992 sinks
   BUFx12f_ASAP7_75t_R   6.94 per sink  245.3 ps
   BUFx8_ASAP7_75t_R     1.07 per sink   53.0 ps
   ICGx1_ASAP7_75t_R     0.91 per sink   35.4 ps

The port figure is the slice SDC's driving cell, which the views leave out.
Wires carry 26 ps; the rest is nine levels of buffers at 25 to 60 ps each.
A gated register sits behind three buffers above its gate (root, H-tree
branch, leaf) and two or three below it, since the tree builder cuts every
gated net down to 15 registers a leaf whatever its size. The ungated
registers then take four or five of the builder's delay buffers at the port
to match. The slice's 59 gates carry 906 buffers below them. At the top the
same pattern adds eight to nine delay buffers behind the header and counter
gates, and the flow's own root delay adds eight more so that the top meets
the slices, whose line from the root took five BUFx12f and 248 ps to
``u_slice0``.

Trials at the slice's tree stage
--------------------------------

Every trial ran the tree stage alone on the clean build's placed slice
(24499c7) at four threads. The mean is the stage's register clock arrival at
SS on estimated wires (423.3 ps in the clean build, against 366 ps once
routed and without the port's driver). Clock power is ``report_power`` at SS
with the default activity on the same database, so only the differences
count; hold buffers are ``scripts/hold_buffers.tcl`` on the stage's output.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - mean (ps)
     - clock power (mW)
     - hold buffers (request inputs, other register inputs, scan)
   * - clean
     - tree builder, RVT buffers
     - 423.3
     - 6.43
     - 1,082 (344, 521, 98)
   * - ``lvt``
     - every clock buffer LVT
     - 348.1
     - 6.96
     - 1,082 (345, 551, 57)
   * - ``slvt``
     - every clock buffer SLVT
     - 305.2
     - 8.84
     - 932 (344, 425, 46)
   * - ``lvt_mc``, ``lvt_x16``
     - LVT with gates clustered 16 at a time, or with BUFx16f and a BUFx24 root
     - 362.6, 360.4
     - 
     - 1,046, 1,117
   * - ``slvt_sb16``
     - SLVT with BUFx12f leaves of 16 registers
     - 297.1
     - 
     - 1,124
   * - ``mf32``
     - ``set_max_fanout 32`` around the tree builder
     - 423.3
     - 
     - 
   * - ``own2``
     - own tree from the port (root, one trunk level, gates, leaves)
     - 441.4
     - 
     - (stopped)
   * - ``gates_lvt``
     - gated trees of two levels, LVT
     - 358.4
     - 6.20
     - 1,147 (344, 603, 83)
   * - ``upper_slvt``
     - tree builder, SLVT above the leaves only
     - 324.3
     - 7.05
     - 1,045 (344, 502, 71)
   * - ``main2``
     - gated trees of two levels, SLVT above the leaves, balanced at the
       gates (d5005a8)
     - 329.1
     - 5.52
     - 1,083 (347, 514, 90)

What the trials showed:

- The buffers' threshold sets most of the insertion. LVT took 18% off and
  SLVT 28%, but the clock group's power rose 8% and 37%, mostly in the
  buffers' internal power.
- The leaves are most of the buffers and gain little from a faster flavor:
  SLVT above the leaves alone gave 324 ps against 305 ps for SLVT
  everywhere.
- ``set_max_fanout`` does not reach the tree builder in this version; its
  leaves stay at 15 registers (``CTS-0032``).
- An own tree with one trunk level (``own2``) was slower than the builder's:
  a root driving trunk buffers 50 to 100 um apart at 120 fF gave the gates
  their clock 223 ps after the port.
- Rebuilding each gate's tree as one buffer beside the gate and leaves of 20
  registers (a middle level where a gate has more than six leaves) removes
  906 buffers and places 423. Its branches are then balanced with whole
  BUFx12f at the gates' clock inputs, and a gate whose registers still come
  more than 5 ps early gets its own buffers back in RVT. With SLVT above the
  leaves this is what the flow now does: 24% off the mean and 14% off the
  clock group's power, with the same number of hold buffers.
- None of the trees changed the 344 hold buffers on the request inputs; see
  below.

Leaf span, input leaves and the top
-----------------------------------

With leaves cut by count alone, a leaf of the ``u_gate_s2`` tree spread far
enough to give ``bucket0_s2[0]`` 90.0 ps of clock pin slew at SS on estimated
wires, against 62.1 ps in the clean build, whose routed slice reads 46.8 ps
at TT against sign-off's 60 ps. Leaves are now also cut until they span at
most 40 um (width plus height); 24 um gave 60.4 ps but 914 leaf buffers and
1,345 hold buffers.

The input budget of the slice counts its minimum delay from the registers'
mean arrival. A request register sat on a leaf of the ungated tree that took
63 ps at FF and clocked it 35 ps after the budget's reference register, so
each request bit took five or six BUFx2. The registers that the west inputs
feed (151) now go on leaves of their own, each fed from the ungated tree
where its registers come ``input_lead`` before the mean at SS. With a 10 ps
lead the leaves landed within 10 ps of their target at SS, yet a request
register still came 24 ps after the reference at FF; with 25 ps the request
inputs' buffers fell from 347 to 311. A version that measured the leaves at
FF with sign-off's arrival procedures stopped on a pin without an arrival
and was left.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - mean (ps)
     - clock power (mW)
     - hold buffers (request inputs, other register inputs, scan)
     - worst clock pin slew, SS (ps)
   * - ``main2``
     - as the flow at d5005a8
     - 329.1
     - 5.52
     - 1,083 (347, 514, 90)
     - 90.0
   * - ``main3``
     - leaves span at most 24 um
     - 333.2
     - 
     - 1,345
     - 60.4
   * - ``main4``
     - leaves span at most 40 um, input leaves 25 ps early (7eddcd4)
     - 329.7
     - 6.63
     - 978 (294, 424, 181)
     - 58.3

The 40 um span costs power: it places 570 buffers below the gates against
423, and the clock group comes to 6.63 mW against 6.43 mW in the clean
build on these estimates.

The top's tree stage ran on the clean build's placement with the slices'
clean views (366.1 ps behind their pins): 45 gates rebuilt (493 buffers
removed, 260 placed), the top's own registers at 410.9 ps against 499.3 ps,
before the root delay that brings them to the slices. Its 2,988 hold
buffers (1,289 on header inputs, 1,535 on other register inputs) compare
with 3,032 in the clean build's tree stage. Holding the top's input
registers 15 ps before the mean with the port-register procedure gave 3,272,
and was left.
