Comacchio-LB integration notes
==============================

Comacchio-LB is placed once in the chip, as the hard macro ``comacchio_lb``,
209.52 um wide and 595.89 um tall. The MAC abuts its west edge and delivers one
header window per ``clk`` cycle. The traffic manager sits at its east edge and
enqueues each result in the cycle that it arrives. Software reaches the block
through an AHB-Lite slave at the north end. Inside, the macro holds four
instances of the table slice ``lb_slice``, itself a hard macro of 140.4 um
square, in one column with 9.984 um plain channels between them, and three map
SRAMs beside the column. Each slice holds four more SRAMs.

The top routes signals on M2 to M7 and its power mesh on M8 and M9, and the
slice routes on M2 to M6. The LEF abstracts obstruct every layer that a level
uses over its whole outline, so the chip routes nothing across the block.

Ports, registers, reset lengths and the software sequences are defined in the
interface specification (``doc/interface.rst``), and the design behind them in
the specification (``doc/spec.rst``). These notes give what the chip must
provide at the boundary and what it receives. Unless a figure names another
run, physical, timing and flat figures come from the clean build of commit
24499c7, its sign-off runs at both levels and its flat timing
(``runs/clean_24499c7.rst``).

Pin plan
--------

Pins on the west and east edges are on M4 and pins on the north and south
edges on M5. Positions are in um from the lower left corner of the level's
outline, along the edge. The spans below are those of the routed layouts.

.. list-table:: Top level, ``comacchio_lb``
   :header-rows: 1

   * - ports
     - bits
     - edge
     - layer
     - span (um)
     - clock
   * - ``hdr_valid``, ``hdr_handle``, ``hdr_data``
     - 529
     - west
     - M4
     - y = 312.3 to 447.9
     - ``clk``
   * - ``clk``
     - 1
     - west
     - M4
     - y = 299.9
     -
   * - ``res_valid``, ``res_handle``, ``res_blade``, ``res_hit``,
       ``res_error``
     - 27
     - east
     - M4
     - y = 311.1 to 347.9
     - ``clk``
   * - ``ahb_*``
     - 90
     - north
     - M5
     - x = 0.8 to 9.3, and ``ahb_htrans[0]`` at 47.1
     - ``hclk``
   * - ``hclk``, ``hresetn``
     - 2
     - north
     - M5
     - x = 9.2 to 9.7
     - ``hresetn`` asynchronous
   * - ``rst_n``, ``test_mode``
     - 2
     - south
     - M5
     - x = 5.3 to 5.4
     - ``rst_n`` asynchronous, ``test_mode`` static
   * - ``scan_en``
     - 1
     - south
     - M5
     - x = 15.0
     - static in each mode
   * - ``scan_in``, ``scan_out`` 16 to 20 (top chains)
     - 10
     - south
     - M5
     - x = 0.8 to 7.5
     - 16 to 19 ``clk``, 20 ``hclk``
   * - ``scan_in``, ``scan_out`` 0 to 15 (slice chains)
     - 32
     - south
     - M5
     - four groups at x = 47.1 to 50.3, 82.2 to 82.9, 117.3 to 118.0 and
       152.5 to 153.1, one group for each chain position k of the four slices
     - ``clk``
   * - ``VDD``, ``VSS``
     -
     - whole die
     - M9
     - the mesh's M9 straps, 32 and 33 pin shapes
     -

