Hold on the slices' outputs, run top_r5
=======================================

Flat timing of the signed-off top (``flat_r4``, ``runs/top_r4.rst``) missed
hold at FF by up to 10.1 ps on five paths from the slices' outputs into the
top's return registers, in both modes. Sign-off, which times the top with
the slices as their timing views, had passed the same paths.

Why the views hid the miss
--------------------------

On the worst path, ``u_slice1/rsp_valid`` into
``u_return.return_blade_q[3]``, the top's own session read +31.4 ps of hold
at FF, flat timing −10.1 ps:

- the slice's view gives its clock pin to ``rsp_valid`` 231.4 ps at FF; flat,
  the same stretch takes 206.3 ps. In a session of the slice alone (both
  corners loaded, timed at FF), its latest path there took 238 ps and its
  earliest 205.5 ps from the driven clock port: the view, written by ``write_timing_model``, carries
  one delay per arc, near the latest path, so at the top it makes data from
  the slice late, which hides hold misses;
- the return register's clock arrived 10 ps later in the flat session than
  in the top's own (365.5 against 355.2 ps).

The stage
---------

A new stage after the repeaters, ``hold-comacchio_lb``
(``flow/scripts/eco_spef.tcl``, ``flow/comacchio_lb/eco_hold.tcl``), on the
repeater stage's routed top: the first session extracts it; the second reads
the wires, then the constraints, times the slices' cell arcs early at 0.80
(an instance derate in that session only, against 0.95 in the constraints),
and repairs hold in the functional mode at a 2 ps margin with every other
cell locked, then legalizes the new buffers and routes their nets around the
other wires (normal layers, M2 to M7). It ran with ``make final-comacchio_lb
NUM_CORES=8 -o abstract-lb_slice -o eco1-comacchio_lb -o eco-comacchio_lb``,
on the slice views of ``slice_r8``.

- With the derate, the worst hold read −20.0 ps (``return_blade_q[3]``), nine
  return-register endpoints under 2 ps (−20.0 to −3.9 ps); without it, +2.5 ps
  (into ``u_slice0/req_key[28]``).
- A trial at a 5 ps margin, in a scratch folder, also took
  ``u_slice0/req_key[28]``, whose setup has 2 ps to spare, and 20 buffers in
  all; the stage uses 2 ps, which took only the nine.
- 13 ``BUFx2`` hold buffers, all in the east column, twelve of them between
  y = 339 and 359 um beside the return registers; hold +2.0 ps in the
  session after repair.
- In that session setup read −4.2 ps into ``u_slice3/cfg_aging_interval[10]``
  with the derate in place and +2.0 ps without it (a trial in a scratch
  folder, before any repair): the derate moves setup at the slices' inputs
  in that session; sign-off judges setup without it.
- 26 nets routed; detailed routing 43 and 0 violations, 18 minutes in the
  router, 24 minutes for the stage. The final stage: 5.5 minutes.

Results
-------

- ``signoff run signoff/comacchio_lb.toml --only slack,electrical``
  (``top_r5_check``): setup +1.96 ps at SS, hold +4.65 ps at FF, every slew
  and capacitance item passes, as in ``top_r4``.
- Flat timing (``flat_r5``): ``func`` setup +2.0 ps at SS and hold +0.3 ps at
  FF, ``shift`` hold +1.2 ps at FF and +28.4 ps at SS; every session passes.
  The worst hold is now inside the slices (``u_engine.ram_address[6]`` of
  three slices, +0.3 ps, against +2.4 ps for the slice alone at sign-off);
  ``u_slice1/rsp_valid``'s port path has 14.5 ps of hold (was −10.1 ps).
- ``signoff run signoff/comacchio_lb.toml -j 9 --record`` (``signoff_top_r5``):
  SIGNOFF PASS, 29 checks, with ``signoff/pending`` empty. Against
  ``signoff_top_r4`` only counts moved (13 more nets, 26 more annotated
  pins) and setup at TT and FF by 0.2 ps; setup +2.0 ps at SS, hold +4.7 ps
  at FF, worst slew 305.2 ps, port register skew 28.0 ps, IR 1.51% and
  1.64%, DRC (258 rules), LVS and routing as before. Figures recorded with
  the run (``--record``).
- ``check-scan-comacchio_lb``: 21 chains shift clean;
  ``check-physical-comacchio_lb``: passes, SLVT share 4.3%.

Scripts tidied after the runs
-----------------------------

After ``signoff_top_r5``, the steps that the slow-wire, repeater and hold
stages each wrote out (locking every cell, legalizing the new ones and
restoring the others' status; finding the nets without wires; routing them
globally on given layers and in detail around the rest) moved into
``flow/comacchio_lb/eco_procs.tcl`` (``lock_placement``,
``place_new_cells``, ``nets_without_wires``, ``route_around``), and the
repeater and hold stages' Makefile rules into one call
(``extracted_stage``). The three stages' stamps therefore predate the
committed scripts, and a rebuild runs them again. The hold stage alone was
run again on the same input in a scratch folder with the new scripts, at
the same thread count: see the result below. The slow-wire and repeater
stages were not run again.

Result of that run: the same 13 hold buffers at the same places, detailed
routing 43 and 0 violations as before, and the written database
(``6_hold_unfilled.odb``) gives a DEF identical to the signed-off stage's,
apart from its header.

The slow-wire stage's script had been overwritten in that commit (12,906
lines of copies of three lines) and was written again on the shared
procedures (bb57402). Both stages then ran again on the held ECO database of
this run, in a scratch folder at four threads (``-o eco-comacchio_lb``):

- slow wires: the same 18 nets (16 over the slew limit, 2 on failing paths),
  the same 7 shift-mode hold buffers (``hold11216`` to ``hold11222``) and the
  same nets to route; the log lines that name nets and buffers match the
  signed-off stage's line for line;
- repeaters: the same two nets (``net11032``, ``net10119``) and the same two
  ``BUFx6f`` repeaters at (23.5, 297.8) and (189.6, 297.8) um; the four nets
  routed again are the same, listed in another order.

The stages' routed databases were not compared, since the thread count
differs from the signed-off run.
