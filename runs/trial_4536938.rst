Trial of 4536938: the top's clock fixes on the slice of 4b73899
================================================================

The trial of 5190de9 failed the top's port register skew, the slew at
``u_slice2/clk`` and flat timing (``runs/trial_5190de9.rst``). We changed
the top's flow and ran it again on the slice of the clean build of 4b73899,
from the tree stage, at eight threads (``procs.tcl`` held at its 5190de9
copy, which differs in a comment only):

- The ECO rounds measure each slice against the top registers' mean on the
  extracted wires and change whole root delay and trim buffers.
- Trim buffers go ahead of the line's last SLVT repeater, and the channel
  repeater stage leaves a slice's clock line alone.
- A long clock wire move that would take a port register beyond 30 ps is
  left, and the port register stage gives early port registers behind no
  gate delay buffers.
- The hold stage gives the slices' clock pins 12 ps more hold uncertainty.
- The shift-mode hold repair keeps its buffers off the nets ahead of clock
  gate enables (1cb78b9, pulled in before the slow-wire stage ran).

It is a trial, not a release. The figures are from clone ``tr12``.

Stages
------

.. code-block:: text

   ECO: u_slice0 17.2 ps after the mean at SS, 80.6 at FF, 0 trim buffers
   ECO: u_slice1 49.9 ps after the mean at SS, 91.1 at FF, 3 trim buffers
   ECO: worst slice 49.9 ps from the mean at SS now, 17.2 ps with 0 more root delay buffers and trims u_slice0 0 u_slice1 -1 u_slice2 -1 u_slice3 -1
   ...
   ECO: worst slice 26.2 ps from the mean at SS now, 16.8 ps with 1 more root delay buffers and trims u_slice0 0 u_slice1 0 u_slice2 0 u_slice3 1
   PORTS: u_return.res_hit$_DFF_P_ 78.0 ps before the mean, port_register_delay_0 put in front of it
   WIRES: shift-mode hold after repair  worst slack min -21.4

Global route read −11.5 ps setup and +8.9 ps hold (−18.3 and +8.8 in the
trial of 5190de9). The shift-mode repair left −21.4 ps at
``u_reset_ahb.rst_stage1_q``: ``hresetn`` reaches a clock gate's enable
through the reset synchronizer's test bypass, so its nets were kept free
of hold buffers too.

Sign-off and flat timing
------------------------

Sign-off ran without the checks that read only the RTL and the bench, and
without ``drc``:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  clocks       16 of 16 items passed
   FAIL  slack        32 of 36 items passed
           fail output_setup/func/SS: -0.004466 ns (at least 0), u_return.res_valid$_SDFF_PN0_/QN to res_valid
           fail hold/shift/SS: -0.020561 ns (at least 0), hresetn to u_reset_ahb.rst_stage1_q$_DFF_P_/D
   SIGNOFF FAIL comacchio_lb (not signed off): 19 passed; failed: slack, goals

.. list-table::
   :header-rows: 1

   * - figure (top)
     - trial of 5190de9
     - this trial
   * - ``clk`` insertion, SS / TT / FF (sign-off's mean)
     - 419.4 / 302.0 / 237.4 ps
     - 444.6 / 320.6 / 252.2 ps
   * - port register skew at SS (at most 42 ps)
     - 62.6 ps (fails)
     - 26.3 ps
   * - slew at the slices' clock pins, SS (at most 50 ps)
     - 56.5 ps (fails)
     - passes
   * - setup at SS, hold at FF (func)
     - +4.0, +4.3 ps
     - −4.5, +6.3 ps
   * - hold in ``shift`` at SS
     - passes
     - −20.6 ps (``hresetn``)
   * - cells, utilization
     - 18,752
     - 18,670, 70.9%
   * - power, clock group, combinational group
     - 141.65, 2.633, 1.780 mW
     - 141.63, 2.648, 1.751 mW
   * - static IR drop, VSS
     - 1.68%
     - 1.68%

.. code-block:: text

   mode    setup WNS SS  setup TNS SS  hold WNS FF  hold TNS FF  setup WNS FF  hold WNS SS
   func            -8.5         -13.7          5.6          0.0         145.2         17.1
   shift          390.3           0.0        -13.8        -13.8         573.6        -21.3

     func SS: top 444.6, u_slice0 445.9 (+1.3), u_slice1 436.8 (-7.8), u_slice2 436.5 (-8.1), u_slice3 449.6 (+5.0)
     func FF: top 252.2, u_slice0 302.6 (+50.4), u_slice1 288.1 (+35.9), u_slice2 277.5 (+25.3), u_slice3 295.5 (+43.3)

The slices now sit within 8 ps of the top's mean at SS, the header clock
gates' enables meet flat setup, and flat hold at FF on the slices'
request inputs is +5.6 ps (−2.8 before). Six slice port paths still
stand over the 440 ps share (``u_slice3/cfg_aging_interval[12]`` 493 ps).
The setup miss at SS is ``res_valid``: its register hangs behind the
channel repeater on the east strip's clock branch, about 20 ps after the
reference register, with two HB2xp67 on its output path that an earlier
stage put there while 129 ps of hold is left.

Changes after this trial, not run through
-----------------------------------------

- bf1b561: a second shift-mode hold pass with the enable nets free, for
  ``hresetn``.
- fbd2c0b, 68f0e0f: the second ECO round stopped on a far load without an
  output and on a buffer name that the first round had taken, in a trial
  with ``BUDGET_VIEW=1`` at six threads (clone ``tr13``).
- 4db4783: the port register stage also pulls late port registers behind
  no gate, and the hold stage takes hold cells off paths within 3 ps of
  setup where hold can spare them. On this trial's database the hold
  stage's first part took ``hold9182`` and ``hold9194`` off and read
  +4.8 ps of setup at SS; the stage was not run to its end.

The trial with ``BUDGET_VIEW=1`` and the view at 210 ps (4d1c1dc) read
+1.1 ps setup against the budget view at global route, and stopped in the
hold stage's detailed route (DRT-1231, a pin without access point), so
the share was not measured with it. DRC, the four-state run, the check
cases, the view checks and ``make handoff`` were not run on either trial.
