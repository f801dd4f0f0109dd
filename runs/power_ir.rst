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

Second top, run signoff_top_r2
------------------------------

The currents that sign-off's IR check wrote for ``power_ir_r1`` showed where
the drop came from: single 1.6 um M9 straps (0.4 ohm a square in sign-off)
carried up to 6.75 mA over tens of microns, and with the straps at a 21.6 um
pitch against the 50 um bump grid, the VDD bumps at x = 125 um and the VSS
bumps at x = 100 um had no strap of their net under the pad, so the middle
of the slice column was fed sideways. The rebuilt top (``top_r2``) has 2.0 um
M8 and M9 straps of each net every 6.25 um, VDD and VSS alternating, and its
bump sources were generated on them (``scripts/bump_sources.py 209.52 595.89
--strap-pitch 6.25 --vdd-strap 8.375 --vss-strap 5.25``: 288 VDD and 396 VSS
points, two or three straps under every pad).

.. list-table::
   :header-rows: 1

   * - level
     - power on the workload
     - static drop, VDD and VSS
     - share
     - run
   * - top
     - 139.2 mW
     - 1.51%, 1.64% (9.5 mV, 10.3 mV, at ``u_slice3``)
     - 2%
     - ``signoff_top_r2``

Before the rebuild, sign-off's own IR script run by hand on the placed top
with the new grid and the old power of each instance read 1.52% on VDD.
The top now stays inside its 2% and the slice inside its 1%, so each rail
drops at most 2.1% in all, inside the 3% of the requirements.