.. list-table:: Table slice, ``lb_slice``
   :header-rows: 1

   * - ports
     - bits
     - edge
     - layer
     - span (um)
     - clock
   * - ``req_valid``, ``req_key``
     - 97
     - west
     - M4
     - y = 2.7 to 117.0
     - ``clk``
   * - ``map_cur_blade``, ``map_prev_blade``
     - 16
     - west
     - M4
     - y = 60.8 to 65.2
     - ``clk``
   * - ``rst_n``
     - 1
     - west
     - M4
     - y = 70.9
     - ``clk``, registered synchronous reset from the top
   * - ``cfg_*``
     - 20
     - west
     - M4
     - y = 110.1 to 125.9
     - ``clk``
   * - ``req_bucket0``, ``req_bucket1``
     - 18
     - west
     - M4
     - y = 131.2 to 134.3
     - ``clk``
   * - ``clk``
     - 1
     - west
     - M4
     - y = 137.8
     -
   * - ``rsp_valid``, ``rsp_blade``, ``rsp_hit``
     - 10
     - east
     - M4
     - y = 36.8 to 68.5
     - ``clk``
   * - ``evt_hit``, ``evt_miss``, ``evt_learn``, ``evt_drop``
     - 4
     - east
     - M4
     - y = 60.1 to 69.6
     - ``clk``
   * - ``evt_check_error``
     - 2
     - east
     - M4
     - y = 101.4 to 103.4
     - ``clk``
   * - ``rsp_ready``
     - 1
     - east
     - M4
     - y = 115.6
     - ``clk``
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - 9
     - south
     - M5
     - chains 0 to 3 at x = 2.2 to 4.0, 36.2 to 36.3, 70.3 to 70.4 and
       104.3 to 104.4, ``scan_en`` at 42.7
     - ``clk`` in shift
   * - ``VDD``, ``VSS``
     -
     - whole slice
     - M6
     - the grid's M6 straps, 26 pin shapes each
     -

The four slices stand at x = 47.088 um in orientation R0, ``u_slice0`` at
y = 453.312 um down to ``u_slice3`` at y = 2.16 um, so every slice faces the
west strip with its request edge and the east strip with its response edge.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period, ``func``
     - period, ``shift``
     - insertion delay, SS / TT / FF
     - port registers from their mean, SS / TT / FF
   * - ``clk``
     - 0.840 ns (1.190 GHz)
     - 10 ns
     - 607.4 / 430.5 / 331.5 ps
     - 27.1 / 14.0 / 28.1 ps (limit 42 ps)
   * - ``hclk``
     - 2.5 ns (400 MHz), asynchronous to ``clk``
     - 10 ns
     - 148.5 / 103.7 / 79.1 ps
     - 3.5 / 1.2 / 1.1 ps

The insertion delay is the mean clock arrival at the level's registers behind
its clock pin, with the ``BUFx4_ASAP7_75t_R`` of the constraints driving the
pin (sign-off's clock figures in the clean build). ``clk`` is the chip's
core clock, shared with the MAC's output registers and the traffic manager's
input registers. ``hclk`` is the clock of the AHB interconnect. The block has
no divided or generated clocks, and every crossing between the two clocks is
synchronized inside it.

Every port budget counts from the mean clock arrival at the block's own
registers, not from the pin. To give the MAC and the traffic manager the
budgets below, the chip's tree must therefore clock their registers at the
same time as the block's registers, which means reaching the block's ``clk``
pin earlier by the insertion delay:

- 607 ps earlier at SS and 332 ps earlier at FF. The chip's tree must track
  the difference of 276 ps between the corners, or it comes out of the
  budgets at one of them.
- Any remaining skew between the chip's registers and the block's comes out
  of the setup budgets at SS and out of hold at FF. Hold is timed with 0 ps of
  minimum external delay, so an input must not change before the clock edge
  reaches the block's registers.
- The Liberty views are written from the routed layout with propagated
  clocks. Their arcs count from the ``clk`` pin and include the tree, which
  they also give as the minimum and maximum clock tree path of ``clk``.
- ``hclk`` needs the same treatment with 148 ps at SS and 79 ps at FF, where
  the 1.25 ns budgets leave more room.

Inside the block, each slice's clock pin is fed by a repeated line from a
root buffer beside the ``clk`` port, off the top's main tree, so that the
slices' registers land near the top registers' mean. A slice's registers sit
366.1 ps behind its own pin at SS and 208.7 ps at FF (its views, undriven pin).
In the assembly they come 15.8 ps before to 7.1 ps after the top's mean at SS
and 7.0 to 11.7 ps after it at FF (flat timing of the clean build), inside the
60 ps that the slice budgets allow.

Budgets
-------

Top level
~~~~~~~~~

The delays are the SDC's external delays (``constraints/comacchio_lb_func.sdc``
and ``constraints/comacchio_lb_shift.sdc``), from the mean register clock
arrival of the named clock. Every port is timed with a ``BUFx4_ASAP7_75t_R``
driver and a 4 fF load, and a stronger load or a weaker driver must be checked
again. Setup uncertainty is 25 ps and hold uncertainty 8 ps, with setup at SS
(0.63 V, 100 C) and hold at FF.

