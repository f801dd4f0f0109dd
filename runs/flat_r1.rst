First flat timing of the assembly, run flat_r1
==============================================

``make flat-timing NUM_CORES=8`` at commit bb8271e: the top's final netlist
and SPEF of ``top_r1``, the slice's final netlist and SPEF of ``eco_r1``
read once for each of ``u_slice0`` to ``u_slice3``, in four sessions (``func``
and ``shift``, SS and FF), about 20 minutes. The flat SDC of ``func``
(``constraints/comacchio_lb_flat_func.sdc``) takes off the top's two 715 ps
bounds on slice port paths, which hold only the top's half of a path. The
full report is ``build/flat/report.txt``.

A first attempt on the top before its nets were renamed stopped at once with
38 clock nets read without parasitics (see ``top_r1.rst``). The check's own
bad input, a slice SPEF under the wrong instance path, is rejected for that
same reason by ``make flat-timing-case``.

Results
-------

.. code-block:: text

   mode    setup WNS SS  setup TNS SS  hold WNS FF  hold TNS FF  setup WNS FF  hold WNS SS
   func            -2.4          -4.9        -17.0       -161.9         116.6         -2.1
   shift          367.4           0.0        -17.0       -150.1         570.2        -19.5

   func SS: top 615.6, u_slice0 563.3 (-52.3), u_slice1 596.1 (-19.5), u_slice2 572.6 (-43.0), u_slice3 587.2 (-28.4)
   func FF: top 336.9, u_slice0 323.2 (-13.7), u_slice1 337.7 (+0.8), u_slice2 311.8 (-25.1), u_slice3 331.6 (-5.3)

- Every slice's registers sit within 60 ps of the top registers' mean at
  both corners (19 to 52 ps early at SS). The flow's own figure after the
  tree was −13 to +6 ps, so routing moved the slices' lines about 30 ps
  later than the top's tree relative to each other.
- 676 slice pins have a timed path in ``func``; the other 36 are the slices'
  scan pins, which ``func`` does not time. No pin breaks the 250 ps inside
  budget (the worst is 225 ps, ``map_prev_blade[3]``).
- 11 output pins break the 440 ps outside budget, ten of them on
  ``u_slice3``, the slice at the south end of the column: ``evt_hit`` at
  600 ps, ``evt_learn`` 552, ``evt_drop`` 507, ``evt_check_error`` 494 and
  501, ``rsp_ready`` 479, ``evt_miss`` 472, ``rsp_blade`` 462 and 466,
  ``rsp_valid`` 446, and ``u_slice1/evt_learn`` 459. Their setup still
  passes, by 81 ps at the least, because the slice's own half is short.
- Hold fails on slice outputs into the top's return registers:
  ``u_slice2/rsp_valid`` −17.0 ps, ``u_slice1/rsp_valid`` −16.1 ps,
  ``u_slice2/rsp_hit`` −11.5 ps, 161.9 ps in all. The slice alone and the top
  alone both pass these paths; flat, the slices' registers launch 19 to 52 ps
  before the top's mean at SS and 5 to 25 ps at FF, and the top's hold
  repair never saw that.
- The setup misses in ``func`` (−2.4, −1.4 and −1.1 ps) run inside the top,
  from the key registers of ``u_parse_inner`` through the hash to the
  dispatcher's clock gate of slice 0 and its bucket registers.

So flat timing does not close, and exit criterion 2 fails on the hold of the
slices' ``rsp_valid`` and ``rsp_hit`` outputs. Hold buffers on the top's side
of those paths, placed with the flat figures, and the slices' lines balanced
on the routed wires rather than on estimates, are the next steps.
