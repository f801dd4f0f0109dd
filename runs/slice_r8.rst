Threshold swaps on the routed slice, run slice_r8
=================================================

The slice's ECO stage (``eco_r1``) left it open on three items at sign-off
(``signoff_r7``): setup −11.5 ps at SS on 32 input paths into the port
registers, hold −1.0 ps at FF on one scan shift path, and the slew of three
pins of one 22-load net (348 ps against 320). This run adds a stage after
the ECO, ``vt-lb_slice`` (``flow/scripts/eco_spef.tcl`` and
``flow/lb_slice/eco_vt.tcl``), on the ECO's routed database
(``6_eco_unfilled.odb``, unchanged since commit 8070957). It ran with
``make abstract-lb_slice NUM_CORES=8 -o eco-lb_slice``.

Why the ECO's own figures missed
--------------------------------

The slice's constraints time its ports from the register whose clock
arrives nearest the mean (``at_mean_arrival`` of the sign-off's SDC
library). Sign-off reads the SDC after the extracted wires and one corner
at a time; the ECO stage reads it before extracting, with both corners
loaded. In a session that read the SDC first, the worst setup path took
``u_stash.g_entry[3].bucket0_q[0]`` (clock at 393.3 ps) as its reference and
read −5.8 ps; sign-off took ``u_used.g_group[19].bits_q[22]`` (399.0 ps) and
read −11.5 ps. With the SPEF read first, the two-corner session took
``u_stash.g_entry[6].key_q[39]`` (400.9 ps) and read −13.3 ps, 1.8 ps worse
than sign-off. The new stage reads the wires first. The ECO stages of both
levels (``flow/scripts/eco.tcl``, ``flow/comacchio_lb/eco.tcl``) still read
the SDC before they extract; they were not changed in this run.

What the stage does
-------------------

The first session extracts the slice as sign-off does and writes
``6_vt_before.spef``. The second reads it, then the SDC (with ``scan_en``
free, as in the ECO, so that shift paths are timed), and swaps cells between
the three threshold flavors, whose layouts share footprint and pins, so that
no cell moves and no wire changes:

- hold misses first (under 3 ps): cells on the worst path to a slower
  flavor;
- setup misses (under 5 ps): cells on the worst path to a faster flavor,
  most delay first;
- the driver of a net over the slew limit to a faster flavor.

A swap is undone when the worst path of the other check through the cell,
or the design's worst endpoint of that check, falls below its floor (hold
8 ps, which leaves room for the 4 to 6 ps by which flat timing of an
assembly reads hold inside a block worse; setup 3 ps), or below its own
slack where that was already under the floor.

In the session: 121 swaps in one pass (a second found none). Setup went from
−13.3 to +3.4 ps, hold from −0.8 to +3.5 ps.

- 115 hold buffers ``BUFx2`` from RVT to LVT and two input buffers from LVT
  to SLVT, on the input paths;
- three scan flip-flops ``SDFHx1`` from LVT to RVT, launch registers of the
  shift paths that missed hold (``u_stash.g_entry[4].key_q[5]``: hold from
  −0.8 to +8.2 ps in a separate trial, its worst setup path from 236 to
  204 ps of slack);
- the 22-load net's driver ``place3431`` (``BUFx10``) from LVT to SLVT,
  which took the three pins only from 348 to 343 ps.

The net still over the limit (``net3430``, 180 um, 77 um of it on M3) is
then routed again around the other wires. Three trials on the same
database:

.. list-table::
   :header-rows: 1

   * - global route of the one net
     - result
   * - M4 to M6 only
     - the detailed router found no way to the loads' M1 pins
       (``DRT-0255`` in the first iteration, stage stopped)
   * - M3 to M6 only
     - the same
   * - M2 to M6, resistance-aware
     - 63 violations after the first iteration, 0 after the second;
       re-extracted, the worst slew of the slice 303 ps

The stage uses the third. In its own run the detailed router reached 0
violations in two iterations (63, 0). The final stage's report then read
setup +10.9 ps and hold +3.5 ps (its own session, which reads the SDC before
the wires).

Sign-off
--------

A first whole run, stopped after its timing checks, showed slack and
electrical passing and failing only on their pending rows, which were then
removed. ``signoff run signoff/lb_slice.toml -j 6 --record`` (``signoff_r8``)
on the new database then gave SIGNOFF PASS, 27 checks: setup +5.2 ps at SS
(``req_valid`` into ``valid_s1``), hold +2.4 ps at FF in both modes (a scan
shift path into the stash), worst slew 306.7 ps at FF, port register skew
39.9 ps at SS (at most 42), clock pin slew 47.6 ps, IR 0.50% and 0.48%,
DRC (258 rules), LVS, routing, equivalence, gate-level simulation, coverage
and mutants. Its figures went to ``runs/signoff.csv`` with the run
(``--record``).

The stage took 13 minutes, 8 of them in the detailed router's pass over the
whole slice for the one net. The threshold swaps moved 3 cells from LVT to
SLVT, 115 from RVT to LVT and 3 from LVT to RVT; the slice's SLVT share
stays 12.0%
(``check-physical``). The slice's scan chains shift clean
(``check-scan``).