.. list-table::
   :header-rows: 1

   * - ports
     - ``func``, max / min
     - left to the block in ``func``
     - ``shift``, max / min
   * - ``hdr_*`` in
     - 336 / 0 ps on ``clk`` (40% of the period)
     - 840 - 336 - 25 = 479 ps
     - 4.0 ns / 0 on ``clk``
   * - ``res_*`` out
     - 546 / 0 ps on ``clk`` (65%)
     - 840 - 546 - 25 = 269 ps, of which 121.5 ps is left at SS
     - 4.0 ns / 0 on ``clk``
   * - ``ahb_*`` in and out
     - 1.25 ns / 0 on ``hclk``
     - 2,500 - 1,250 - 25 = 1,225 ps
     - 4.0 ns / 0 on ``hclk``
   * - ``rst_n``
     - at most 840 ps to its synchronizer from an input delay of 0 on
       ``clk``, without clock latency; hold not timed
     - asynchronous
     - 4.0 ns / 0 on ``clk``
   * - ``hresetn``
     - at most 2,500 ps to its synchronizer from an input delay of 0 on
       ``hclk``, without clock latency; hold not timed
     - asynchronous
     - 4.0 ns / 0 on ``hclk``
   * - ``scan_in``, ``scan_out`` 0 to 19
     - ``scan_in`` at most 10 ns, one shift period, from its 420 ps on
       ``clk``, hold not timed; ``scan_out`` not timed
     -
     - 4.0 ns / 0 on ``clk``
   * - ``scan_in``, ``scan_out`` 20
     - as above, from 1.25 ns on ``hclk``
     -
     - 4.0 ns / 0 on ``hclk``
   * - ``scan_en``
     - held at 0
     -
     - 4.0 ns / 0 on ``clk`` and on ``hclk``, at most 10 ns from its
       clock's edge to every register and clock gate
   * - ``test_mode``
     - held at 0
     -
     - held at 1

The result registers drive the ``res_*`` pins through one buffer, so the
traffic manager has its 546 ps for its own logic and setup. At sign-off
(clean build) the worst output hold slack is +46.0 ps at FF, on
``ahb_hrdata``.

Table slice
~~~~~~~~~~~

One set of slice port budgets holds at all four placements. Each path between
a top register and a slice register has 840 ps, shared as follows:

    440 outside + 250 inside + 25 uncertainty + 125 margin = 840 ps

The 125 ps is kept for what neither level sees alone: 5% OCV on the unshared
clock paths of both levels (at most 2 x 12.5 = 25 ps) and the difference
between the levels' mean clock arrivals, which the top's tree holds within
60 ps.

.. list-table::
   :header-rows: 1

   * - slice ports
     - edge
     - outside, the top's share
     - inside, the slice's share
     - slice SDC, ``func``
     - slice SDC, ``shift``
   * - ``rst_n``, ``req_*``, ``map_*``, ``cfg_*`` in
     - west
     - 440 ps
     - 250 ps
     - 565 / 0 ps input delay
     - 4.0 ns / 0
   * - ``rsp_*``, ``evt_*`` out
     - east
     - 440 ps
     - 250 ps
     - 565 / 0 ps output delay
     - 4.0 ns / 0
   * - ``scan_in``, ``scan_out``
     - south
     - not timed in ``func``
     -
     - 565 / 0 ps, so that the views carry arcs for the top's ``shift``
     - 4.0 ns / 0

- The slice's SDC (``constraints/lb_slice_func.sdc``) puts
  840 - 25 - 250 = 565 ps of external delay on every port, so the slice keeps
  250 ps inside. Sign-off holds it there: ``signoff/lb_slice.toml`` requires
  at least 565 ps of maximum and at most 0 ps of minimum delay on these ports
  in ``func``, and 4.0 ns in ``shift``.
- The top holds its part to 440 ps with a bound of 840 - 125 = 715 ps from
  ``clk`` to the slices' inputs and through their outputs
  (``constraints/comacchio_lb_func.sdc``). The slices' views carry the other
  250 ps, and 715 ps less the 25 ps of uncertainty leaves 690 = 440 + 250 ps.
