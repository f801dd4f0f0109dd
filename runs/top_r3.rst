ECO on the routed top, run top_r3
=================================

The routed top of ``top_r2`` (commit 117f020) taken through an ECO stage of
its own, ``flow/comacchio_lb/eco.tcl``, which replaces the copy that the
stage was before. The placement, the tree and the detailed route of
``top_r2`` are its input (``6_route_unfilled.odb``); the slice and its views
are unchanged. Runs with ``make final-comacchio_lb NUM_CORES=8 -o
abstract-lb_slice``; the second round with ``-o eco1-comacchio_lb`` as well
(below).

What the ECO does
-----------------

Each round reads the routed top without fill, extracts it, and then:

- feeds the east clock branch from further up the tree (the clock net of
  the result registers, 238 um of M4 and M5 through a channel between the
  slices, 113 ps at FF; the channels have no rows for repeaters), and takes
  out the two delay buffers that the tree stage had put in front of result
  registers for its estimated wires;
- splits clock leaves whose register clock pins see more than 75 ps of slew
  (two leaves of 27 and 28 registers in the first round, 110.5 and 77.9 ps);
- unroutes the clock nets that these edits changed and extracts again, with
  estimated wires on every net first, so that changed and new nets carry
  estimates and the rest their extracted wires;
- repairs slew, setup (10 ps margin, no gate cloning), slew again and hold
  (10 ps margin), with unchanged cells locked while the new and resized
  ones are legalized;
- routes the whole top again: global route with resistance-aware layer
  assignment, then detailed route, fill.

Round one reads ``top_r2``'s route (``eco1-comacchio_lb``), round two reads
round one's (``eco-comacchio_lb``).

Routing only the changed nets, stopped
--------------------------------------

The stage was first written to keep the wires of the nets that the ECO had
not touched, destroy those of the changed nets (979 nets, 522 of them new),
route those globally (the global router routed only the nets without wires)
and then in detail around the old wires. The detailed router's first pass
ended at 843,050 violations, and the run stopped in the router's
connectivity check (``checkConnectivity break``) on nets such as
``scan_in[17]`` and ``s3_key[82]``. A second trial of the same in a scratch
folder, with 1,256 changed nets and the resistance-aware global route,
stopped the same way. The stage now routes the whole top again.

Global route, with and without resistance-aware layers
------------------------------------------------------

A scratch global route of ``top_r2``'s placement with every wire destroyed,
once with the stock layer assignment and once with ``-resistance_aware``
(guides of four nets, in um of guide per layer, and the slack that the
router's own estimate gives):

.. list-table::
   :header-rows: 1

   * - net
     - stock
     - resistance-aware
   * - east clock branch (``clknet_1_0_1_clk_regs``)
     - M2 146.7, M3 48.5, M4 29.9, M5 50.7
     - M6 168.9, M7 94.0
   * - core reset, west to east (``net9348``)
     - M4 145.4, M5 42.2, M6 22.2
     - M6 167.6, M7 41.0
   * - core reset, east to west (``net9299``)
     - M6 169.2
     - M6 169.2
   * - clock net ``clknet_1_0_0_clk``
     - M4 17.2, M5 127.7
     - M6 14.3, M7 123.6
   * - setup and hold on the router's estimate
     - −38.3 ps, −59.3 ps
     - 0.0 ps, −25.8 ps

``top_r2``'s detailed route had put the west-to-east reset wire on 143 um of
M2.

First round, first version (top_r3 round 1a)
--------------------------------------------

At commit d69a584: the east branch fed one buffer up, hold margin 8 ps and
gate cloning allowed in setup repair. Repair added 69 buffers for slew, 11
for setup (with 16 removed, 85 resized and one gate cloned) and 55 for hold;
detailed route reached 0 violations after 9 iterations (6,221, 1,340, 965,
52, 11, 8, 7, 7, 0), and the stage took 27 minutes, against 105 for
``top_r2``'s detailed route alone. Sign-off on it (``--only
slack,clocks,electrical``):

- setup −23.1 ps at SS on 7 endpoints (parser to dispatcher), against
  −128.8 ps: the core reset paths met;
- hold −37.4 ps at SS, −34.8 ps at FF, −17.1 ps at TT (scan paths into the
  return lines; the hold repair had met its margin on the wires from
  before the reroute);
