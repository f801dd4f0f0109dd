Balance chains and hold cells
=============================

The trial build of 7eddcd4 (``runs/trial_7eddcd4.rst``) raised the slice's
clock group on the sign-off workload from 1.20 to 2.15 mW. Sign-off's
``power/instances.tsv`` of that run, split by ``scripts/power_classes.py``,
puts 0.757 mW on the 115 BUFx12f_R cells of the balance chains
(``delaybuf_*``), which sit ahead of the clock gates and switch on every
edge. This record holds the trials that replace those chains and the hold
buffers' cell, all at the tree stage, none routed.

Cells for delay
---------------

On the trial's tree-stage database, every chain cell was swapped in turn to
one master, and the arrival step across each cell and its power at the
sign-off clock activity were read, one corner loaded a session (estimated
wires, the chains' own positions):

.. list-table::
   :header-rows: 1

   * - cell
     - delay SS / FF (ps)
     - power at SS (uW a cell)
     - power for each ps at SS (uW)
   * - BUFx12f_ASAP7_75t_R
     - 25.3 / 13.3
     - 6.69
     - 0.264
   * - BUFx4f_ASAP7_75t_R
     - 28.6 / 14.1
     - 3.28
     - 0.115
   * - BUFx2_ASAP7_75t_R
     - 34.9 / 16.7
     - 2.36
     - 0.068
   * - HB1xp67_ASAP7_75t_R
     - 54.9 / 25.0
     - 1.80
     - 0.033
   * - HB2xp67_ASAP7_75t_R
     - 73.7 / 34.1
     - 1.87
     - 0.025
   * - HB4xp67_ASAP7_75t_R
     - 114.5 / 54.4
     - 1.98
     - 0.017

The delay cells give the same delay for a tenth of a BUFx12f's power, and
their FF/SS ratio (0.46 to 0.48) is a little below the BUFx12f's (0.53).
HB2xp67 also gives twice a BUFx2's hold delay at FF in the same area
(0.27 um wide), which is what ``repair_timing -hold`` picks by (delay over
area) once the cell is allowed; the platform's ``*xp*`` pattern bars it.

Power at the tree stage
-----------------------

A tree-stage database has no workload activity of its own. The estimate
reads sign-off's activity of the trial build (keyed by instance pin); each
clock buffer that the trial did not have takes the activity of the pin
that drives its branch, so a buffer behind a gate switches with the gate.
On the trial's own final database this gives a clock group of 2.159 mW,
where sign-off gave 2.15. The script was a scratch aid and is not part of
the flow; its figures are estimates at SS.

Slice trials
------------

Each trial ran the slice's tree stage alone, at three or four threads, on
the trial build's placed slice (the head's floorplan and placement stages
give the same database). Mean is the stage's register clock arrival at SS
on estimated wires; setup and hold are the stage's worst; hold cells by the
class report (``scripts/hold_buffers.tcl``): total, request inputs, other
register inputs, scan paths.

.. list-table::
   :header-rows: 1

   * - trial
     - branches after balance (ps)
     - mean (ps)
     - input registers against the mean
     - setup, hold (ps)
     - hold cells
     - clock group, chains (mW)
   * - head of the last release work (38f82ce): BUFx12f chains, RVT fine step
     - 323.7 to 348.1
     - 332.3
     - −8.3
     - +6.9, +5.8
     - 1,063 (336, 437, 182)
     - 2.15, 0.75
   * - delay cells, no fine step, four rounds
     - 315.0 to 332.1
     - 324.9
     - +18.5
     - −30.6, −0.5
     - 1,602 (349, 900, 182)
     - 1.70, 0.25
   * - the same, any ``clkbuf*`` of BUFx4 or more a tap
     - 315.0 to 332.1
     - 324.2
     - +5.9
     - −13.1, +4.2
     - 1,178 (337, 562, 172)
     - 1.69, 0.25
   * - delay cells with a BUFx4f at the end of each chain
     - 315.2 to 333.0
     - 325.8
     - +10.0
     - −31.8, +6.2
     - 1,237 (329, 594, 184)
     - 1.73, 0.29
   * - the same, hold repair with HB2xp67 first
     - 315.2 to 333.0
     - 325.8
     - +10.0
     - −31.8, +6.2
     - 790 (150, 413, 152)
     - 1.73, 0.29
   * - BUFx12f at the end, HB2xp67 hold first (6f88c63)
     - 315.2 to 334.1
     - 326.2
     - +1.6
     - −35.1, +8.7
     - 799 (178, 397, 171)
     - 1.85, 0.45
   * - the same, no tap on a net with more than 200 registers below
     - 315.2 to 334.1
     - 323.1
     - −6.3
     - −8.5, +7.6
     - 728 (170, 349, 152)
     - 1.82, 0.45