- Flat timing with both levels' netlists and extracted wires
  (``make flat-timing``, ``constraints/comacchio_lb_flat_func.sdc``) takes
  these bounds off and judges every slice port path against the period. It
  is the check that counts.

Measured by flat timing of the layout of e43b385 on the slice of 5c950b7
(``runs/repair_layouts.rst``), over the four slices, at SS for the shares
and at FF for hold:

.. list-table::
   :header-rows: 1

   * - slice ports
     - worst outside (of 440 ps)
     - worst inside (of 250 ps)
     - worst hold
   * - ``req_*``
     - 338 ps
     - 196 ps
     - +13.0 ps
   * - ``map_*``
     - 410 ps
     - 186 ps
     - +14.7 ps
   * - ``cfg_*``
     - 428 ps
     - 179 ps
     - +47.6 ps
   * - ``rst_n``
     - 227 ps
     - 154 ps
     - +37.2 ps
   * - ``rsp_valid``, ``rsp_blade``, ``rsp_hit``
     - 411 ps
     - 100 ps
     - +66.6 ps
   * - ``rsp_ready``
     - 316 ps
     - 128 ps
     - +91.9 ps
   * - ``evt_*``
     - 419 ps
     - 177 ps
     - +93.6 ps

Flat timing closes on that layout in both modes at both corners: ``func``
setup +4.3 ps at SS and hold +3.2 ps at FF, ``shift`` setup +388.8 ps at SS
and hold +3.2 ps at FF, and every slice port path within its budgets. The
shift constraints time ``scan_en`` as an input, so the clock passes the
clock gates, and flat timing fails on any register that ``check_setup``
finds unclocked. The top's flow holds only each whole path to 715 ps; the
top's threshold stage (``flow/comacchio_lb/eco_vt.tcl``) takes the cells
of paths over the top's share to faster flavors, which brought the paths
out of ``u_slice3`` from 496 ps to 411 ps.
The slice's views limit the slew at each input pin to 60 ps (50 ps at
``clk``), which a chip or top that drives a slice must meet; sign-off's
electrical check of the top of e43b385 passes on them.

Resets
------

Both resets are active low and may be asserted and released asynchronously.
Each is synchronized in its own domain, for assertion as well as release, and
the logic behind it uses synchronous resets, so each reset must be held while
its clock runs. A reset applied with its clock stopped does not reach the
logic.

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - minimum length
     - asserted alone
     - ports while it is in effect
   * - ``rst_n``
     - ``clk``
     - 8 ``clk`` cycles
     - Clears every valid bit in the header, parser, dispatch, slice and
       result pipelines, so a header in flight gives no result. Empties the
       stash, stops the insert engine and aging, and resets the roles, AGING,
       INJECT and the counters. On release all 19 SRAMs are cleared in 256
       ``clk`` cycles. A waiting core access ends with ERROR.
     - Headers are not accepted and give no result until STATUS.ready is 1.
       Core registers answer ERROR at once. ID, STATUS and SCRATCH answer.
   * - ``hresetn``
     - ``hclk``
     - 6 ``hclk`` cycles
     - Resets ID, STATUS, SCRATCH and the AHB state machine. The maps,
       roles, table, AGING, INJECT, counters and traffic are untouched, and
       results continue. An access still waiting ends with the two-cycle
       ERROR. If the core had already taken it, the core completes it, and
       software finds out by reading back.
     - The AHB side is in reset from the third ``hclk`` edge that samples
       ``hresetn`` low until after E2, where E1 is the first edge that
       samples it high. ``ahb_hreadyout`` is high from the third edge, or the
       fourth when the third starts an ERROR, and ``ahb_hresp`` is OKAY, so
       IDLE transfers get a zero-wait OKAY. An address phase at E2 or earlier
       is refused with the two-cycle ERROR and has no effect. The first one
       carried out is sampled at E3 or later.

The interconnect must drive ``ahb_hready`` from the slave that owns the data
phase.

When both are asserted, each domain follows its own rules, and the order of
release does not matter. The lengths are derived under Resets in the
specification. ``test_mode`` must be 0 in function. In test it is held at 1,
which hands both reset pins to the logic past their synchronizers.

The chip brings the block up in this order:

