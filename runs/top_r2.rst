Second top build, run top_r2
============================

The top rebuilt from synthesis on the final views of the slice (``eco_r1``:
mean register clock arrival 362.7 ps at SS and 207.1 ps at FF behind its
``clk`` pin), with the fixes that ``top_r1`` and ``power_ir_r1`` called for.
A trial of the same inputs up to global route came first
(``top_r2_trial``, commit bfdcc30), and two more changes came out of it.
The build at commit 5205bd5 reached global route and was stopped in
detailed routing (below); the stage from global route on was run again at
commit 117f020, with the hold margin of global route back at 10 ps. Both with
``make final-comacchio_lb NUM_CORES=8 -o abstract-lb_slice``, the slice's
stages held as built.

What changed, and why
---------------------

.. list-table::
   :header-rows: 1

   * - change
     - reason
     - file
   * - The three map SRAMs stand 1.152 um apart instead of abutting.
     - Two M4 spacing markers at the abutting edges in ``top_r1``.
     - ``flow/comacchio_lb/floorplan.tcl``
   * - M8 and M9 straps of 2.0 um, one of each net every 6.25 um, VDD and
       VSS alternating (was 1.6 um every 21.6 um).
     - 6.30% of static drop against the top's 2% in ``power_ir_r1``. The
       current file showed up to 6.75 mA in single 1.6 um M9 straps, at
       0.4 ohm a square, and a quarter of the bumps with no strap of their
       net under the pad (the 21.6 um pitch against the 50 um bump grid).
       Now each net fills a third of both layers and every pad covers two or
       three straps of its net.
     - ``flow/comacchio_lb/pdn.tcl``, ``signoff/comacchio_lb.toml``
   * - Clock leaf buffers that drive only registers and clock gates move to
       the median of their sinks when these lie more than 12 um away on
       average (25 moved).
     - 194 ps of clock pin slew at TT behind the dispatcher's gates in
       ``top_r1``: the tree builder had left leaf buffers of the gated trees
       at branch points up to 100 um from their registers.
     - ``flow/comacchio_lb/cts.tcl``
   * - A register hung on a clock net more than 40 um from its driver gets a
       buffer of its own beside it (36 registers).
     - In the trial, the synchronizer's first stage in the north and a slice
       reset copy had 154 and 131 ps of clock pin slew (at SS, estimated)
       behind the wire buffers that repair had put on upper tree nets.
     - ``flow/comacchio_lb/cts.tcl``
   * - Port registers outside 20 ps of the mean arrival are moved, leaf net
       by leaf net: late ones onto a new buffer on an earlier tree net, early
       ones behind one more buffer; a move that does not bring its registers
       nearer is undone.
     - Port register skew up to 73.5 ps against 42 ps in ``top_r1`` (16
       handle input registers 39 ps late, 27 result registers 42 to 51 ps
       late, the valid input register 71 ps early).
     - ``flow/comacchio_lb/cts.tcl``
   * - A setup repair margin at global route of at least 40 ps (was 5).
       A hold margin of 20 ps (was 10) was tried and taken back.
     - From global route to the extracted routed top, ``top_r1`` lost 38 ps
       of setup and 17 ps of hold.
     - ``flow/comacchio_lb/route.tcl``, ``flow/comacchio_lb/repair.tcl``
   * - RTL: each slice's ``rsp_ready`` registered at the top before the AND
       into ``core_ready``.
     - The only setup miss at global route in ``top_r1`` and in the trial,
       −49.0 and −49.8 ps, was that AND tree across the die against the
       715 ps bound on slice port paths. Bench, coverage and mutants passed
       on the changed RTL before the rebuild.
     - ``rtl/comacchio_lb.sv``, ``doc/spec.rst``

Trial to global route (top_r2_trial)
------------------------------------

- Static drop of the placed top with the new grid, the new bump sources and
  ``power_ir_r1``'s power of each instance (sign-off's own IR script run on
  ``4_place.odb``): 1.52% on VDD, worst at the four slices alike, against
  6.30% before.
- Tree: port registers within 17.1 ps of the mean; map SRAMs 66 to 72 ps
  before the registers' mean; slices within 15 ps.
- Global route: no overflow (7.79% of resources); setup −49.8 ps on
  ``u_core_regs.core_ready`` alone, hold +20.0 ps after 4,715 hold buffers at
  the tree and 3,216 more at global route.
- Clock pin slew with estimated wires, at SS: worst 154 ps at the
  synchronizer's first stage, 131 ps at a slice reset copy, each behind a
  wire buffer on an upper tree net; 267 pins over 55 ps.