- clock pin slew passed (54.4 ps at TT against 60);
- port register skew 48.0 ps at FF against 42 (the result registers), SS and
  TT passed;
- slew over 320 ps on 25 pins at SS, worst 607 ps at the test enable of a
  clock gate of the return lines, ``clone_1_u_return.g_line[9].u_gate.u_icg``,
  a copy that repair had made before this run (it is in ``top_r2``'s routed
  database).

So the stage took a second round, a hold margin of 10 ps and, since a
cloned gate can be a clock gate, no gate cloning in its setup repair. The
comment on this in ``flow/comacchio_lb/eco.tcl`` first said that this
run's repair had made the copy; it was corrected after the runs, with no
change to what the script does.

First round (top_r3, eco1)
--------------------------

At the working state between commits d69a584 and 768cd6e, whose only
difference to 768cd6e is the rule for the east branch: then "while its
registers come more than 10 ps late at both corners", now "if that brings
them nearer the mean at the worse corner". Both move it in this round (on
average 33.9 ps late at SS and 67.6 ps at FF before; 27.3 and 12.3 ps
earlier after the move). 149 hold buffers; detailed route 0 violations after
7 iterations (6,142 to 0, 18 minutes); stage 25 minutes. Extracted, in the
second round's session: setup −10.3 ps (TNS −17.9 ps), hold −25.6 ps.

Second round (top_r3, eco)
--------------------------

At commit 768cd6e, ``-o eco1-comacchio_lb``: the east branch's registers
stood 47.8 ps from the mean at the worse corner, 35.6 ps if fed from one
buffer further up, so it moved once more (28.9 ps earlier at SS, 12.2 ps at
FF). Repair added 29 buffers for slew and 117 for hold and resized 4 cells,
for setup +10.6 ps and hold +10.0 ps on the first round's extracted wires;
203 cells new, moved or resized. Detailed route: 0 violations after 7
iterations (6,207, 1,337, 930, 70, 15, 5, 0), 16 minutes; stage 22 minutes.

The final stage's extracted report read −35.7 ps of setup on one endpoint
and +4.5 ps of hold. Sign-off on it (``--only slack,clocks,electrical``,
``build/signoff/top_r3_round2``):

- clocks passed: port register skew 27.6 ps at SS, 14.8 ps at TT and
  25.3 ps at FF against 42 ps, clock pin slew 56.0 ps at TT against 60;
- setup −35.7 ps on one endpoint: the core reset again, on a wire that
  round two's repair had made (``net11011``) and that the global route put
  on 150 um of M2, probably because with an estimated wire it looked fast
  to the resistance-aware assignment;
- hold only in shift mode, −20.5 ps at SS on ``hresetn`` into the AHB
  reset synchronizer's first stage, a path that the ECO's functional-mode
  hold repair does not see;
- slew over 320 ps on 22 pins, worst 601 ps, at the far ends of long nets.

Slow-wire stage (top_r3, wires)
-------------------------------

At commit fe65abd, ``make final-comacchio_lb NUM_CORES=8 -o
abstract-lb_slice -o eco1-comacchio_lb -o eco-comacchio_lb``. A stage that
changes no cell (``flow/comacchio_lb/eco_wires_nets.tcl`` and
``eco_wires.tcl``): the nets that drive a pin over the slew limit, and
those with more than 50 ps of wire on a path that misses setup, 18 nets in
all, are unrouted and routed again globally on M4 to M7 only (4,175 um of
guides, mostly M4 and M5), then in detail around every other wire: 560, 3
and 0 violations in three iterations, 11 minutes; stage 14 minutes.

The first try ran the extraction and the routing in one session and
stopped in the detailed router's connectivity check on nets that it had not
touched (``s3_key[92]``, ``s3_key[93]``, ``scan_in[20]``), as the first
incremental ECO had. A scratch trial on the same database without the
extraction, one net unrouted and routed again, had passed; the extraction,
which drops the router's patches from the wires (``flow/scripts/final.tcl``
notes it), is the one difference found. The stage now finds its nets in
one session and routes in another.

Final stage: setup −9.0 ps (TNS −12.0 ps), hold +5.2 ps in the flow's
extracted report. Sign-off on it (``--only slack,clocks,electrical``,
``build/signoff/top_r3_wires``):