1. Run ``clk`` and ``hclk`` with ``test_mode`` and ``scan_en`` at 0.
2. Hold ``rst_n`` low for at least 8 ``clk`` cycles and ``hresetn`` for at
   least 6 ``hclk`` cycles, and release them in either order.
3. Wait at least three ``hclk`` edges after ``hresetn`` rises, then poll
   STATUS.ready (address 0x0004, bit 0) until it is 1. Clearing takes 256
   ``clk`` cycles after the core leaves reset. The MAC should hold traffic
   back until then, or the chip must accept the loss of those headers.
4. Enable aging in AGING (0x0018), with a limit and interval that keep an
   entry longer than a session may be idle.
5. Write the next map through the MAP window (0x1000 to 0x1FFC).
6. Write COMMAND.SWAP, then COMMAND.RETIRE, and start traffic.

Scan
----

Full scan covers every flip-flop except the synchronizer stages, in 21 chains.
``scan_en`` selects shift in every chain and opens every clock gate.
``test_mode`` is static during test. Both clocks run at 10 ns (100 MHz) in
shift, since chain 20 is on ``hclk``. No chain crosses clock domains.
At the top, ``scan_en`` reaches its registers, its clock gates and the
slices' pins through a buffer tree that the top's tree stage builds
(``flow/comacchio_lb/cts.tcl``; 340 buffers in four levels in the layout of
e43b385), and flat timing of that layout meets the 10 ns shift bound with
at least 388.8 ps to spare at SS (its worst shift-mode setup slack).

.. list-table::
   :header-rows: 1

   * - chains
     - level
     - clock
     - flip-flops each
     - output against input
   * - 4s
     - chain 0 of slice s (``u_slice0`` to ``u_slice3``)
     - ``clk``
     - 1,274
     - not inverted
   * - 4s + k, for k = 1 to 3
     - chain k of slice s
     - ``clk``
     - 1,275
     - inverted
   * - 16 to 18
     - top
     - ``clk``
     - 827
     - inverted
   * - 19
     - top
     - ``clk``
     - 828
     - not inverted
   * - 20
     - top
     - ``hclk``
     - 119
     - inverted

The chains hold 23,824 flip-flops in all, 248 of them spares (see Spare
cells), and the longest takes 1,275 shift cycles. Every chain shifted clean
in the project's scan simulation on the placed top with the slice after its
clock tree (``runs/spares_r1.rst``). The clean build of 24499c7 predates the
spares. Its 23,576 flip-flops shifted clean on the final netlists
(``runs/clean_24499c7.rst``). Only ``func`` and ``shift`` are
constrained.

Spare cells
-----------

Both levels carry groups of spare gates for metal-only fixes. The flow places
them after global placement, before the scan chains are stitched
(``flow/scripts/spares.tcl``). The core is cut into square tiles, and every
tile that holds registers gets one group at the register nearest their mean,
so a group always stands in a row of logic. The slice uses 24 um tiles and
the top 45 um tiles, which keeps every register within 30 um of a group in
the slice and within 50 um in the top's strips.

Every group has the same cells, all LVT like the buffers that repair inserts:

.. list-table::
   :header-rows: 1

   * - cell
     - count
     - inputs
   * - ``INVx2``
     - 4
     - low
   * - ``BUFx2``
     - 3
     - low
   * - ``NAND2x1``
     - 3
     - high
   * - ``NOR2x1``
     - 3
     - low
   * - ``AOI22x1``
     - 2
     - high
   * - ``SDFHx1``
     - 2
     - D low, on the scan chain
   * - ``TIELOx1``, ``TIEHIx1``
     - 1 each
     - 

The kit's libraries have no two-input mux, so the AOI22 takes its place. The
gates' outputs are open. The gates and ties are dont_touch, so repair and
legalization can move them but never resize or remove them. A gate must be
released (``unset_dont_touch``) before an ECO connects it. The spare
flip-flops are clocked by the ungated ``clk`` net, take ``scan_en`` and sit in
the chain of their stripe like any other register, so a spare flip-flop that
an ECO uses is already covered by scan. They are left without dont_touch,
because the clock tree and the chains must reconnect their pins.

.. list-table::
   :header-rows: 1

   * - level
     - groups
     - cells
     - area
     - farthest register
   * - slice
     - 27
     - 513
     - 56.3 um2, 1.44% of the cells
     - 21.4 um
   * - top
     - 16
     - 304
     - 33.4 um2, 1.45% of the cells
     - 30.1 um