Build (top_r2)
--------------

.. code-block:: text

   Clock leaf buffers moved to their sinks: 25
   Registers far from their clock driver given a buffer of their own: 36
   Slices: -14.8 84.7 177.8 81.2 ps before the mean after 8 root buffers
   Port registers, round 0: 110 of 457 outside 20 ps of the mean, worst -26.4 ps
   Port registers, round 1: 15 of 457 outside 20 ps of the mean, worst -21.6 ps
   Port registers, round 2: 0 of 457 outside 20 ps of the mean, worst -19.9 ps
   u_map_path.g_map[0] clock arrival 602.8 ps, 56.0 ps before the registers' mean
   u_map_path.g_map[1] clock arrival 588.5 ps, 70.4 ps before the registers' mean
   u_map_path.g_map[2] clock arrival 579.3 ps, 79.5 ps before the registers' mean
   u_slice0..3: -13.8, -1.0, +5.2, -4.6 ps before the registers' mean

Clock pin slew on the tree stage's database, estimated wires at SS: worst
74.1 ps (``u_core_regs.ahb_rdata`` on one leaf), against 154 ps in the
trial.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS (ps)
     - note
   * - clock tree, after repair
     - −33.9 (TNS −271.5)
     - −38.5
     - 43 hold buffers (the resizer stopped short of its margin, RSZ-0064)
   * - global route, after repair
     - +8.3
     - +20.0
     - no overflow, 7.84% of resources; 3,366 hold buffers

Detailed routing with the 20 ps hold margin, stopped
----------------------------------------------------

At 20 ps of hold margin, global route's repair added 3,366 hold buffers, on
top of 4,121 from the tree stage, and detailed placement moved cells up to
82 um to fit them (HPWL +8%). Most went beside the header input pins, since
the header inputs carry the largest hold needs: the 10 um bins at the west
edge between y = 310 and 400 um held 330 to 400 hold buffers each and were
74 to 85% full. Detailed routing then stood at 57,387, 20,510 and 17,411
violations after its first three iterations (shorts and end-of-line
keep-outs on M2 to M5), against 14,324, 2,074 and 996 in ``top_r1``, with the
fourth iteration still running at 68 minutes. It was stopped, and global
route was run again with the stage's own 10 ps of hold margin.

A scratch trial on the tree stage's database (estimated wires, 20 ps
margin) showed that the kit's HB4xp67 delay cell would not reduce the count:
allowed for hold repair, it came in 3,189 of the 3,205 cells added for 3,709
endpoints that failed the margin, about one an endpoint as with BUFx2.

Build with the 10 ps hold margin (top_r2)
-----------------------------------------

``make final-comacchio_lb NUM_CORES=8 -o abstract-lb_slice`` at commit
117f020, from global route on.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS (ps)
     - note
   * - global route, after repair
     - +8.3
     - +10.0
     - no overflow; 661 hold buffers (565 endpoints), 4,121 from the tree
       stage before them
   * - detailed route
     - 
     - 
     - 0 violations after 29 iterations (27,665, 7,056, 4,756, 3,281 ...
       187, 157, 499, 172 ... 14, 10, 10, 0), 105 minutes on 8 threads;
       most iterations after the fourth used under two threads, on the few
       crowded windows beside the header pins
   * - final stage, flow's extracted report
     - −128.8 (TNS −1,044.0)
     - −42.0 (fast)
     - setup: the core reset from ``u_reset_core.rst_stage2_q`` across the
       die to the counters' event registers, through two wire buffers of
       206 and 232 ps; hold: a scan path inside ``u_return``
       (``g_line[9].handle_q[15]`` to ``return_hit_q``) with 107 ps of clock
       skew between the two registers

The setup miss at the final stage is new: at global route every path met
(worst +8.3 ps). Their wire buffers drive long routes that
the extracted wires made far slower than global route's estimate; this is
the kind of miss the top's ECO stage (still a copy, runs/top_r1.rst) would
mend, and it did not run in this session.

Sign-off run signoff_top_r2
---------------------------

