Slow wires on M6 and M7, shift-mode hold and channel repeaters, run top_r4
==========================================================================

The top of ``top_r3`` (commit fe65abd) was open at sign-off on setup
(−9.0 ps at SS, the core reset into two counters), on hold in shift mode
(−20.5 ps at SS on ``hresetn``) and on the slew of 16 pins. This run changes
the slow-wire stage and adds a stage after it; the ECO rounds' databases
(``6_eco_unfilled.odb``) and everything before them are those of ``top_r3``.
The slice under it is that of ``slice_r8`` (``runs/slice_r8.rst``), whose
views differ from ``top_r3``'s only in timing. The stages ran with ``make
... NUM_CORES=8 -o abstract-lb_slice -o eco1-comacchio_lb -o
eco-comacchio_lb``.

What the failing paths showed
-----------------------------

The core reset leaves its synchronizer in the west column (x = 10 um), and
the counters' event registers stand in the west column too, but the gates
that combine each slice's event with the reset (``_19163_``, an ``AND2``)
stand in the east column, beside the slices' event pins on their east edge
(x = 187.4 um). The reset therefore crosses the die to the east and the
gated event back to the west, each time through a channel between two
slices (10 um, no rows). In the routed ``top_r3`` both crossings ran on M4
(146 and 167 um of M4), and the wire into ``wire9348`` took 167.5 ps at SS.
The platform's wire model gives M6 and M7 about 0.6 times the resistance of
M4 and M5.

The slow-wire stage
-------------------

``flow/comacchio_lb/eco_wires.tcl`` now:

- routes the slow nets (driving a pin over the slew limit, or with more
  than 50 ps of wire on a failing path) on M6 and M7 instead of M4 to M7;
- repairs hold in shift mode in the same session (the shift constraints,
  the SPEF of the stage's first session, every existing cell locked, hold
  margin 10 ps), and routes the new hold buffers' nets with the slow ones.

A first run gave the router ``-signal M6-M7`` with the clock's range left
at M4 to M7: the router reported M4 as its minimum layer and the guides
again ran on M4 (net10111: 279.6 um of M4). It was stopped; the stage now
narrows the clock's range as well (no clock net is routed there). A second
run chose five ``HB4xp67`` hold buffers, which the project's
``DONT_USE_CELLS`` bars, since that session had not set them as don't-use;
its routed result read setup +1.9 ps and hold +4.7 ps at sign-off's timing
check, with two pins over the slew limit (346 and 330 ps at SS). The stage
was run again with the don't-use list:

- 18 slow nets (16 over the slew limit, 2 on failing paths), the same as in
  ``top_r3``;
- shift-mode hold −21.2 ps before repair, +10.4 ps after, with 7 ``BUFx2``
  buffers on 14 nets;
- 32 nets routed again; detailed routing 317, 3, 3 and 0 violations;
  20 minutes for the stage.

Channel repeaters
-----------------

Two nets still broke the slew limit: single-load nets of 268 and 250 um from
one column to the other, already on M6 and M7 (167 um of M6 across the
channel between ``u_slice1`` and ``u_slice2``, plus 57 to 101 um of M7 to
reach it). The new stage ``repeat-comacchio_lb``
(``flow/scripts/eco_spef.tcl``, ``flow/comacchio_lb/eco_repeat.tcl``)
extracts the routed top in a session of its own, and in a second one puts a
repeater (``BUFx6f``) at the mouth of the channel on the loads' side for
each net over the slew limit whose loads stand in the other column, moves
those loads onto it, legalizes it with every other cell locked and routes
the changed nets again on M6 and M7 around the others:

- ``net11032`` (from ``wire11033``, east, to ``wire5035``, west) through
  ``channel_repeater_1`` at (23.5, 297.8);
- ``net10119`` (from ``wire10120``, west, to ``place3874``, east) through
  ``channel_repeater_2`` at (189.6, 297.8);
- detailed routing 28, 2, 2 and 0 violations, 19 minutes in the router;
  24 minutes for the stage.

Making the repeater through the timer's ``make_net`` and ``connect_pin``
gave the database a net of another name and left the repeater's output
open, in a trial folder; the stage edits the database directly, which the
timer follows. A first version also took the SRAMs for slices when it
looked for the channels; it now looks for ``lb_slice`` instances only.

The final stage's own report: setup +2.0 ps, hold +2.5 ps.

Sign-off and own checks
-----------------------

- ``signoff run signoff/comacchio_lb.toml --only slack,electrical``
  (``top_r4_check``): setup +1.96 ps at SS, hold +4.65 ps, every slew and
  capacitance item passes; both items failed only on their pending rows,
  which were then removed.
- ``signoff run signoff/comacchio_lb.toml -j 9 --record`` (``signoff_top_r4``),
  after the slice's ``signoff_r8``: SIGNOFF PASS, 29 checks pass (DRC with
  258 rules, LVS, routing, IR 1.51% and 1.64%, clocks, power 139.3 mW,
  levels on the slice's PASS), with ``signoff/pending`` empty. Setup +2.0 ps
  at SS, hold +4.7 ps at FF in both modes, worst slew 305.2 ps at SS, port
  register skew 28.0 ps at SS. The figures went to ``runs/signoff.csv``
  with the run (``--record``).
- Flat timing (``flat_r4``, both netlists and SPEF): ``func`` setup +2.0 ps
  at SS, hold −10.1 ps at FF on five endpoints (−10.1, −8.8, −8.7, −3.1,
  −1.1 ps), all from slice outputs into the top's return registers
  (``u_slice1/rsp_valid`` to ``u_return.return_blade_q[3]``, ``u_slice2``'s
  ``evt_hit`` to ``u_return.return_hit_q``); ``shift`` hold −10.1 ps at FF on
  the same paths, +28.4 ps at SS (``hresetn`` mended). Sign-off's timing of
  the top, which reads the slices through their timing views, has no hold
  miss at FF (worst +4.65 ps, on another path); these five paths were not
  looked up there. In ``flat_r3`` the worst was −5.1 ps; the top's hold
  repair since then was in shift mode only, and the slice's views changed
  with ``slice_r8``. Not mended in this run.