- setup −9.0 ps on 2 endpoints (12.0 ps in all), the core reset to two
  counters: one of the 18 wires came back on M4 and is slower than before
  (167.5 ps against 109.7 ps into ``wire9348``);
- hold −20.5 ps at SS, −16.2 ps at TT, −14.3 ps at FF, shift mode only,
  ``hresetn`` as before;
- clocks pass;
- slew over 320 ps on 16 pins at SS and TT, 15 at FF, worst 463 ps at
  ``u_counters.g_count[12].event_q[0]/D``.

.. list-table:: The top through the ECO, worst figures
   :header-rows: 1

   * - database
     - setup (ps, SS)
     - hold (ps)
     - port skew (ps, worst corner)
     - clock pin slew (ps, TT)
     - pins over the slew limit (SS)
   * - ``top_r2`` (routed)
     - −128.8 (16 endpoints)
     - −40.0 (FF)
     - 84.5 (FF)
     - 92.8
     - 47
   * - round 1a
     - −23.1 (7)
     - −37.4 (SS)
     - 48.0 (FF)
     - 54.4
     - 25
   * - round 2
     - −35.7 (1)
     - −20.5 (shift, SS)
     - 27.6 (SS)
     - 56.0
     - 22
   * - slow-wire stage
     - −9.0 (2)
     - −20.5 (shift, SS)
     - pass
     - pass
     - 16

Round 1 itself (the rerun) was not signed off on its own; the flow's
report of it is above.

Flat timing, run flat_r3
------------------------

``make flat-timing NUM_CORES=4`` at commit fe65abd, on the final netlists
and SPEF of both levels (``build/flat/report.txt``):

.. code-block:: text

   mode    setup WNS SS  setup TNS SS  hold WNS FF  hold TNS FF  setup WNS FF  hold WNS SS
   func            -7.6         -10.6         -5.1        -16.7         157.1          9.1
   shift          382.1           0.0        -14.2        -26.8         569.9        -21.3

   func SS: top 589.4, u_slice0 564.5 (-24.9), u_slice1 574.8 (-14.6), u_slice2 573.7 (-15.7), u_slice3 578.0 (-11.4)
   func FF: top 320.5, u_slice0 318.6 (-1.9), u_slice1 320.0 (-0.5), u_slice2 312.2 (-8.3), u_slice3 321.6 (+1.1)

Every slice port path meets its outside and inside budgets (flat_r2 had
seven event outputs over). The setup miss is the core reset, the func hold
miss at FF is ``u_slice1/rsp_valid`` into ``u_return.return_blade_q[3]``,
and the shift hold miss is the AHB reset input, as at the top alone.

Own checks on the top after the ECO
-----------------------------------

- ``make check-scan-comacchio_lb``: PASS, all 21 chains shift clean, 23,576
  scan flops with the slices' (chains of 819 and 820 flops on ``clk``, 119 on
  ``hclk``).
- ``make check-physical-comacchio_lb`` on the final database and SPEF: PASS;
  21,001 cells, SLVT 4.3% (904); utilization 71.1% with the macros; the
  slices' registers 20.3 ps after the top's mean at SS in its own measure
  (func), within the 60 ps.

Sign-off run signoff_top_r3
---------------------------

``signoff run signoff/comacchio_lb.toml -j 12 --out build/signoff/top_r3``
at commit fe65abd, the whole run with no ``--only``, 42 minutes, most of
it DRC (38 minutes, 258 rules). Verdict SIGNOFF FAIL: 26 checks passed,
slack and electrical stand open on their pending rows, and two project
checks failed, each on its record rather than on the design:

- ``levels``: the slice's own sign-off report (``build/signoff/lb_slice``,
  run ``signoff_r6``) predates the top's RTL change of bc2c44d, which it
  lists among its inputs; the slice's whole run was started again (below).
- ``record``: ``runs/signoff.csv`` held the figures of an earlier top (cell
  area 2,856.4 um2 against 2,937.9, wire length 296,290 um against 304,090)
  and lacked 9 figures; the figure checks were run again with
  ``--record`` (below).

