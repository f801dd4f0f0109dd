Comacchio-LB integration notes
==============================

Comacchio-LB is placed once in the chip, as the hard macro ``comacchio_lb``.
The MAC abuts its west edge and delivers one header window per ``clk`` cycle.
The traffic manager sits at its east edge and enqueues each result in the cycle
that it arrives. Software reaches the block through an AHB-Lite slave on the
north edge. Inside, the macro holds four instances of the table slice
``lb_slice``, itself a hard macro, and 19 SRAMs.

Ports, registers, reset lengths and the bring-up sequence are given in the
interface specification (``doc/interface.rst``). The design behind them is in
the specification (``doc/spec.rst``). These notes cover what the chip must
provide at the boundary.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
   * - ``clk``
     - 0.840 ns (1.190 GHz)
     - the chip's core clock, shared with the MAC's output registers and the
       traffic manager's input registers
   * - ``hclk``
     - 2.5 ns (400 MHz)
     - the clock of the AHB interconnect, asynchronous to ``clk``
   * - both, in scan shift
     - 10 ns (100 MHz)
     - the tester

- The block has no divided or generated clocks.
- The block's own tree starts at its ``clk`` pin. The port budgets below are
  set against an ideal clock at the pins, so the chip's tree must balance the
  MAC's and the traffic manager's registers with the block's insertion delay,
  which the Liberty view carries.
- No phase relation between ``clk`` and ``hclk`` is assumed. The block
  synchronizes everything that crosses between them.

Resets
------

- ``rst_n`` belongs to ``clk`` and ``hresetn`` to ``hclk``. Both are active
  low and may be asserted and released asynchronously, since the block
  synchronizes each in its own domain.
- Each reset must be held while its clock runs, because the synchronizers
  need clock edges to pass it. A reset applied with the clock stopped does not
  reach the logic.
- The minimum lengths are in Reset lengths of the interface specification.
- After ``rst_n`` the block clears its SRAMs and gives no results until
  STATUS.ready is 1. Headers sent before that are not forwarded, so the MAC
  should hold traffic back or the chip should accept their loss.
- ``hresetn`` alone leaves traffic running.
- ``test_mode`` must be 0 in function. It is held at 1 in test, where it
  bypasses the reset synchronizers.
- The software sequence after reset is in Bring-up of the interface
  specification.

Ports and pin plan
------------------

.. list-table::
   :header-rows: 1

   * - group
     - edge
     - clock
   * - ``hdr_valid``, ``hdr_handle``, ``hdr_data``
     - west, middle 300 um
     - ``clk``
   * - ``clk``
     - west, beside the header pins
     -
   * - ``res_valid``, ``res_handle``, ``res_blade``, ``res_hit``, ``res_error``
     - east, middle
     - ``clk``
   * - ``ahb_*``, ``hclk``, ``hresetn``
     - north
     - ``hclk``
   * - ``rst_n``
     - south
     - ``clk``
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - south
     -

Exact pin positions are in the LEF abstract. The widths and meaning of every
port are in Top-level ports of the interface specification.

Budgets at the boundary
-----------------------

.. list-table::
   :header-rows: 1

   * - ports
     - budget given to the chip
     - left to the block
   * - ``hdr_*``
     - input delay 336 ps (40% of the period)
     - 840 - 336 - 25 = 479 ps
   * - ``res_*``
     - output delay 546 ps (65% of the period)
     - 840 - 546 - 25 = 269 ps
   * - ``ahb_*``
     - input and output delay 1.25 ns on ``hclk``
     - 2,500 - 1,250 - 25 = 1,225 ps
   * - all ports, scan shift
     - input and output delay 4 ns on the 10 ns clocks
     -

- The MAC must deliver ``hdr_*`` at the pins within 336 ps of the clock edge,
  which suits an abutting MAC with registered outputs.
- ``res_*`` leave the block's output registers through one buffer, so the
  traffic manager has 546 ps for its own logic and setup.
- Hold is timed with a minimum external delay of 0 ps on every port, so an
  input must not change before the clock edge reaches the block's pins.
- Every port is timed with a ``BUFx4_ASAP7_75t_R`` driver and a 4 fF load.
  A stronger load or a weaker driver must be rechecked.
- Setup uncertainty is 25 ps and hold uncertainty 8 ps, at SS 0.63 V 100 C
  for setup and at FF for hold.

The table slice
---------------

``lb_slice`` is hardened once. One netlist and one LEF abstract serve all four
instances, ``u_slice0`` in the north to ``u_slice3`` in the south, which stand
in one column, all in orientation R0. One set of slice port budgets holds at
all four placements (440 ps outside the slice, 250 ps inside, 125 ps kept for
the clock paths of both levels). The budgets are derived under Timing budgets
in the specification. The chip sees only ``comacchio_lb``, but the slice's
views and the flat timing reports across both levels are handed over with it,
for ECOs and for timing the assembly flat.

Scan
----

- There are 21 chains: four in each slice and five in the top (four on
  ``clk``, one on ``hclk``). Their numbering on ``scan_in`` and ``scan_out``
  is in Top-level ports of the interface specification.
- ``scan_en`` selects shift in every chain and opens every clock gate.
- ``test_mode`` is static during test.
- Both clocks must run during shift, since chain 20 is on ``hclk``.
- No chain crosses clock domains, and the synchronizer stages are not on any
  chain.

Power
-----

- The block has one supply, VDD and VSS. Its supply pins are the straps of the
  top's M8 and M9 mesh, fed from the chip's bumps directly above.
- We assumed that each rail's bumps lie on their own 50 um grid, with the
  VDD and VSS grids offset by 25 um in both directions and 16 um pads. A
  different bump plan needs a new IR check.
- Static IR drop is at most 3% per rail from the bumps to the cells, split as
  1% for the slice and 2% for the top. The chip's own drop above the bumps is
  outside this budget.
- Each SRAM is taken at 3 mW at one access per cycle (estimate, typical-only
  SRAM model).

Hand-off views
--------------

``make handoff`` builds these views from a clean checkout and collects them
in ``build/handoff``.

.. list-table::
   :header-rows: 1

   * - view
     - levels
     - notes
   * - GDS
     - top, slice
     - the top's GDS refers to ``lb_slice`` and the SRAMs by name, and the
       slice's GDS goes beside it
   * - LEF abstract
     - top, slice
     - pins, obstructions and supply pins
   * - Liberty
     - top, slice
     - one file per corner, SS and FF, each written in a session of its own;
       the slice's view has no driver on ``clk``, and the top's arcs include
       the ``BUFx4`` that its SDC puts on ``clk``
   * - netlist
     - top, slice
     - Verilog
   * - SPEF
     - top, slice
     - one file serves both corners, since ASAP7 has one set of RC rules
   * - SDC
     - top, slice
     - one file per mode, ``func`` and ``shift``

The flat timing reports (``make flat-timing``), the pin plan in the LEF and
the budgets in these notes go with the views.

Estimates
---------

The following figures rest on models that are not final and are marked as
estimates wherever they appear:

- SRAM timing, from a typical-only model with a 10% derate: the 240 ps read,
  the 55 ps setup and hold, and the early SRAM clock offsets.
- SRAM power at 3 mW each, and every IR drop figure that depends on it.
- The cell counts, the slice outline and the die size, until the first
  synthesis and floorplan are recorded in ``runs/``.
- The number of sessions that a slice learns reliably, from the reference
  model.
- The block's power, until the workload run gives its activity.

Measured figures are in the README's table of targets and in ``runs/``.