``signoff run signoff/comacchio_lb.toml --only <every check but mutants and
drc> -j 6 --out build/signoff/top_r2`` on the routed top of 117f020, 20
minutes; DRC in a run of its own (``--only drc -j 5 --out
build/signoff/top_r2_drc``). Mutants were left out since the RTL-level
checks (bench, coverage, mutants) had passed on the same RTL before the
rebuild (``build/signoff/rtl_ready``). Verdict of the partial run: SIGNOFF
FAIL, only because two pending rows had nothing left under them.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - against top_r1
   * - lock, design, size, structure, placement, grid, equiv, parasitics,
       corners, crossings, lvs, constrained, exceptions, sdc, macros, bench,
       power, coverage, gatesim, rtl, goals
     - pass
     - structure and crossings now pass (the configuration's new entries)
   * - routing
     - pass: 0 router markers, no opens or shorts
     - the two M4 markers at the abutting SRAMs are gone
   * - ir
     - pass: 1.51% on VDD, 1.64% on VSS (10.3 mV), worst at ``u_slice3``,
       against the top's 2%
     - was 6.30% and 6.43%
   * - power
     - 139.2 mW on the workload (132.5 mW in the SRAMs and slices)
     - unchanged
   * - slack
     - setup −128.8 ps at SS (16 endpoints, the core reset to the
       counters); hold −40.0 ps at FF (33 endpoints), −23.7 ps at TT,
       −21.9 ps at SS, and in shift mode −26.5 ps from ``scan_in[19]``
     - worse: was −87.1 ps setup and −7.4 ps hold
   * - clocks
     - port register skew up to 84.5 ps (17 to 27 of 457, the result
       registers late); clock pin slew 92.8 ps at TT on 11 of 3,403 pins
     - slew better (194 ps on 29 pins); port skew no better (73.5 ps)
   * - electrical
     - 47 pins over 320 ps of slew at SS, worst 537 ps, at the inputs of
       repair's wire buffers on long nets
     - no better (31 pins, 482 ps)
   * - drc
     - pass on the 252 of 1,260 windows that the deck drew (own run, below)
     - the same

DRC ran in a run of its own. Started with 5 jobs beside the other checks, it
had drawn 59 of its 252 windows after 30 minutes, and was started again with
14 jobs once the other checks had ended (``--only drc -j 14``, 29 minutes):
PASS, 3 of 3 items, on 252 of the die's 1,260 windows, with the markers of
the 15 rules that stock blocks break too left unjudged by the command.

The port registers came within 20 ps of the mean in the tree stage, with
wires estimated on M5; on the routed clock wires the result registers in the
east strip are 73 to 84 ps late. The alignment needs the routed clock, so it
belongs in an ECO step after routing, with the extracted arrivals.

Flat timing, run flat_r2
------------------------

``make flat-timing NUM_CORES=4`` on the final netlists and SPEF of both
levels (``build/flat/report.txt``):

.. code-block:: text

   mode    setup WNS SS  setup TNS SS  hold WNS FF  hold TNS FF  setup WNS FF  hold WNS SS
   func          -127.9        -991.5        -67.2      -1125.3         104.8        -22.4
   shift          369.9           0.0        -67.2       -398.9         553.7        -22.4

   func SS: top 597.7, u_slice0 565.8 (-31.9), u_slice1 584.7 (-13.0), u_slice2 569.0 (-28.7), u_slice3 582.2 (-15.5)
   func FF: top 330.5, u_slice0 325.9 (-4.6), u_slice1 330.5 (+0.0), u_slice2 310.5 (-20.0), u_slice3 328.7 (-1.8)

   FAIL func_SS: u_slice2/evt_drop: 528 ps outside the slice, budget 440.0
   FAIL func_SS: u_slice2/evt_hit: 465 ps outside the slice, budget 440.0
   FAIL func_SS: u_slice2/evt_miss: 479 ps outside the slice, budget 440.0
   FAIL func_SS: u_slice3/evt_drop: 553 ps outside the slice, budget 440.0
   FAIL func_SS: u_slice3/evt_hit: 459 ps outside the slice, budget 440.0
   FAIL func_SS: u_slice3/evt_learn: 469 ps outside the slice, budget 440.0
   FAIL func_SS: u_slice3/evt_miss: 493 ps outside the slice, budget 440.0

The slices' registers sit 13 to 32 ps before the top's mean at SS, inside the
60 ps of the plan. The worst hold is ``u_slice2/rsp_hit`` into the top's
return registers (−67.2 ps at FF), and the slice outputs over their outside
budget are the event outputs of the two southern slices into the counters.

Own checks on the rebuilt top
-----------------------------

- ``make check-scan-comacchio_lb``: all 21 chains shift clean, 23,576 scan
  flops with the slices' (top chains of 819 and 820 flops on ``clk`` and 119
  on ``hclk``).
- ``make check-physical-comacchio_lb`` on the final database and SPEF:
  SLVT 4.2% of the cells; utilization 71.0% with the macros; clock pin slew
  at most 92.8 ps at TT (``u_map_path.ram_addr_q[23]``); the slices'
  registers 14.6 ps after the top's mean at SS in its own measure.