.. list-table::
   :header-rows: 1

   * - check
     - result
     - against top_r2
   * - lock, design, size, structure, placement, grid, equiv, parasitics,
       corners, crossings, lvs, constrained, exceptions, sdc, macros, bench,
       gatesim, rtl, coverage, mutants, goals
     - pass
     - mutants now run on the rebuilt top
   * - clocks
     - pass: port register skew 33.1 ps at SS, 14.9 ps at TT, 18.8 ps at
       FF against 42; clock pin slew 55.5 ps at TT against 60
     - was 84.5 ps of port skew and 92.8 ps of clock pin slew
   * - routing
     - pass: 0 violations, 0 opens, 0 shorts, nothing above M7
     - the same
   * - drc
     - pass, 258 rules, in the whole run
     - ran in a run of its own before
   * - ir
     - pass: 1.51% on VDD, 1.64% on VSS, at ``u_slice3``
     - the same
   * - power
     - 139.3 mW on the workload
     - 139.2 mW
   * - slack
     - setup −9.0 ps at SS on 2 endpoints (core reset); hold passes in the
       functional mode (+5.5 ps at FF, +11.3 ps at TT, +9.1 ps at SS),
       −20.5 ps at SS in shift mode on ``hresetn``
     - was −128.8 ps setup, −40.0 ps hold
   * - electrical
     - 16 pins over 320 ps of slew at SS, worst 463 ps
     - was 47 pins, 537 ps

Records renewed
---------------

- ``signoff run signoff/lb_slice.toml -j 9`` (``signoff_r7``), the slice's
  whole run again on its unchanged database: SIGNOFF OPEN, 26 checks pass,
  slack (−11.5 ps setup, −1.0 ps hold) and electrical (3 pins, 348 ps) open
  on their pending rows, as in ``signoff_r6``.
- ``signoff run signoff/comacchio_lb.toml --only
  design,bench,size,placement,routing,power,slack,constrained,exceptions,sdc,record
  --record``: the top's figures written to ``runs/signoff.csv``. Its power
  read 25.75 mW, since the slice's report was being rewritten at the time
  and no slice power was counted; ``--only power --record`` after
  ``signoff_r7`` wrote 139.28 mW.
- ``--only levels,power,record``: record passes; levels stands OPEN, on
  the slice's report, which says OPEN with its items listed at its level.

What is left, and what this run showed
--------------------------------------

- Setup −9.0 ps on the core reset: its wires cross the die twice through
  the channels between the slices, which have no rows, so only the layer
  helps. The slow-wire stage routed one of its wires on M4 and made it
  slower; keeping nets that already run on M6 and M7 out of that stage, or
  letting it take M6 and M7 only for horizontal runs across the channels,
  is the next step. Pipelining the reset to the counters, or placing their
  reset gates beside the counters, would take the crossing off the path.
- Hold −20.5 ps in shift mode on ``hresetn``: the ECO repairs hold in the
  functional mode only. A scratch trial after sign-off, not part of the
  committed flow or of the signed-off database: on the slow-wire stage's
  database, with the shift-mode constraints and the final SPEF read (no
  extraction in the session), every cell locked, hold repair at a 10 ps
  margin added 7 hold buffers (hold from −21.2 to +10.4 ps in that
  session's estimate); the global router took the 14 nets without wires and
  the detailed router reached 0 violations in four iterations (17, 1, 1, 0)
  around the other wires. Such a step, as a stage, is the next change.
- 16 pins over the slew limit, at the far ends of long nets.
- The slow-wire stage showed that the detailed router keeps the other
  wires and routes only the unrouted nets cleanly when the session has not
  extracted the wires itself. An ECO round could then route
  only its changed nets, instead of the whole top, with the extraction in a
  session of its own.

Scripts tidied after the runs
-----------------------------

After sign-off, the fill step, the walk along failing paths for slow wires
and the guide report, which the three top ECO scripts each had written out,
moved into ``flow/comacchio_lb/eco_procs.tcl``, and the two ECO rounds'
Makefile rules into one call. The shared stages (``flow/scripts/detail_route.tcl``,
``flow/scripts/eco.tcl``) keep their own fill step, since an edit there
would make both levels route again. The ECO round's report of slow wires
now names database nets rather than timer names; it only prints. The
slow-wire stage's two scripts, run again after the change on the same
database in a scratch folder, chose the same 18 nets with the same guides
and routed them to 0 violations in the same three iterations (560, 3, 0);
the scratch folder was not kept.