The farthest register is measured from the middle of its nearest group in
each level's database after the clock tree (``runs/spares_r1.rst``).

The flow lists every spare in ``reports/spares.csv`` of the level's build
folder (group, kind, instance, master and place), at global placement, after
legalization and in the final database. ``flow/scripts/spares_eco.tcl``
reads the list. Its ``nearest_spare`` returns the free spare of a kind
nearest to a point, taking the place from the open database. A gate is free
while its output is open, and a flip-flop while its D is still on its group's
tie.

Power
-----

The block has one supply, VDD and VSS, with no switched or retained domain.
Its supply pins are the M9 straps of the top's mesh. The top's grid has
followpins on M1 and M2, M5 and M6 straps in the strips, M7 straps over the
whole die, and 2.0 um M8 and M9 straps of each net every 6.25 um, VDD and VSS
alternating. The slices' supply pins are their own M6 straps, which the top's
M7 straps cross.

We assumed a bump plan in which each rail has its own 50 um grid, offset by
25 um from the other rail's in both directions, with 16 um pads:

- VDD bumps centred at x = 25 + 50i and y = 25 + 50j um from the die's lower
  left corner, 48 of them,
- VSS bumps at x = 50 + 50i and y = 50 + 50j um, 44 of them,
- each pad over two (VDD) or three (VSS) M9 straps of its net, fed in the IR
  analysis at three points 6 um apart on each strap (288 VDD and 396 VSS
  points, ``signoff/comacchio_lb.toml``).

A different bump plan needs a new IR check. Static drop is at most 3% per rail
from the bumps to the cells. The slice's drop from its M6 pins adds to the
top's drop to those pins, so the limit is shared as 1% (6.3 mV at 0.63 V) for
the slice and 2% (12.6 mV) for the top. The chip's own drop above the bumps
is outside this budget.

.. list-table::
   :header-rows: 1

   * - level
     - share
     - static drop, VDD and VSS
     - power on the workload
     - run
   * - slice
     - 1%
     - 0.50% (3.12 mV) and 0.49% (3.06 mV)
     - 28.4 mW, 25.4 mW of it in the four SRAMs
     - clean build
   * - top, slices and SRAMs included
     - 2%
     - 1.51% (9.5 mV) and 1.64% (10.3 mV), worst at ``u_slice3``
     - 139.0 mW, most of it in the slices and map SRAMs
     - clean build

Adding each level's worst, VDD drops at most 2.00% and VSS 2.12% from the
bumps, inside the 3% (``runs/power_ir.rst``).

The power is at SS on the bench's sustained workload at 1.19 Gpps, with
activity from a simulation without cell delays, so glitch power is left out.
Every figure in this table is an estimate, since each SRAM is taken at 3 mW at
one access per cycle on a typical-only model.

Estimates
---------

The SRAM ``fakeram_256x128`` has only a typical timing view and no layout. The
following figures rest on it and are estimates wherever they appear:

- every path that starts or ends at an SRAM, at both levels and in flat
  timing, timed with a 10% derate on the SRAM, among them the 240 ps read and
  the 55 ps input setup and hold,
- the early SRAM clocks, 54 to 73 ps before the slice registers' mean
  (``route_r5``) and 56 to 80 ps before the top registers' mean (``top_r2``),
- the power and IR drop figures above.

The number of sessions that a slice learns reliably comes from the reference
model (Capacity in the specification) and is an estimate too.

Hand-off
--------

The block is handed over as the views below, with the pin plan and budgets in
these notes. ``make handoff`` is the target that collects them into
``build/handoff``.

.. list-table::
   :header-rows: 1

   * - view
     - levels
     - notes
   * - GDS
     - top, slice
     - the top's GDS holds the slice's layout, and the SRAM cells are empty
   * - LEF abstract
     - slice, and the top's own
     - pins, supply pins and obstructions
   * - Liberty
     - slice and top, each at SS, TT and FF, late and early
     - one corner a session, from the routed layout with propagated clocks,
       no port driver and no output load; every input pin has a slew limit
       (60 ps, 50 ps on clocks); ``make check-views`` compares each view
       with its own layout's timing within 1 ps
   * - gate netlist
     - top, slice
     - Verilog, with the scan chains
   * - SPEF
     - top, slice
     - extracted from the final database, one file for all corners since
       ASAP7 has one set of RC rules
   * - SDC
     - top, slice
     - one file for each mode, ``func`` and ``shift``
   * - flat timing reports
     - the assembly
     - ``make flat-timing``: each mode and corner, and every slice port path
       against its budgets

