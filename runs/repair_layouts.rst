Layouts of the repaired RTL and shift constraints
=================================================

The RTL repairs of the AHB slave's reset answer, the used bits in the stash
and at the aging write, and the shift-mode constraints that pass the clock
through the gates (fcdb39f and after) change both levels, so both were laid
out again. These are trials in clones under a build folder outside the
repository, each named below with the commit whose files it used. Thread
counts are fixed for each clone, since each stage's result repeats at a
fixed count and its stamp holds the count.

Slice outline (d6dbbb1 and before, 8 and 12 threads)
----------------------------------------------------

At 52% utilization and the ceiling of the 1.08 um step, the 24,276-cell
netlist took a 137.16 um core, and detailed routing stopped on the east
pins of way 1 bank 1:

.. code-block:: text

   [ERROR DRT-0255] Maze Route cannot find path of net g_way\[1\].g_bank\[1\].u_sram.rdata\[2\] in worker of routeBox ( 119700 55860 ) ( 123690 59850 ).
   [ERROR DRT-0255] Maze Route cannot find path of net g_way\[1\].g_bank\[1\].u_sram.rdata\[33\] in worker of routeBox ( 119700 63840 ) ( 123690 67830 ).

with the SRAM at x 105.03 um and, moved clear of the M5 straps, at
105.84 um, at 8 and 12 threads. The 136.08 um core of the earlier builds
routes with no violation (eba9547). The floorplan now keeps 52% and rounds
the side to the nearest step, which gives 136.08 um for this netlist
(543bd53); CI's floorplan check had failed on the 52.5% setting of
eba9547.

Slice of 3037165 (clone ``lay``, 12 threads)
--------------------------------------------

Global route read +5.2 ps of setup and +10.0 ps of hold; on the extracted
wires after the ECO and threshold swaps, setup was −27.1 ps (TNS −110.4 ps)
and hold +3.9 ps. Sign-off: 25 checks passed, among them LVS,
equivalence, routing, DRC (45 of 225 windows), power (29.198 mW) and IR
drop; three failed:

.. code-block:: text

   fail setup/func/SS: -0.027113 ns (at least 0), u_engine.ram_address[2]$_SDFFE_PN0P_/QN to u_engine.cand_used_q$_DFF_P_/D; 6 of 10891 endpoints miss, by 0.1104 ns in all
   fail port_skew/func/SS/clk: 0.067797 ns (at most 0.042), u_used.g_group[23].bits_q[25]$_SDFFE_PN0P_/CLK at 0.3978, mean 0.33; 2 of 176 port registers over
   fail slew/func/TT: 76.896 ps (at most 60), rsp_blade[5]$_SDFF_PN0_/CLK; 1 of 5170 pins over

- Setup: the 1,024-bit used-bit read from ``ram_address`` was launched
  100 ps after the clocks of the candidate and the write data, and missed
  by 27.1 ps at ``cand_used_q`` and 23.1 ps at ``wdata_q``. The aging
  decision and the displaced candidate now take the bit read a cycle ahead
  (``used_bit_q``, 73f3b3a); the row address is the same from a step's read
  to its write.
- Port skew: chains 1, 2 and 3 ended on used-bit flops behind clock
  gates; the last flop of a chain drives ``scan_out`` and so counts as a
  port register, and chain 3's came 67.8 ps after the mean. Scan stitching now puts each chain's ungated flops last
  (3e9bb86).
- Clock slew: the tree builder hung ``rsp_blade[5]`` directly on the
  level-2 net ``clknet_2_3_0_clk_regs``, 68 um from its BUFx12f. No sink in
  the slice of 73f3b3a sits on a trunk net, and none was more than 29 um
  from its leaf driver; this is not mended in the flow.

The top on this slice (grt done) stopped in its first ECO round:

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 1 instances:
   [INFO DPL-0035]  wire9114
   [ERROR DPL-0036] Detailed placement failed.

one of 50 slew buffers found no free site among the locked cells. The round
now legalizes again with every cell free when that happens (543bd53); all
wires are routed again after it in any case.

Slice of 73f3b3a and 543bd53 (clone ``lay2``, 6 threads)
---------------------------------------------------------

