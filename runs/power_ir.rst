Power and IR drop, run power_ir_r1
==================================

Sign-off's power and IR checks on the routed levels, with the workload's
activity from the bench and 3 mW taken for each SRAM at one access per cycle
(estimates, typical-only SRAM model).

.. list-table::
   :header-rows: 1

   * - level
     - power on the workload
     - static drop, VDD and VSS
     - share
     - run
   * - slice
     - 28.4 mW
     - 0.50%, 0.48% (3.1 mV), ideal supplies on its 26 M6 pin shapes of each net
     - 1%
     - ``signoff_r6``
   * - top
     - 139.0 mW, 132.5 mW of it in SRAMs
     - 6.30%, 6.43% (39.7 mV, 40.5 mV at ``u_slice3``)
     - 2%
     - ``signoff_top_r1`` (``--only ir`` after the sources were fixed)

The first IR run of the top could not start: the bump sources had been
generated for M9 straps at a 10 um pitch, and the grid has them at 21.6 um.
They were generated again on the grid's straps (``scripts/bump_sources.py
209.52 595.89 --strap-pitch 21.6 --vdd-strap 8.36 --vss-strap 5.16``, 108
VDD and 99 VSS points under 16 um pads on a 50 um grid).

The slice stays inside its 1%. The top takes three times its 2%, worst at
the south end of the slice column, so the sum of 7.3% is over the 3% per
rail of the requirements. The slices draw their current through the M6 to
M7 connections at their own grids, and the top's M7 to M9 mesh over the slice
column carries it from the bumps; more metal there, or M9 straps at a finer
pitch, is the next step, and the split is checked again after that.