The slice's views serve ECOs at the top and flat timing. Each corner has a
late view (``lb_slice_CORNER.lib``) and an early one
(``lb_slice_CORNER_early.lib``) whose clock-to-output arcs come from the
earliest path. Read the late view for setup and the early one for hold
(``read_liberty -max`` and ``-min``): the top's hold on the slices' outputs
then reads within 6 ps of flat timing, against up to 18 ps optimistic with the
late view alone (``runs/views_r1.rst``).

Known limits and open misses
----------------------------

The layout of the head's files (slice 5c950b7, top e43b385,
``runs/repair_layouts.rst``) is signed off at both levels with
``signoff/pending`` empty, and flat timing closes on it; ``make signoff`` on
a clean clone rebuilt it with the same databases (``runs/clean_631cf9f.rst``). The clean build's slice ended at 53.5%
utilization, inside the planned 52 ± 3%, with 1,092 hold buffers, and its
top held 3,888 (``runs/clean_24499c7.rst``).

Other limits:

.. list-table::
   :header-rows: 1

   * - limit
     - figure
     - record
   * - Long clock trees. Every port register needs tens of picoseconds of
       hold buffering against the 5% derates, and the chip's tree must meet
       the insertion delay above.
     - slice registers 366 ps behind its pin, top registers 607 ps behind
       ``clk`` at SS
     - ``runs/top_r2.rst``, ``runs/clean_24499c7.rst``
   * - Detailed routing of the top is slow, because the tree stage's hold
       buffers crowd the west strip beside the header pins. A hold margin of
       20 ps at global route did not converge. With the slice's scan order
       by clock gate and its early views, the top routed in 22 minutes.
     - 29 iterations and 105 minutes in ``top_r2``; 1,321 s in the clean
       build
     - ``runs/top_r2.rst``, ``runs/clean_b3273f8.rst``
   * - The top's flow holds each slice port path to 715 ps with the slice's
       views, not its own 440 ps share. The top's threshold stage holds the
       share by a measure whose offset against flat timing was read on one
       layout, and flat timing judges it.
     - ``cfg_*`` at 428 ps and ``evt_*`` at 419 ps outside
     - ``runs/repair_layouts.rst``
   * - The size limits plan 24,000 cells for the slice and 16,000 for the
       top. The size check passed on the netlists of the layouts of
       ``runs/repair_layouts.rst`` (slice 24,655 synthesized cells, top
       12,523).
     - 24,655 and 12,523 synthesized cells
     - ``signoff/*.limits.toml``
   * - Mutant survivors. New checks kill top 92 and 105 and slice 11, 19,
       31, 94 and 103; top 93 is argued equivalent at the ports without a
       proof, and top 96 needs 67 million learns. Both levels meet the bars.
     - top 93 and 96
     - ``runs/bench_top_resets.rst``, ``runs/bench_slice_mutants.rst``
   * - DRC runs on a sample of windows, and markers in rules that stock
       blocks of the kit also break are not judged.
     - top 252 of 1,260 windows and 152,284 markers in 13 rules, slice 45 of
       225 windows, 18,740 markers in 12 rules
     - ``runs/clean_24499c7.rst``
   * - The SRAM has no layout in the kit, so its cells are empty in both
       levels' GDS, and the chip's stream must take the SRAM layout from the
       memory's provider.
     - 19 SRAMs
     - ``runs/route_r3.rst``
   * - The kit has no LVS deck. Sign-off traces the GDS's metal and vias to
       the cells' pins and extracts no device, and the SRAMs are black boxes.
     - 
     - ``runs/clean_24499c7.rst``

The slice's own testbench (``tb/lb_slice_tb.sv``) runs in sign-off's bench
and mutant checks as an extra bench. The block's testbench, which runs
through all four slices, passes on the RTL and on both levels' final
netlists.