Up to routing at 73f3b3a: global placement −43.96 ps (TNS −46.6 ps), after
the tree −12.9 ps setup and +8.2 ps hold, global route +0.4 ps and +10.1 ps,
394,292 um of global wire, detailed route to 0 violations in 1,018 s.

The ECO stage stopped in its first setup repair:

.. code-block:: text

   ECO: removing 1 hold buffers
   [INFO RSZ-0026] Removed 1 buffers.
   [INFO RSZ-0038] Inserted 4 buffers in 4 nets.
   [ERROR STA-2300] vertex wire4782/A level 221 != bfs level 80

Run by hand on the same database: with the setup repair first, the
required-time search crashed (signal 11 in ``sta::RequiredVisitor``); with
no buffer removed, repair went through (setup +5.52 ps, hold +5.76 ps);
``sta::network_changed`` dropped the constraints with the graph (worst slack
INF). ``remove_buffers`` leaves stale vertices, so the ECO now builds the
graph again with the constraints kept (``sta::network_changed_non_sdc``)
and extracts the wires again (543bd53); on the same database that gave
setup +5.52 ps and hold +5.76 ps after repair. The top's hold stage does the
same after its removals. ``flow/lb_slice/floorplan.tcl`` of 543bd53 gives
the same ``2_floorplan.odb`` (same SHA-256) as 73f3b3a's, so the stages up
to routing stood.

ECO at 543bd53: 1,225 s with the full reroute, 0 violations. The threshold
swap stage left setup +5.7 ps and hold +3.0 ps (14 swaps). Sign-off of this
slice (``signoff run signoff/lb_slice.toml -j 3``): 26 checks pass, among
them slack (setup +4.96 ps at SS, hold +3.01 ps), electrical, LVS,
equivalence, routing, DRC (45 of 225 windows, 16,659 markers in 15 rules
that stock blocks break too), power 28.957 mW, IR drop 0.49%, bench,
coverage (lines 100%, branches 98.6%) and mutants (100% and 100%). Two fail:

.. code-block:: text

   fail port_skew/func/SS/clk: 0.04301 ns (at most 0.042), bucket1_s1[5]$_DFF_P_/CLK at 0.246, mean 0.289; 12 of 176 port registers over
   fail exceptions: 1, recorded as 2 (within 0.02)
   fail power_mw: 28.957, recorded as 28.364 (within 0.567)
   fail synth_cells: 24655, recorded as 23957 (within 479)
   fail timed_endpoints: 27035, recorded as 21444 (within 429)

``record`` compares with the figures of the clean build of 24499c7 in
``runs/signoff.csv``, a different RTL; it passes once a build of record
writes its own.

Port skew. On the extracted wires at SS (the flow's SDC, with its
derates), against the mean of all registers of ``clk`` (311.4 ps), the
input registers that the tree stage puts on leaves of their own
(``input_clock_*``) come 32 to 47 ps early, ``input_clock_14`` and ``15``
(the ``bucket*_s1`` registers) the earliest. The tree stage had placed them
3 ps before the mean on average and 11 ps at the earliest, on estimated
wires: the extracted wires make the main tree later than its estimate and
leave the short input leaves near the west pins where they were. Sign-off's
mean is that of the same register set (its reference pin
``row1_s3[21]$_DFF_P_/CLK`` is the register nearest it). The slice ECO now
measures each input leaf on the extracted wires and puts delay cells ahead
of any leaf whose earliest register is more than 25 ps before the mean,
aiming at 12 ps before it (fad6bf6). Made after the router's incremental
mode was started, and also before it, the delay cells stopped the repairs
with ``GRT-0703`` (no segment connects to the pin position); the ECO now
routes the whole slice globally again after the repairs, in place of the
incremental mode (1390646).

Top of 543bd53 on that slice (clone ``lay2``, 6 threads)
---------------------------------------------------------

Synthesis to GDS in 109 minutes (02:40 to 04:29): global route −51.9 ps
setup (TNS −157.4 ps) and +8.2 ps hold, detailed route to 0 violations in
894 s; the first ECO round −49.8 ps on the extracted wires, −157.0 ps after
its clock edits and +10.8 ps after repair, with no legalization failure;
the second round +3.2 ps; the hold stage 36 hold buffers, +6.2 ps hold and
+3.5 ps setup. Sign-off (``-j 3``, with the slice's sign-off report of this
clone) ended ``SIGNOFF FAIL comacchio_lb (not signed off): 21 passed;
failed: rtl, routing, lvs, parasitics, slack, clocks, levels, record``.
DRC passed after 4,368 s and the mutation check after 3,763 s; ``levels``
fails on the slice's failed report and ``record`` on the figures of
24499c7. The others:

.. code-block:: text

   fail SS: 36 of 19453 loaded nets have no or partial parasitics (unrouted or open?): _00127_, _01110_, _01114_, _01116_, _01117_ and 31 more
   fail setup/func/SS: -0.015802 ns (at least 0), u_map_path.map_cur_blade[4]$_DFF_P_/QN to u_slice0/map_cur_blade[4]; 1 of 7894 endpoints miss, by 0.0158 ns in all
   fail setup/shift/SS: -4.0943 ns (at least 0), scan_en to u_ahb_slave.u_gate_scratch.u_icg/SE; 3407 of 11385 endpoints miss, by 8135 ns in all
   fail hold/shift/FF: -0.005692 ns (at least 0), scan_en to u_dispatch.g_request[3].key_q[46]$_DFF_P_/SE; 25 of 11382 endpoints miss, by 0.05519 ns in all
   fail opens: 36 of 19568 nets open: _02699_ (hold9621/A on M1 at 4.356 306.378 um does not reach _14239_/B), ...
   fail opens: 36 of 19566 signal nets open: _02699_ (hold9621/A on M1 at 4.347 306.315 um does not reach _14239_/B), ...
   fail port_skew/func/TT/clk: 0.051249 ns (at most 0.042), u_return.res_blade[0]$_SDFF_PN0_/CLK at 0.3791, mean 0.3279; 11 of 457 port registers over
   fail port_skew/func/FF/clk: 0.056974 ns (at most 0.042), u_return.res_blade[0]$_SDFF_PN0_/CLK at 0.3152, mean 0.2582; 27 of 457 port registers over
   fail registers: 83 of 3410 registers' next states differ from the RTL: u_ahb_slave.ahb_hrdata[0], ... and 78 more

and flat timing refuses the assembly on the same 36 nets (``FLAT FAIL: 36
loaded drivers without parasitics (limit 10)``), so it gave no figures.

- Opens: each of the hold stage's 36 buffers joined the net that fed its
  loads, and those nets kept their old wires, which do not reach the new
  pin. The stage now takes the wires off every net that a new buffer
  touches and routes them with the buffers' own nets (33015d9).
- Shift setup: the shift SDC bounded scan_en at 4,840 ps with clock latency
  ignored, against both clocks, so the bound replaced the 10 ns shift period
  for scan_en's paths into its own domain too. Behind the 4 ns input delay,
  the placed scan_en net (a chain of about 60 buffers, ``place6068`` to
  ``place6012``, each driving 20 to 57 scan enables) takes up to 4.6 ns. The
  bound is now one shift period, 10 ns, as against scan_en's own clock
  (33015d9). The chain itself is not changed.
- Shift hold: the wires stage repairs shift-mode hold to +10.0 ps on
  estimated wires; after the later stages' routes sign-off read −5.7 ps at
  FF on 25 scan enables. The hold stage now times scan_en from both clocks
  and repairs hold there too (33015d9).
- The setup miss of 15.8 ps from ``u_map_path.map_cur_blade[4]`` to
  ``u_slice0`` is on a top-to-slice path that the top's flow holds to
  715 ps with the slice's views; it is not mended.
- RTL comparison: synthesis recoded the AHB slave's state register one-hot
  (``state_q[3]`` and ``state_q[4]`` have no partner in the RTL), and the
  83 registers that read it, all in ``u_ahb_slave``, differ register by
  register; ``equiv`` passes. The state register now keeps its encoding
  (``fsm_encoding = "none"``, 0755cd2), which gives a top of 12,523
  synthesized cells with ``state_q[0]`` to ``state_q[2]``.
- Port register skew passes at SS and fails at TT and FF: ``u_return``'s
  result registers come 51.2 ps (TT) and 57.0 ps (FF) after the mean. The
  top's port register stage balances at SS only; it is not mended.

Slice of 3e9bb86 to 904d631 (clone ``lay3``, 6 threads)
--------------------------------------------------------

