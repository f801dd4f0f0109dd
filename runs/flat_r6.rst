Flat timing with both halves of every boundary net (flat_r6)
============================================================

``flat_r5`` closed flat timing of the signed-off assembly (``top_r5`` with
four ``slice_r8`` copies): hold +0.3 ps at FF. Its session read the top's
SPEF, each slice's SPEF under its instance, the SDC, and then the top's SPEF
again, because ``set_load`` in the SDC is not applied to nets that are
already annotated. That second read replaced the parasitics of every net
that crosses a slice's edge with the top's half alone. The slice's half,
from its pin to the first cells inside, was lost.

One path shows it (``u_slice2/rsp_hit`` into ``u_return.return_hit_q``,
func, FF):

.. list-table::
   :header-rows: 1

   * - point
     - ``flat_r5``
     - both halves read
   * - wire from ``u_slice2_clock_trim_7`` to ``u_slice2/delaybuf_18_clk/A``
     - not annotated
     - 11.6 ps, slew 42.0 ps
   * - ``u_slice2/delaybuf_18_clk``
     - 10.6 ps
     - 17.5 ps
   * - launch clock at ``u_slice2/evt_hit`` (CLK)
     - 285.3 ps
     - 304.4 ps
   * - hold slack
     - 10.3 ps
     - 40.7 ps

The slice alone, with an ideal clock port, gives 177.3 ps from its clock pin
to that register without derates; flat timing with both halves gives 170.5 ps
with the early derate of 0.95, so the corrected reading agrees with the
slice's own. ``flow/scripts/flat_timing.tcl`` now reads the slices' SPEF
again after the top's second read.

Results on the signed-off databases
-----------------------------------

``make flat-timing NUM_CORES=4`` on ``top_r5`` and ``slice_r8`` with the
corrected script:

.. code-block:: text

   mode    setup WNS SS  setup TNS SS  hold WNS FF  hold TNS FF  setup WNS FF  hold WNS SS
   func             2.0           0.0         -3.3         -6.0         182.9          6.5
   shift          382.1           0.0          8.4          0.0         569.9         28.4

     func SS: top 589.4, u_slice0 599.4 (+10.0), u_slice1 610.5 (+21.1), u_slice2 616.4 (+27.0), u_slice3 613.4 (+24.0)
     func FF: top 320.5, u_slice0 345.7 (+25.2), u_slice1 347.8 (+27.3), u_slice2 345.2 (+24.7), u_slice3 349.1 (+28.6)

.. list-table::
   :header-rows: 1

   * - figure
     - ``flat_r5``
     - ``flat_r6``
   * - func hold WNS at FF
     - +0.3 ps
     - -3.3 ps (``u_slice0/req_key[28]`` and ``[80]``)
   * - shift hold WNS at FF
     - +1.2 ps
     - +8.4 ps
   * - slices' mean register arrival against the top's, FF
     - -8.3 to +1.1 ps
     - +24.7 to +28.6 ps
   * - slice port paths over their budget at SS
     - 0
     - 14

The 14 budget misses are eight ``map_prev_blade`` and ``map_cur_blade``
inputs and two ``cfg_*`` inputs of 251 to 293 ps inside a slice (budget 250),
and four outputs of ``u_slice3`` of 441 to 470 ps outside (budget 440). The
slow inputs are slow at the pin: the top brings those nets to the slices at
up to 754 ps of slew at SS, which no check saw, since the slice's views set no
limit on their input pins. The views now do (``flow/scripts/abstract.tcl``).
The hold miss is on the dispatch registers' paths into the slices, whose
clock arrives about 97 ps before the slice's capture register at FF; the
same endpoints have about 2 ps of setup at SS.

The signed-off databases therefore fail the project's flat timing, and
exit criterion 1 is not met by them. The clean build of ``4b08a5e`` builds
both levels with the changes that follow from this record and from
``runs/hold_buffers.rst``.

Not done
--------

- The slices sit 25 to 29 ps late against the top's registers at FF, and 10
  to 27 ps at SS. The top's tree trims each slice's clock line at the tree
  stage on estimated wires and is not trimmed again after routing.
- On the failing path the top's dispatch register launches 46 ps before the
  top's mean at FF (274.5 against 320.5 ps), and the slice's input carries six
  ``BUFx2`` of hold (about 67 ps at FF), which leave 2 ps of setup at SS. In
  the slice alone the ``key_s1`` registers sit at the slice's mean at FF
  (+0.1 ps on average, +12.4 ps at most) and 18.7 ps before it at SS, so the
  padding comes from the slice's budget, which lets an input change at the
  slice's mean clock edge (minimum input delay 0), not from a late register.
  The top's tree aligns only its own port registers, not the registers that
  face the slices. Next steps: a minimum input delay in the slice's budget
  that the top guarantees (its clock-to-output and wire, about 40 ps at FF,
  with the dispatch registers at the top's mean), which frees about three
  buffers of each slice input and their setup at SS.
- No check guards against a reading order that loses a boundary net's half
  again; the case under ``tests/cases`` covers only a slice SPEF read under
  the wrong instance.