What the trials show:

- The RVT fine step of the head (a gate's own SLVT buffers swapped to RVT
  where the branch was more than 5 ps early) moved a branch by 15 to 45 ps
  once the wires were estimated again, past the target: the head's
  branches spread 24 ps after it. Without it, and with a fourth round, the
  chains alone leave 17 to 19 ps.
- Without BUFx12f chains, the SRAM and input-leaf taps have no nets near
  the gates to hang on, and load the register tree's trunk. The ungated
  registers then come 25 to 35 ps after the balanced gates, and the other
  register inputs take twice the hold buffers. A BUFx12f at the end of each
  chain of more than 34 ps gives taps by the gates again; that tree was
  tried only with the HB2xp67 hold pass, so its buffer-only hold count is
  not known.
- In the three trials before the last, one register, ``u_engine.ready``,
  is clocked 419 ps after the port, 90 ps after the mean: four input
  leaves hang on ``clknet_0_clk_regs``, whose subtree holds it, and its
  path to ``rsp_ready`` misses setup by 35 ps at the tree stage. With the
  trunk (a net with more than 200 registers below) taken out of the taps,
  the SRAMs and input leaves hang on the chains' BUFx12f ends and the
  register tree's lower nets, and the worst setup path is a request input
  at −8.5 ps.
- With HB2xp67 allowed in a first hold pass and BUFx2 in a second
  (``repair_hold`` in ``flow/scripts/procs.tcl``), the slice takes 790 to
  799 hold cells against 1,063 to 1,237; the request inputs take half.
  Their area falls from 77.5 to 58.2 um2.

Top trials
----------

The top's tree stage ran on the trial build's placed top, with that build's
slice views, at three or four threads. Its clock-group estimate reads the
activity of the clean build of 24499c7, mapped the same way; the top's
names from that build match in part, so these figures only compare the
trials with each other.

.. list-table::
   :header-rows: 1

   * - trial
     - branches after balance (ps)
     - mean (ps)
     - setup, hold (ps)
     - hold cells (header inputs, other register inputs, scan)
     - clock, combinational (mW)
   * - head of the last release work (38f82ce)
     - 423.1 to 462.4
     - 497.0
     - −29.3, −23.6
     - 3,015 (1,288, 1,558, 124)
     - 3.60, 1.90
   * - delay cells, no fine step
     - 418.7 to 436.7
     - 509.9
     - −24.6, −14.6
     - 2,885 (1,288, 1,378, 124)
     - 2.39, 1.88
   * - BUFx12f at the end, HB2xp67 hold first (6f88c63)
     - 418.6 to 443.3
     - 510.1
     - −1.1, −22.7
     - 1,833 (747, 941, 99)
     - 2.58, 1.66

At the top the balance chains were 249 BUFx12f (1.49 mW on this estimate),
since its gates spread from 253 to 428 ps before balance; at 6f88c63 they
are 137 cells (0.47 mW). The top's mean follows the slices' pins and their
292.8 ps inside, so the shorter balance does not shorten it.