Synthesis, floorplan and power grid came from the same inputs as in
``lay2`` (the floorplan database has the same SHA-256). Global placement
and the stages up to routing ran at 3e9bb86: every chain now ends on an
ungated flop, and placement read −36.6 ps (−44.0 in ``lay2``). The
clone was then moved to 817b499, whose scan stitching differs in a log
line; global placement ran again and gave the same database, so the later
stages stood. Routing took 1,159 s to 0 violations.

The ECO stage ran four times: at fad6bf6 and c2d9f73 it stopped in slew
repair with ``GRT-0703``, with the input leaves' clock edits made after the
router's incremental mode started and before it; at 0e261f8, with a global
route of the whole slice before the mode, it stopped the same way; with the
incremental mode replaced by one global route after the repairs (1390646)
it ran through in 1,252 s, to 0 violations. It delayed eight input leaves:

.. code-block:: text

   ECO: input_clock_0 registers 272.8 to 273.0 ps against a mean of 307.7 ps, 1 delay cells for 22.9 ps
   ECO: input_clock_14 registers 259.6 to 260.2 ps against a mean of 307.7 ps, 2 delay cells for 36.1 ps
   ECO: input_clock_15 registers 254.1 to 254.4 ps against a mean of 307.7 ps, 2 delay cells for 41.6 ps
   ECO: 8 input leaves delayed

and added 39 hold buffers. The threshold stage left setup +2.0 ps and hold
−0.5 ps after 55 swaps; the hold miss, on an input path, had no cell left to
slow.

The first sign-off failed ``grid`` (22 supply pins of the 11 delay cells on
no net, since ``global_connect`` skips dont_touch cells), ``ir`` (their
current could not be counted) and ``slack``. The threshold stage now
connects the supplies of such cells (904d631); run again from that stage,
the slice's Liberty and LEF views came out with the same MD5 sums, so the
top's stages, already running on them, stood. The second sign-off
(``signoff run signoff/lb_slice.toml -j 3 --record``) passes 26 checks and
fails one:

.. code-block:: text

   fail hold/func/FF: -0.000798 ns (at least 0), map_prev_blade[6] to prev_s4[6]$_DFF_P_/D; 2 of 10885 endpoints miss, by 0.000833 ns in all
   fail hold/shift/FF: -0.000798 ns (at least 0), map_prev_blade[6] to prev_s4[6]$_DFF_P_/D; 2 of 16108 endpoints miss, by 0.000833 ns in all

Figures: setup +2.0 ps at SS, port register skew 38.0 ps (43.0 in
``lay2``), clock skew 67.2 ps, registers 285.4 ps behind the pin at SS,
26,895 placed cells, 53.8% utilization by sign-off's count, 338,634 um of
wire, power 28.99 mW on the workload, IR drop 0.49%, DRC on 45 of 225
windows with 16,812 markers in 15 rules that stock blocks break too,
coverage 100% of lines and 98.6% of branches, mutants 100% and 100%.

By the flow's measure on the final wires, ``input_clock_0`` came 41.3 ps
before the mean after the ECO's delay cell: the full route after the ECO
moved the clock wires from the ones it had measured (``input_clock_0`` was
34.9 ps early there). Sign-off's worst port register, 38.0 ps off, is
inside its limit.

The project's own checks on this slice: ``make check-scan-lb_slice`` passes
(4 of 4 chains, 5,164 scan flops with 54 spares), and
``make check-physical-lb_slice`` passes (53.8% utilization with the SRAMs,
12.2% SLVT, every register clock pin with a rising arrival in both modes,
worst clock pin slew 68.1 ps at SS and 54.1 ps at TT).

Top of 33015d9 on the slice of ``lay3`` (6 threads)
---------------------------------------------------

