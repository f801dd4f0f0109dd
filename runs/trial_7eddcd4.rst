Trial build of 7eddcd4
======================

A fresh clone of d5005a8, moved to 7eddcd4 before its slice tree stage,
ran the slice from synthesis to its views with ``make abstract-lb_slice
NUM_CORES=8``, then sign-off of the slice at four threads beside the top's
stages. It carries the shorter trees (``runs/tree_r1.rst``), the spare
cells (``runs/spares_r1.rst``) and the extracted wires read for each corner
(``runs/corners_r1.rst``). The two commits differ only in the tree stage's
files (the gated leaves' span and the slice's input leaves), and every stage
from the tree on ran with the files of 7eddcd4. It is not a clean build: the
clone moved once, and the top had not reached its final database when the
run was stopped.

The slice
---------

.. list-table::
   :header-rows: 1

   * - figure
     - clean build of 24499c7
     - this trial
   * - registers behind the slice's pin, SS / TT / FF (views)
     - 366.1 / – / 208.7 ps
     - 292.8 / 226.1 / 190.0 ps
   * - insertion traced from the port at SS (``make clock-tree``): cells, wires
     - 333.8, 26.2 ps
     - 238.1, 26.2 ps
   * - tree stage: mean at SS, hold buffers
     - 423.3 ps, 1,082
     - 332.2 ps, 1,053
   * - final hold buffers (request inputs, other register inputs, scan)
     - 1,092 (408, 416, 139)
     - 1,145 (313, 483, 256)
   * - final cells
     - 26,283
     - 26,546
   * - router violations after routing and after the ECO
     - 0, 0
     - 0, 0

Sign-off of the slice (``signoff run signoff/lb_slice.toml -j 4``) passed
every check it ran except ``clocks``:

.. code-block:: text

   FAIL  clocks       9 of 10 items passed, 876 s
         fail port_skew/func/SS/clk: 0.047741 ns (at most 0.042), u_engine.interval_q[15]$_DFF_P_/CLK at 0.2636, mean 0.3114; 19 of 176 port registers over

The input leaves of this commit aim 25 ps before the mean, and the tap
search left some of them up to 28 ps off that aim, so 19 input registers
came more than 42 ps early. Two tree stages on this trial's placement then
tried limits (SS, estimated wires):

.. list-table::
   :header-rows: 1

   * - input leaves
     - input registers' mean and earliest against the mean (ps)
     - hold buffers
     - setup, hold (ps)
   * - 25 ps early, no limit (this trial)
     - −15.7, 
     - 1,053
     - +7.4, +6.2
   * - 12 ps early, a delay buffer where a leaf is more than 10 ps early
     - −0.2, −13.9
     - 1,151
     - +8.5, +6.2
   * - 20 ps early, a delay buffer where a leaf is more than 30 ps early
       (the head)
     - −8.3, −28.7
     - 1,063
     - +6.9, +5.8 The
flow's own final stage read −2.6 ps of setup and 22 slew violations on one
net of 94 loads (``net3646``, a BUFx10 after the ECO's full reroute), where
sign-off's slack and electrical checks passed; that difference was not
looked into.

``runs/lb_slice_clock.png`` is this trial's final slice with only its
clock nets drawn.

The top
-------

The top ran from synthesis on the new slice views. Its tree stage placed 283
buffers below 45 gates in place of 490, and needed four root delay buffers
where the clean build had eight, so the mean register arrival at SS on
estimated wires came to 496.5 ps against 671.5 ps. The line to
``u_slice0`` took the root and four SLVT BUFx16f, against the root and five
BUFx12f.

.. list-table::
   :header-rows: 1

   * - top, at global route
     - clean build of 24499c7
     - this trial
   * - setup WNS, hold WNS (ps)
     - −30.3, +9.6
     - −11.0, +7.1
   * - hold buffers (header inputs, other register inputs, scan)
     - 3,161 (1,349, 1,472, 275)
     - 3,234 (1,288, 1,726, 159)

Detailed routing of the top ended with no violation in 1,254 s. The run was
stopped in the top's first ECO stage, so the top's routed clock figures,
its later stages, its views, its sign-off and flat timing were not reached.

Power on the workload
---------------------

Sign-off's power check gives the slice 29.36 mW on the workload at SS,
against 28.36 mW in the clean build, and its ``record`` check fails on that
difference. The clock group rose from 1.20 to 2.15 mW, while the
combinational group fell from 0.751 to 0.743 mW. The estimates at the tree
stage (``runs/tree_r1.rst``) toggle every net at the clock's rate and so
miss what matters here, where the gated trees switch only when their gates
open. Sign-off's per-instance power (``power/instances.tsv``), summed by the
flow's instance names:

.. list-table::
   :header-rows: 1

   * - clock cells
     - clean build: cells, mW
     - this trial: cells, mW
   * - delay buffers (the builder's, then the balance chains in front of the
       gates and the ungated tree)
     - 22, 0.177
     - 115, 0.757
   * - trees below the gates
     - 732, 0.324
     - 570, 0.401
   * - leaves of the ungated tree
     - 23, 0.284
     - 28, 0.316
   * - input leaves
     - 
     - 16, 0.123
   * - other clock cells (the gates' tree above them, the ungated tree's
       upper levels, SRAM taps, dummy loads, the gates)
     - 0.422
     - 0.553
   * - all clock cells
     - 1.208
     - 2.150

The balance chains sit in front of the gates, on the part of the tree that
switches every cycle, so they cost more than the buffers that the rebuilt
gated trees save. The SLVT roots and middles below the gates add 0.064 mW
of leakage. The next trial moves each gate's balance delay behind the gate,
where it switches only with the gate's registers, and weighs that against
the gates' enable timing, since a gate then sees its clock earlier.
