Hold buffers by endpoint class, and the scan order
==================================================

The signed-off slice (``signoff_r8``) carries 5,476 hold buffers in 30,647
cells and ends at 55.2% utilization against its 52 +/- 3% outline. The
signed-off top (``signoff_top_r5``) carries 5,781 in 21,023 cells. We counted
them by the pin that each chain of hold buffers feeds, and by the pin that
drives it where the sink says nothing (``scripts/hold_buffers.tcl``, run as
``HOLD_DB=FILE.odb openroad -no_init -exit scripts/hold_buffers.tcl``).

Signed-off levels
-----------------

.. list-table::
   :header-rows: 1

   * - class
     - slice
     - top
   * - scan path (chain into an ``SI`` pin)
     - 4,529
     - 2,565
   * - input ports
     - 505 (``req_*`` 362, ``cfg_*`` 61, ``map_*`` 64, others 18)
     - 1,656 (``hdr_*`` 1,609, AHB 43, others 4)
   * - other register inputs
     - 442
     - 1,531
   * - SRAM inputs
     - 0
     - 10
   * - from or into slice pins
     - 
     - 19
   * - total
     - 5,476 (399 um2)
     - 5,781 (421 um2)

Four fifths of the slice's hold buffers sit on scan paths. The chains took
the flops of a stripe by place alone, so nearly every hop went from one
clock-gate branch to another: 60 gated nets drive the slice's 5,045 flops
(the 21 stash entries, 32 used-bit groups, four stages, the engine). In the
functional session, where the ECO also repairs shift paths, a hop between
branches pays their skew, for example 45 ps from ``key_s3[34]`` under
``u_gate_s3`` to ``key_s1[25]`` on the ungated tree, which took two
``BUFx2``. No SRAM input needed a buffer.

Trials at the tree stage and global route
-----------------------------------------

Both trials ran the slice from the same synthesis in scratch folders at four
threads, against the clean build of ``bb57402`` at eight (whose placement,
tree and global route DEFs match the signed-off slice's, see
``runs/clean_bb57402.rst``).