Started at 04:17 on the slice's views of 1390646, whose Liberty and LEF
files are the same as 904d631's (same MD5 sums). The clone moved to
33015d9 while the top was in its global route stage, before any stage that
the commit changes (the hold stage and the wires stage's shift SDC) had
started, and to 904d631, which changes only the slice's threshold stage,
during its routing. Synthesis to GDS in 111 minutes: global route −13.0 ps setup and
+7.1 ps hold; routing 804 s to 0 violations; the ECO rounds +10.1 ps and
+12.6 ps after repair, with no legalization failure; the wires stage's
shift-mode hold +10.0 ps; the hold stage 18 hold buffers, 36 nets routed
again, hold +6.2 ps and setup +0.3 ps.

Sign-off (``signoff run signoff/comacchio_lb.toml -j 8``): parasitics,
routing, LVS, grid, IR drop, power, electrical, equivalence, crossings,
the bench, coverage, gate-level simulation, sdc and constrained pass; the
36 open nets of ``lay2`` are gone, and shift-mode setup and hold pass. It
fails:

.. code-block:: text

   fail setup/func/SS: -0.024685 ns (at least 0), u_map_path.map_cur_blade[5]$_DFF_P_/QN to u_slice0/map_cur_blade[5]; 3 of 7894 endpoints miss, by 0.03499 ns in all
   fail registers: 83 of 3412 registers' next states differ from the RTL: u_ahb_slave.ahb_hrdata[0], ... and 78 more

The second is the one-hot state register that 0755cd2 keeps from being
recoded; this top was synthesized before it.

Flat timing (``make flat-timing NUM_CORES=4``, both levels' final netlists
and SPEF):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS
     - hold WNS
     - verdict
   * - ``func`` SS
     - +4.3 ps
     - +24.7 ps
     - FAIL on ``check_setup``
   * - ``func`` FF
     - +148.5 ps
     - +3.2 ps
     - FAIL on ``check_setup``
   * - ``shift`` SS
     - −535.4 ps (TNS −224,489 ps)
     - +24.7 ps
     - FAIL
   * - ``shift`` FF
     - +564.3 ps
     - +3.2 ps
     - pass

- ``func``: ``check_setup`` reports 27 lines: ``hresetn`` and ``rst_n``
  without an input delay (the SDC bounds them to their synchronizers with
  ``set_max_delay`` alone), the two synchronizers' first stages, and 21
  scan inputs (``SI``) as unconstrained endpoints: the same four flops in
  each slice and five top flops. Flat timing fails on any such
  line since fcdb39f; these have not been looked into.
- ``shift`` at SS: ``scan_en`` reaches the slices' clock gates 10,445 ps
  after the launching edge, against the 10 ns bound: 0.45 ns of clock
  latency at the reference register, 4.0 ns of input delay, 4.1 ns through
  the top's chain of placed buffers to ``u_slice0/scan_en`` (8,594 ps) and
  1.9 ns inside the slice. Each level's own constraints allow ``scan_en``
  the period past its input delay, which together exceed it; sign-off of
  each level alone passes. The scan enable's distribution needs a tree at both
  levels, or a budget split between them.
- ``func`` setup in flat timing is +4.3 ps where the top's sign-off, timing
  the slices by their views, reads −24.7 ps at ``u_slice0/map_cur_blade[5]``.
- The slices' registers sit −1.7 to +10.4 ps from the top's mean at SS and
  +26.8 to +50.2 ps at FF.

Sign-off ended ``SIGNOFF FAIL comacchio_lb (not signed off): 25 passed;
failed: rtl, slack, levels, record``, with DRC (252 of 1,260 windows,
147,647 markers in 15 rules that stock blocks break too) after 1,551 s,
clocks, and mutants (86.7% and 90.0%) among the passes; ``levels`` fails on
the slice's report and ``record`` on the figures of 24499c7. Figures: hold
+2.6 ps at FF, 18,580 placed cells, 295,856 um of wire, power 141.4 mW on
the workload, IR drop 1.67%.

The project's own checks on this assembly (``NUM_CORES=4``):
``flat-timing`` fails as above; ``flat-timing-setup-case`` passes (with the
clock gates held closed in shift mode, flat timing fails on
``check_setup``), ``flat-timing-case`` passes, ``check-scan-comacchio_lb``
passes (21 of 21 chains, 24,082 scan flops with 246 spares),
``check-physical-comacchio_lb`` passes (6.2% SLVT, every register clock pin
with a rising arrival in both modes) and ``check-fourstate`` passes (0
unknown outputs). ``make pictures`` ran in this clone; the pictures in
``runs/`` are now those of the top of e43b385 below.

Supply connection moved into the ECO (be1a5e7)
----------------------------------------------

The threshold stage's connection of open supply pins (904d631) mended in a
later stage what the ECO stage caused: it made its delay cells dont_touch
before any ``global_connect``. The ECO now connects them before it makes
them dont_touch, and the threshold stage is back to its 1390646 form. In
``lay3`` the ECO, threshold, final and view stages ran again at be1a5e7:
the same 8 input leaves delayed, the same 39 hold buffers, the threshold
stage again at setup +2.0 ps and hold −0.5 ps, and the slice's Liberty and
LEF views came out with the same MD5 sums as at 904d631, so the top of
33015d9 stands on them. Sign-off was not run again on this slice; the
figures above are those of 904d631.

Slice of 5c950b7 (clone ``lay3``, 6 threads)
--------------------------------------------

The threshold stage of 5c950b7 ends with a hold buffer step: an endpoint
still under 3 ps of hold with at least 40 ps of setup gets a BUFx2 in front
of it, legalized with every other cell locked, and its nets are routed
again with the slew nets. In ``lay3`` only this stage and the ones after it
ran again (402 s), on the ECO database of 1390646 and be1a5e7. Its log:

.. code-block:: text

   VT: before: setup -13.3 ps, hold -4.5 ps
   VT: pass 4: 7 swaps, setup 2.0 ps, hold -0.5 ps
   VT: hold buffer vt_hold_04829 before prev_s4[6]$_DFF_P_/D: hold 11.8 ps, setup 28.9 ps
   VT: hold buffer vt_hold_14830 before cur_s4[6]$_DFF_P_/D: hold 12.5 ps, setup 27.4 ps
   VT: 8 hold buffers
   VT: 55 swaps
   VT: after: setup 2.0 ps, hold 3.1 ps

The other six buffers went before ``key_s1`` bits 52, 57, 60, 68, 82 and
83. The first sign-off failed only on the two pending hold rows, with
nothing failing under them; with the rows gone (7a24bb9),
``signoff run signoff/lb_slice.toml -j 3`` gave ``SIGNOFF PASS lb_slice: 28
passed`` (not applicable: lock, frozen, antenna, rebuilt, levels, faults;
``record`` within 2% of the figures of 904d631). Figures: setup +2.0 ps
at SS, hold +2.9 ps at FF, shift setup +3.92 ns, port register skew 37.3 ps
at SS (figure 38.0 ps), clock pin slew 54.1 ps at TT, registers 285.4 ps
behind the pin at SS, 24,655 synthesized and 26,903 placed cells, 53.8%
utilization, 338,643 um of wire, power 28.99 mW, IR drop 0.49%, DRC on 45
of 225 windows with 16,812 markers in rules that stock blocks break too,
coverage 100% of lines and 98.6% of branches, mutants 100% and 100%.
A run with ``--record`` on the same build (``-j 8``) gave ``SIGNOFF PASS
lb_slice: 27 passed`` (``record`` not applicable while it writes) and
renewed the slice's figures in ``runs/signoff.csv``: hold −0.8 to +2.9 ps,
the others within 0.1%.

Top of 1e6187d to e43b385 on that slice (clone ``lay3``, 6 threads)
-------------------------------------------------------------------

The top was laid out again from synthesis on the slice's views of
5c950b7. A first start at b714eb6 fed each isolated register's clock
buffer from a net above its own; at the tree stage 430 of 457 port
registers came more than 20 ps from the mean (worst +68.0 ps) and the SRAM
taps 80 ps after the address registers at FF (hold −76.2 ps after repair),
so 1e6187d took that change back and the run started again. The stages up
to the hold stage ran on the files of 1e6187d, which the later commits
leave as they are; the threshold stage ran at 3ae60a7 and again at
e43b385.

- Synthesis: 12,523 cells, the AHB slave's state register in its encoding.
- Tree stage: the placed ``scan_en`` chain (95 buffers) replaced by a tree
  of 340 buffers in 4 levels, 16 pins a leaf, clear of the slice column and
  the SRAMs; worst port register 47.4 ps from the mean here, mended later
  by the port stage.
- Global route: setup −27.7 ps, hold −51.5 ps (the gated tree's registers
  early at FF); routing 671 s to 0 violations.
- ECO rounds: −77.8 / −55.4 ps to +11.2 / +10.0 ps (467 cells new, moved or
  resized), then −120.5 / −13.5 ps to +12.6 / +10.1 ps (94 cells).
- Wires stage: 21 slow nets on M6 and M7; shift-mode hold −67.9 ps, −28.5
  ps with the clock gate enable nets kept free, +10.1 ps with every net
  free. Channel repeaters: 5. Port stage: 0 of 457 port registers over 42
  ps, worst −26.1 ps from the mean. Hold stage: 0 hold buffers, hold +6.7
  ps by the slices' early views.
- Threshold stage (e43b385):

.. code-block:: text

   VT: before: setup 4.9 ps, hold 6.7 ps
   VT: pass 1: 1 swaps, setup 7.1 ps, hold 6.7 ps
   VT: slice inputs: mean clock 461.7 ps, worst outside 480.6 ps at u_slice3/cfg_aging_interval[0]
   VT: slice inputs, pass 2: 0 swaps, 2 pins over 405 ps, worst 427.7 ps at u_slice3/cfg_aging_interval[0]
   VT: slice outputs: worst share 518.8 ps at u_slice3/rsp_valid
   VT: slice outputs, pass 8: 0 swaps, 1 pins over 430 ps, worst 430.4 ps at u_slice3/rsp_blade[1]
   VT: 139 swaps
   VT: after: setup 7.1 ps, hold 6.7 ps

At 3ae60a7, without the output pass (67 swaps), sign-off failed only on
pending rows with nothing under them (``slack``, ``levels``, ``rtl``) and
``record``, and flat timing failed nine slice outputs over their 440 ps
share, the worst ``u_slice3/rsp_blade[1]`` at 496 ps: its path to
``u_return.return_blade_q[1]`` ran through two hold buffers that the wires
stage's shift-mode repair had left, with 90 ps of hold slack at FF by now.
The output pass of e43b385 takes those cells to faster flavors. The stage
times hold in ``func`` only; a probe session with the shift SDC on the
same extracted wires read shift-mode hold +6.7 ps on the databases before
and after the output pass, and sign-off's shift-mode hold passes.

Sign-off (``signoff run signoff/comacchio_lb.toml -j 8 --record``, with
``signoff/pending`` empty): ``SIGNOFF PASS comacchio_lb: 28 passed; not
applicable: lock, frozen, antenna, rebuilt, faults, record``. Figures:
setup +7.1 ps at SS, hold +7.7 ps at FF, shift setup +388.8 ps, port
register skew 25.7 ps at SS and 36.5 ps at FF in ``func`` (at most 42),
clock pin slew 58.3 ps at TT, 19,776 placed cells, 303,878 um of wire,
power 141.7 mW on the workload with the slices and SRAMs, IR drop 1.67%,
DRC on 252 of 1,260 windows with 149,892 markers in 15 rules that stock
blocks break too, coverage 99.6% and 99.0%, mutants 86.7% and 90.0%.

Flat timing (``make flat-timing NUM_CORES=4``) passes in both modes at both
corners:

.. list-table::
   :header-rows: 1

   * - mode
     - setup WNS at SS
     - hold WNS at FF
     - setup WNS at FF
     - hold WNS at SS
   * - ``func``
     - +4.3 ps (TNS 0)
     - +3.2 ps
     - +168.9 ps
     - +21.4 ps
   * - ``shift``
     - +388.8 ps (TNS 0)
     - +3.2 ps
     - +581.8 ps
     - +21.4 ps

Of the 676 timed slice port paths in ``func``, the worst outside share is
428 ps (``u_slice3/cfg_aging_interval[0]``) and the worst inside share
196 ps; the slices' registers sit −10.6 to +9.8 ps from the top's mean at
SS and +9.9 to +25.6 ps at FF. The project's own checks on this assembly
(``NUM_CORES=4``) pass: ``flat-timing-setup-case``, ``flat-timing-case``,
``check-physical-comacchio_lb`` (6.9% SLVT), ``check-scan-comacchio_lb``
(21 of 21 chains, 24,082 scan flops with 248 spares) and
``check-fourstate`` (0 unknown outputs). ``make pictures`` made the
pictures in ``runs/`` from this clone.

Neither level was built from one ``make signoff`` on a clean checkout:
each stage's stamp holds the content of its inputs and the thread count,
and the clone ran again only the stages whose inputs changed, as listed
above.
