The slice's 440 ps share in the top's own stages
=================================================

The top's stages hold each whole slice port path to 715 ps with the slice's
view (``SLICE BOUNDARY`` in ``constraints/comacchio_lb_func.sdc``), and only
flat timing judges the top's 440 ps part. We looked for constraints that let
the top's repair work on that part, on the clean build of 24499c7
(``final.odb`` with its SPEF, the slices' views, SS), in OpenROAD sessions
at two threads. Nothing went into the flow.

How OpenSTA reads the present constraint:

- At an input pin (``u_slice3/cfg_inject``) the arrival takes the late
  launch latency, and the required time is 715 ps plus the early clock at
  the slice's pin, less the setup uncertainty, plus the view's setup arc
  (176.3 ps of "library setup time", since the view's setup value is
  negative). The whole path is timed: slack 19.6 ps, where flat timing has
  1 ps left of the 440 ps share.
- Through an output pin the launch runs through the slice's clock pin and
  the view's clock-to-output arc (453.9 ps at ``evt_check_error[1]``).

What was tried, and why each is not in the flow:

.. list-table::
   :header-rows: 1

   * - form
     - result
   * - the view's setup arcs disabled, ``set_max_delay 440 -to`` the pin
     - no path ends at the pin ("No paths found"): the pin keeps its Liberty
       checks, so it does not become an endpoint
   * - ``set_output_delay`` on the slices' input pins, ``set_input_delay``
       on their output pins, behind a variable that only the flow sets
     - setup slack at the input pins within −9 to +4 ps of 440 less flat
       timing's outside time (``cfg_*`` −2.6 ps on average, ``req_*`` −0.5),
       but hold at all 608 input pins reads infinite and the 715 ps check of
       the whole path disappears, which is the stricter one on 85 pins; the
       output pins read 21 to 66 ps optimistic, because the slice's own piece
       of the boundary net sits inside the view's arc
   * - ``set_max_delay -probe -from`` the output pins (unclocked start)
     - matches at SS, but gives false failures of about −87 ps at FF

Two ways remain, both outside the SDC: set the input pins' output delays
only around the stage's setup repair and take them off for hold repair and a
second setup pass, and have the slice's view stage write each output pin's
inner wire delay so that the top can take it off that pin's delay. Neither
was tried. The top's part of the slice port paths is still judged by flat
timing alone, where the nearest paths stand at 439 ps (``cfg_*``) and 438 ps
(``evt_*``) of 440 in the clean build.