- ``T1``: the scan chains take one clock gate's flops after another within
  their stripe (``flow/scripts/scan_stitch.tcl``), and the kit's hold cells
  (``HB1xp67`` to ``HB4xp67``, which the don't-use list bars) freed for hold
  repair alone. The repair then takes ``HB4xp67`` only.
- ``T2``: the scan order alone, hold repair with ``BUFx2`` as before.

.. list-table::
   :header-rows: 1

   * - run
     - hold buffers at the tree stage
     - hold buffers at global route
     - of them on scan paths
     - cells
     - utilization
     - setup WNS
     - hold WNS
   * - clean ``bb57402``
     - 4,590
     - 5,479
     - 4,505
     - 30,637
     - 54.8%
     - +2.4 ps
     - -11.1 ps
   * - ``T1``
     - 214
     - 425
     - 117
     - 25,605
     - 52.9%
     - +5.0 ps
     - -36.2 ps
   * - ``T2``
     - 1,082
     - 1,273
     - 139
     - 26,445
     - 53.1%
     - +1.3 ps
     - -7.9 ps

Utilization is cell and SRAM area over the core (18,517.8 um2) of each
global-routed database; the project's physical check reads 55.2% for the
signed-off slice on its own definition. Slack is the global-route stage's own
report on estimated wires, both corners. The mean register clock arrival at
the tree stage was 421.0 to 421.2 ps at SS in all three; FF was not read at
this stage. The scan chains of both trials visit 26 to 58 clock nets each,
against about 1,260 hops between branches before.

``HB4xp67`` gives about 41 ps at FF and 83 ps at SS for 1.4 times a
``BUFx2``'s area, and the repair uses one cell type only. It left -25.6 ps
of hold at the tree stage and -36.2 ps at global route, on port paths whose
setup cannot take 83 ps at SS, where ``BUFx2`` steps of 24 ps fit. We keep the
scan order and leave the hold cells barred (commit ``7a312cc`` and later).

Two more trials on the request inputs
-------------------------------------

After the scan order, the slice's request inputs keep three to six hold
buffers each (408 on ``req_*``), which leave the top's dispatch paths 2 ps of
setup at SS (``runs/flat_r6.rst``). Both trials started from ``T2``'s
placement and are not kept in the flow.

- ``T3``: a minimum input delay of 40 ps on the slice's west inputs, in a
  scratch copy of the SDC. The tree stage inserted 660 hold buffers (``T2``:
  1,082) and global route ended at 1,088 (1,273), setup +5.6 ps and hold
  +10.0 ps (+1.3 and -7.9), 53.0% utilization. The request inputs still took
  393 buffers. On ``req_key[28]`` the register ``key_s1[28]`` hangs on
  ``clkbuf_leaf_0_clk_regs``, 104.5 ps of leaf delay at FF on estimated
  wires, 72 ps after the reference register that the budget counts from, so
  the budget's minimum delay is not what pads these inputs.
- ``T4``: the top's procedure that moves port registers to the mean, run on
  the slice's tree. It started with 70 of 168 port registers outside 20 ps of
  the mean (worst 39.7 ps) and ended after three rounds with 143 outside
  (worst 51.4 ps): the changes that each group kept moved the others. It was
  stopped before global route.

The request registers' leaf is the cause to work on: a leaf of its own for
them, placed by the registers, is the next trial.

Top hold margin
---------------

The top's last hold stage (``flow/comacchio_lb/eco_hold.tcl``) repaired to a
2 ps margin, so the clean build of ``c83fdf2`` signed off with top hold at
+2.3 ps at FF, against +4.7 ps on the databases signed off before it. A
trial at a 5 ps margin had put buffers on slice inputs with 2 ps of setup to
spare and ended at -4.2 ps of setup after routing. OpenROAD's hold repair
skips a path whose setup slack, less the setup margin, is smaller than the
buffer's delay, and takes a buffer back when the worst setup slack falls
below that margin.

Two trials ran on a scratch copy of the clean build of ``c83fdf2`` (the
stage from ``6_ports_unfilled.odb``, seven threads), each followed by the
top's final and view stages, sign-off's timing group and the project's flat
timing:

- ``H1``: a 6 ps hold margin with an 8 ps setup margin.
- ``H2``: as ``H1``, with the extracted SPEF read once for each corner.

.. list-table::
   :header-rows: 1

   * - figure
     - 2 ps margin (``clean_c83fdf2``)
     - ``H1``
     - ``H2``
   * - endpoints under the margin / hold buffers added
     - 21 / 16
     - 57 / 47
     - 61 / 52
   * - router violations after the stage
     - 0
     - 0
     - 0
   * - sign-off top hold, FF (ps)
     - +2.3
     - +5.4
     - +6.0
   * - sign-off top setup, SS (ps)
     - +5.8
     - +5.8
     - +5.8
   * - flat hold at FF, ``func`` / ``shift`` (ps)
     - +2.3 / +2.4
     - +2.3 / +2.4
     - +4.3 / +6.9
   * - flat hold at SS, ``func`` (ps)
     - +2.6
     - +6.2
     - +6.2

In ``H1`` flat hold at FF did not move. Its worst path runs from
``u_slice1``'s ``rsp_blade[1]`` register through two hold buffers of the top
to ``u_return.return_blade_q[1]``. An OpenROAD session on ``H1``'s final
database with the stage's libraries (the slices' early views for hold), the
top's SPEF and its functional SDC read that path at +7.5 ps, so the stage
had nothing to repair there. Its capture clock, on the top's own tree, came
to 373.3 ps against 385.0 ps in flat timing. With the SPEF read once for
each corner (``read_spef -corner slow``, ``-corner fast``) the same session
read 385.0 ps and +2.6 ps, 0.3 ps from flat timing. The slow corner read
the same with either, which is why the stages' setup had agreed with
sign-off. Why one read without ``-corner`` gives the fast corner other
delays was not looked into further.

``H2`` went into the flow. Flat hold at FF in ``func`` now ends inside the
slices (``bucket0_s3`` to ``bucket0_s4``, +4.3 ps), and in ``shift`` on
``u_slice1``'s ``rsp_valid`` register (+6.9 ps). The top's other stages
that read extracted wires (``eco.tcl``, ``eco_wires.tcl``,
``eco_repeat.tcl``, ``eco_ports.tcl``, the slice's ``eco_vt.tcl`` and
``flow/scripts/extraction.tcl``) still read them once, so their hold
repair at FF may work on delays that differ from sign-off's. Changing them
reruns both levels from the slice's routing on, and was not tried here.

Still open
----------

- The top's header inputs (1,609 buffers) and its other register inputs
  (1,531) are not addressed; in the clean build of ``b3273f8`` the routed top
  holds 1,349 and 1,472 of them, and 275 on scan paths (2,565 before). The header input registers sit on a tree about
  590 ps deep at SS with a 0 ps minimum input delay at the mean arrival, so
  the 5% derate on the capture clock alone costs about 30 ps of hold. Clocking
  those registers early, or a shorter top tree, are the candidates.
- The clean build of ``4b08a5e`` routed the slice with the new scan order to
  zero router violations in 1,950 s, with the same 1,273 hold buffers and
  53.1% utilization as ``T2`` at global route (the tree stage gave the same
  1,082 buffers at eight threads as at four).
- The clean build of ``b3273f8`` took the slice to GDS: 1,092 hold buffers
  (139 on scan paths, 408 on the request inputs), 26,283 cells and 53.5%
  utilization by the project's physical check, which now passes
  (``runs/clean_b3273f8.rst``).
