Runs
====

Each row is one run that decided something. Slack is at SS with the project's
derates and uncertainty; hold is at FF. Placement figures use estimated
parasitics and, before the tree, ideal clocks. The commit is the one whose
files the run used.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - first_synthesis
     - lb_slice
     - be31d3b
     - synthesis at depths 12 to 24
     - 
     - 
     - 
     - 
     - 
     - 3,430 (cells, depth 21)
     - first_synthesis.rst
   * - place_reset_fanout
     - lb_slice
     - 784dd67
     - placement
     - −218.5
     - −182,630
     - 0.1
     - 
     - 
     - 9,150
     - place_reset_fanout.rst
   * - place_r2
     - lb_slice
     - a026f93
     - placement
     - −5.3
     - −5.3
     - 0.0
     - 
     - 
     - 9,557
     - place_r2.rst
   * - place_r2
     - comacchio_lb
     - a026f93
     - placement
     - +104.2
     - 0
     - −12.3
     - 
     - 
     - 85,582
     - place_r2.rst
   * - cts_clock_gates
     - lb_slice
     - a28f22b, exploratory
     - global route
     - −26.9 after the tree, +0.5 at global route
     - −376.5, 0
     - −6.7, −1.2
     - 0
     - 
     - 10,175
     - cts_clock_gates.rst
   * - route_r3
     - lb_slice
     - 931b978
     - GDS
     - −18.8 (flow report, wires not timed: see route_r5.rst)
     - −587.4
     - −36.3
     - 0
     - 0 (router)
     - 10,175
     - route_r3.rst
   * - signoff_r3
     - lb_slice
     - 931b978
     - full sign-off run
     - −22.5
     - 
     - −3.1
     - 0
     - 14,944 Min_Area (M2) and more
     - 10,175
     - signoff_r3.rst
   * - route_r4
     - lb_slice
     - 3715715, final stage 208b2b5
     - GDS
     - +4.0 (flow report, wires not timed: see route_r5.rst)
     - 0
     - −36.3 (both corners in one session)
     - 0
     - 0 (router)
     - 10,167
     - route_r4.rst
   * - signoff_r4
     - lb_slice
     - 3715715, final stage 208b2b5
     - full sign-off run
     - −17.2
     - −191
     - −3.3
     - 0
     - 0
     - 10,167
     - signoff_r4.rst
   * - route_r5
     - lb_slice
     - 7aba0aa
     - GDS
     - −24.8 (extracted)
     - −896.5
     - −0.9
     - 0
     - 0 (router)
     - 10,154
     - route_r5.rst
   * - signoff_r5
     - lb_slice
     - 7aba0aa
     - full sign-off run
     - −32.1
     - −1,630
     - −1.9
     - 0
     - 0
     - 10,140
     - route_r5.rst
   * - eco_r1, signoff_r6
     - lb_slice
     - 8070957
     - ECO and full sign-off run
     - −11.5
     - −48
     - −1.0
     - 0
     - 0
     - 10,142
     - eco_r1.rst
   * - top_r1
     - comacchio_lb
     - 7aba0aa (tree and routing), 8070957 (final stage)
     - GDS
     - −67.2 (extracted)
     - −780.7
     - −30.4 (both corners in one session)
     - 0
     - 2 (router)
     - 
     - top_r1.rst
   * - flat_r1
     - assembly
     - bb8271e
     - flat timing, SS and FF, func and shift
     - −2.4
     - −4.9
     - −17.0
     - 
     - 
     - 
     - flat_r1.rst
   * - signoff_top_r1
     - comacchio_lb
     - bb8271e, cec2bf8
     - full sign-off run
     - −87.1
     - −242.5
     - −7.4 (func), −41.7 (shift)
     - 0
     - 2 (routing)
     - 
     - top_r1.rst
   * - power_ir_r1
     - both
     - dd7bc51
     - power and IR checks
     - 
     - 
     - 
     - 
     - 
     - 
     - power_ir.rst
   * - top_r2_trial
     - comacchio_lb
     - bfdcc30
     - global route
     - −49.8
     - −49.8
     - +20.0
     - 0
     - 
     - 
     - top_r2.rst
   * - top_r2 (hold margin 20 ps)
     - comacchio_lb
     - 5205bd5
     - detailed route, stopped after 3 iterations
     - +8.3 (global route)
     - 0
     - +20.0 (global route)
     - 0
     - 17,411 (router, 3rd iteration)
     - 
     - top_r2.rst
   * - top_r2
     - comacchio_lb
     - 117f020
     - GDS
     - −128.8 (extracted)
     - −1,044.0
     - −42.0 (extracted)
     - 0
     - 0 (router)
     - 
     - top_r2.rst
   * - signoff_top_r2
     - comacchio_lb
     - 117f020
     - sign-off run, all checks but mutants; DRC in its own run
     - −128.8
     - −1,044
     - −40.0 (func), −26.5 (shift, SS)
     - 0
     - 0 (routing)
     - 
     - top_r2.rst
   * - flat_r2
     - assembly
     - 117f020
     - flat timing, SS and FF, both modes
     - −127.9
     - −991.5
     - −67.2
     - 
     - 
     - 
     - top_r2.rst
   * - top_r3 round 1a
     - comacchio_lb
     - d69a584
     - ECO on the routed top, one round, full reroute (final stage)
     - −23.1
     - −91.3
     - −37.4 (SS), −34.8 (FF)
     - 0
     - 0 (router)
     - 
     - top_r3.rst
   * - top_r3 (eco1, eco)
     - comacchio_lb
     - 768cd6e
     - ECO, two rounds, each a full reroute (final stage)
     - −35.7
     - −35.7
     - +4.5 (extracted), −20.5 (shift, SS)
     - 0
     - 0 (router)
     - 
     - top_r3.rst
   * - top_r3 (wires)
     - comacchio_lb
     - fe65abd
     - 18 slow nets routed again on M4 to M7 (final stage)
     - −9.0
     - −12.0
     - +5.2 (extracted), −20.5 (shift, SS)
     - 0
     - 0 (router)
     - 
     - top_r3.rst
   * - signoff_top_r3
     - comacchio_lb
     - fe65abd
     - whole sign-off run
     - −9.0
     - −12.0
     - +5.5 (func, FF), −20.5 (shift, SS)
     - 0
     - 0 (routing), DRC pass
     - 
     - top_r3.rst
   * - flat_r3
     - assembly
     - fe65abd
     - flat timing, SS and FF, both modes
     - −7.6
     - −10.6
     - −5.1 (func, FF), −21.3 (shift, SS)
     - 
     - 
     - 
     - top_r3.rst
   * - signoff_r7
     - lb_slice
     - 898c76d (slice built at 8070957)
     - whole sign-off run again, for the top's ``levels`` check
     - −11.5
     - −48.4
     - −1.0
     - 0
     - 0 (routing), DRC pass
     - 
     - top_r3.rst
   * - slice_r8
     - lb_slice
     - 0a44f27
     - threshold swaps (121) and one net routed again on the ECO's routed slice (final stage)
     - +3.4 (stage's session)
     - 0.0
     - +3.5 (stage's session)
     - 0
     - 0 (router)
     - 
     - slice_r8.rst
   * - signoff_r8
     - lb_slice
     - 0a44f27
     - whole sign-off run: SIGNOFF PASS
     - +5.2
     - 0.0
     - +2.4
     - 0
     - 0 (routing), DRC pass
     - 
     - slice_r8.rst
   * - top_r4 (wires)
     - comacchio_lb
     - 0a44f27
     - 18 slow nets on M6 and M7, shift-mode hold repair (7 buffers), 32 nets routed again
     - 
     - 
     - +10.4 (shift, stage's estimate)
     - 0
     - 0 (router)
     - 
     - top_r4.rst
   * - top_r4 (repeat)
     - comacchio_lb
     - 0a44f27
     - 2 channel repeaters, 4 nets routed again (final stage)
     - +2.0
     - 0.0
     - +2.5
     - 0
     - 0 (router)
     - 
     - top_r4.rst
   * - top_r4_check
     - comacchio_lb
     - 0a44f27
     - sign-off's slack and electrical checks alone
     - +1.96
     - 0.0
     - +4.65
     - 
     - 
     - 
     - top_r4.rst
   * - signoff_top_r4
     - comacchio_lb
     - 0a44f27
     - whole sign-off run: SIGNOFF PASS
     - +2.0
     - 0.0
     - +4.7 (FF, both modes)
     - 0
     - 0 (routing), DRC pass
     - 
     - top_r4.rst
   * - flat_r4
     - assembly
     - 0a44f27
     - flat timing, SS and FF, both modes
     - +2.0
     - 0.0
     - −10.1 (func and shift, FF), +28.4 (shift, SS)
     - 
     - 
     - 
     - top_r4.rst
   * - top_r5 (hold)
     - comacchio_lb
     - 8f44022
     - 13 hold buffers on the slices' output paths, 26 nets routed again (final stage)
     - +2.0
     - 0.0
     - +2.5 (final stage's report)
     - 0
     - 0 (router)
     - 
     - top_r5.rst
   * - top_r5_check
     - comacchio_lb
     - 8f44022
     - sign-off's slack and electrical checks alone
     - +1.96
     - 0.0
     - +4.65
     - 
     - 
     - 
     - top_r5.rst
   * - flat_r5
     - assembly
     - 8f44022
     - flat timing, SS and FF, both modes: every session passes
     - +2.0
     - 0.0
     - +0.3 (func, FF), +1.2 (shift, FF)
     - 
     - 
     - 
     - top_r5.rst
   * - signoff_top_r5
     - comacchio_lb
     - 8f44022
     - whole sign-off run: SIGNOFF PASS
     - +2.0
     - 0.0
     - +4.7 (FF, both modes)
     - 0
     - 0 (routing), DRC pass
     - 
     - top_r5.rst
   * - clean_bb57402
     - lb_slice
     - bb57402
     - clean build from an empty ``build/``, stopped in the slice's detailed route; placement, tree and global route DEFs equal to the signed-off slice's
     - +2.4 (global route)
     - 0.0
     - −11.1 (global route)
     - 
     - 
     - 
     - clean_bb57402.rst
   * - hold_T1
     - lb_slice
     - 7a312cc (trial scripts)
     - global route: scan chains by clock gate, hold repair with ``HB4xp67``; 425 hold buffers, hold left unrepaired, not kept
     - +5.0
     - 0.0
     - −36.2
     - 
     - 
     - 4,168 (cells)
     - hold_buffers.rst
   * - hold_T2
     - lb_slice
     - 7a312cc
     - global route: scan chains by clock gate; 1,273 hold buffers (5,479 before), 53.1% utilization (54.8%)
     - +1.3
     - 0.0
     - −7.9
     - 
     - 
     - 4,217 (cells)
     - hold_buffers.rst
   * - flat_r6
     - assembly
     - 4b08a5e
     - flat timing of ``top_r5`` and ``slice_r8`` with both halves of the boundary nets: FAIL, hold −3.3 ps at FF, 14 slice port paths over budget at SS
     - +2.0
     - 0.0
     - −3.3 (func, FF), +8.4 (shift, FF)
     - 
     - 
     - 
     - flat_r6.rst
   * - views_r1
     - lb_slice, comacchio_lb
     - 4b08a5e
     - early views at FF; the top's hold on the 68 slice outputs within −5.8 to +5.9 ps of ``flat_r6`` (late view alone +4.7 to +18.4)
     - 
     - 
     - 
     - 
     - 
     - 
     - views_r1.rst
   * - bench_slice_mutants, bench_top_resets
     - lb_slice, comacchio_lb
     - f7359bc, 3a86cc7
     - directed checks for the mutant survivors and the reset clauses, each seen failing on a broken RTL copy
     - 
     - 
     - 
     - 
     - 
     - 
     - bench_slice_mutants.rst, bench_top_resets.rst
   * - handoff_views
     - lb_slice, comacchio_lb
     - b3273f8
     - views against their databases: all clock-to-output arcs 3 to 20 ps late before the fix; slice FF and top SS pass after it; LEF against DEF passes at both levels
     - 
     - 
     - 
     - 
     - 
     - 
     - handoff_views.rst
   * - hold_T3
     - lb_slice
     - 7541c6a (scratch SDC)
     - global route with a 40 ps minimum input delay on the west inputs: 1,088 hold buffers, request inputs still 393; not kept
     - +5.6
     - 0.0
     - +10.0
     - 
     - 
     - 4,204 (cells)
     - hold_buffers.rst
   * - hold_T4
     - lb_slice
     - 7541c6a (trial scripts)
     - tree stage with the top's port-register procedure: 143 of 168 port registers outside 20 ps after three rounds (70 before); stopped, not kept
     - 
     - 
     - 
     - 
     - 
     - 
     - hold_buffers.rst
   * - clean_b3273f8
     - lb_slice
     - b3273f8
     - clean build: slice to GDS and views; its sign-off passes every design check (record refreshed with ``--record``); top in global route when written
     - +5.9
     - 0.0
     - +3.7
     - 
     - 0
     - 4,207 (cells)
     - clean_b3273f8.rst
   * - signoff_clean_slice
     - lb_slice
     - b3273f8
     - whole sign-off run on the clean build's slice, ``--record``: SIGNOFF PASS, 27 checks
     - +5.9
     - 0.0
     - +3.7
     - 
     - 0 (routing), DRC pass
     - 4,207 (cells)
     - clean_b3273f8.rst
   * - clean_b3273f8_top
     - comacchio_lb
     - b3273f8
     - clean build, top to sign-off: SIGNOFF FAIL on slew at three slice scan pins (85.9 ps, limit 60) and port register skew (52.5 ps, limit 42); flat timing passes in both modes at both corners; the top's views fail their check on 32 scan-output arcs
     - +5.9
     - 0.0
     - +3.3
     - 0
     - 0 (routing), DRC pass
     - 
     - clean_b3273f8.rst
   * - repeat_trial
     - comacchio_lb
     - b3273f8 + c83fdf2's repeater stage
     - scratch copy: repeater stage on the clean build's wires; BUFx6f left 65.1 and 70.8 ps at the pins, BUFx12f none over
     - +5.9
     - 0.0
     - +3.3
     - 
     - 0
     - 
     - clean_b3273f8.rst
   * - ports_trial
     - comacchio_lb
     - b3273f8 + c83fdf2's port stage
     - scratch copy: three header clock gates moved up their trees; 0 of 457 port registers over 42 ps, shift hold +7.6 ps
     - +5.8
     - 0.0
     - -5.3 (before the hold stage)
     - 
     - 0
     - 
     - clean_b3273f8.rst
   * - views_identity
     - lb_slice
     - c83fdf2
     - slice views written again with the changed view stage: all ten files byte for byte the same
     - 
     - 
     - 
     - 
     - 
     - 
     - clean_b3273f8.rst
   * - top_record_side
     - comacchio_lb
     - 8d667c4
     - sign-off of the clean build's top in a second checkout, beside the build: SIGNOFF FAIL on levels (it started while the slice's own run was being rewritten), so its power and IR figures left the slices out; not used
     - +5.8
     - 0.0
     - +2.3
     - 
     - DRC pass
     - 
     - clean_c83fdf2.rst
   * - clean_c83fdf2
     - lb_slice
     - c83fdf2
     - make signoff on the clean build folder: SIGNOFF PASS, 27 checks (``--record``)
     - +5.9
     - 0.0
     - +3.7
     - 
     - 0 (routing), DRC pass
     - 4,207 (cells)
     - clean_c83fdf2.rst
   * - clean_c83fdf2
     - comacchio_lb
     - c83fdf2
     - make signoff on the clean build folder: SIGNOFF PASS, 28 checks (``--record``); flat timing passes
     - +5.8
     - 0.0
     - +2.3
     - 0
     - 0 (routing), DRC pass
     - 2,846 (cells)
     - clean_c83fdf2.rst
   * - release_1.0
     - lb_slice
     - 6e4d39f
     - ``signoff run --release`` on the clean build: SIGNOFF PASS, 28 checks
     - +5.9
     - 0.0
     - +3.7
     - 
     - DRC pass
     - 4,207 (cells)
     - clean_c83fdf2.rst
   * - release_1.0
     - comacchio_lb
     - 6e4d39f
     - ``signoff run --release`` on the clean build: SIGNOFF PASS, 29 checks
     - +5.8
     - 0.0
     - +2.3
     - 0
     - DRC pass
     - 2,846 (cells)
     - clean_c83fdf2.rst
   * - hold_H1
     - comacchio_lb
     - f5e4d3d, with the repair command of 44a8715
     - hold stage at 6 ps hold and 8 ps setup margin on a scratch copy of ``clean_c83fdf2``, to views, sign-off's timing group and flat timing
     - +5.8
     - 0.0
     - +5.4 (flat +2.3)
     - 0
     - 0 (routing)
     - 
     - hold_buffers.rst
   * - hold_H2
     - comacchio_lb
     - f5e4d3d, with the stage script of f1876ac
     - as ``hold_H1``, with the SPEF read for each corner
     - +5.8
     - 0.0
     - +6.0 (flat +4.3)
     - 0
     - 0 (routing)
     - 
     - hold_buffers.rst
   * - clean_24499c7
     - lb_slice
     - 24499c7
     - make signoff from no build folder: SIGNOFF PASS, 27 checks (``--record``)
     - +5.9
     - 0.0
     - +3.7
     - 
     - 0 (routing), DRC pass
     - 4,207 (cells)
     - clean_24499c7.rst
   * - clean_24499c7
     - comacchio_lb
     - 24499c7
     - make signoff from no build folder: SIGNOFF PASS, 28 checks (``--record``); flat timing passes
     - +5.8
     - 0.0
     - +6.0 (flat +4.3)
     - 0
     - 0 (routing), DRC pass
     - 2,849 (cells)
     - clean_24499c7.rst
   * - corners_r1
     - lb_slice
     - 1fa7ff7
     - threshold-swap stage in full on the clean build of 24499c7, with the SPEF read for each corner
     - +5.1
     - 0.0
     - +3.7
     - 
     - 
     - 
     - corners_r1.rst
   * - corners_r1
     - comacchio_lb
     - 1fa7ff7
     - repeater stage in full on the clean build of 24499c7, with the SPEF read for each corner
     - +5.9
     - 
     - +4.8 (stage input)
     - 
     - 0 (routing)
     - 
     - corners_r1.rst
   * - spares_r1
     - lb_slice
     - 1d9ace2
     - clock tree, with 27 spare groups
     - −2.3
     - −9.9
     - −13.7
     - 
     - 
     - 9,969
     - spares_r1.rst
   * - spares_r1
     - comacchio_lb
     - 1d9ace2
     - clock tree, with 16 spare groups
     - −32.8
     - −78.1
     - −9.3
     - 
     - 
     - 86,110
     - spares_r1.rst
   * - tree_r1
     - lb_slice
     - d5005a8
     - clock tree stage alone, on the clean build's placement of 24499c7, 14 tree settings
     - −5.0 to 0.0
     - 
     - +1.3 to +9.8
     - 
     - 
     - 
     - tree_r1.rst
   * - share_r1
     - comacchio_lb
     - 989b46f
     - timing sessions on the clean build's final top, with constraints for the slices' 440 ps share
     - 
     - 
     - 
     - 
     - 
     - 
     - share_r1.rst
   * - trial_7eddcd4
     - lb_slice
     - 7eddcd4
     - views and sign-off: 26 checks pass, clocks (port register skew) and record fail
     - +6.5
     - 0.0
     - +3.1
     - 
     - 0 (routing), DRC pass
     - 4,228 (cells)
     - trial_7eddcd4.rst
   * - trial_7eddcd4
     - comacchio_lb
     - 7eddcd4
     - global route, then routing
     - −11.0
     - 
     - +7.1
     - 
     - 
     - 
     - trial_7eddcd4.rst
   * - tree_r2
     - lb_slice
     - 6f88c63, bf0b166
     - clock tree stage alone, on the trial placement of 7eddcd4: balance chains of delay cells, taps, HB2xp67 hold pass
     - −35.1 to +6.9
     - 
     - −0.5 to +8.7
     - 
     - 
     - 
     - tree_r2.rst
   * - tree_r2
     - comacchio_lb
     - 6f88c63
     - clock tree stage alone, on the trial placement of 7eddcd4
     - −29.3 to −1.1
     - 
     - −23.6 to −14.6
     - 
     - 
     - 
     - tree_r2.rst
   * - trial_bf0b166
     - lb_slice
     - bf0b166
     - views and sign-off: 27 checks pass, record (power) fails
     - +5.3
     - 0.0
     - +5.6
     - 
     - 0 (routing), DRC pass
     - 4,191 (cells)
     - trial_bf0b166.rst
   * - trial_bf0b166
     - comacchio_lb
     - bf0b166
     - global route, then routing, on the slice views of 7eddcd4
     - −12.2
     - 
     - +9.2
     - 
     - 0 (routing)
     - 
     - trial_bf0b166.rst
   * - share_r2
     - comacchio_lb
     - 4b73899 with the budget view
     - global route with the slice's budget view (``BUDGET_VIEW=1``) on the slice views of trial_bf0b166; the view checked against flat timing on the clean build
     - −27.9 (budget view), 0.0 (real view)
     - −63.8
     - +7.1
     - 
     - 
     - 
     - share_r2.rst
   * - clean_4b73899
     - lb_slice
     - 4b73899
     - make signoff from no build folder, for release 1.1: SIGNOFF PASS, 27 checks (``--record``, not committed)
     - +5.3
     - 0.0
     - +5.6
     - 
     - 0 (routing), DRC pass
     - 4,191 (cells)
     - clean_4b73899.rst
   * - clean_4b73899
     - comacchio_lb
     - 4b73899
     - stopped in global route (DPL-0036 in ``repair_design``, a repeater in a channel); no release
     - −31.4 (tree stage)
     - −79.3
     - −15.4
     - 
     - 
     - 
     - clean_4b73899.rst
   * - trial_5190de9
     - comacchio_lb
     - 5190de9, the port stage of 6d5fdcd
     - to GDS on the slice of clean_4b73899; sign-off without the RTL checks: fails port register skew (62.6 ps) and ``u_slice2/clk`` slew; flat timing fails (−25.6 / −2.8 ps)
     - +4.0 (flat −25.6)
     - 
     - +4.3 (flat −2.8)
     - 
     - 0 (routing); DRC not finished
     - 2,757 (cells)
     - trial_5190de9.rst
   * - repair_layouts (lay)
     - lb_slice
     - 3037165
     - GDS and sign-off: fails setup (−27.1 ps at ``cand_used_q``), port register skew (67.8 ps, a chain end behind a gate) and clock pin slew (76.9 ps at TT)
     - −27.1
     - −110.4
     - +3.9
     - 
     - 0 (routing), DRC pass
     - 19,712 (die)
     - repair_layouts.rst
   * - repair_layouts (lay)
     - comacchio_lb
     - 3037165
     - stopped in the first ECO round (DPL-0036 on one slew buffer)
     - 
     - 
     - 
     - 
     - 
     - 
     - repair_layouts.rst
   * - repair_layouts (lay2)
     - lb_slice
     - 73f3b3a to routing, 543bd53 from the ECO on
     - GDS and sign-off: 26 checks pass; fails port register skew (43.0 ps, 12 of 176 port registers) and ``record``
     - +5.0
     - 0.0
     - +3.0
     - 
     - 0 (routing), DRC pass
     - 19,712 (die)
     - repair_layouts.rst
   * - repair_layouts (lay2)
     - comacchio_lb
     - 543bd53
     - GDS and sign-off on the slice above: fails parasitics and LVS (36 open hold-buffer nets), func setup (−15.8 ps), shift setup (scan_en bound) and shift hold (−5.7 ps); flat timing refused
     - −15.8
     - 
     - +6.2 (flow), −5.7 (shift, sign-off)
     - 
     - 0 (routing), 36 opens
     - 
     - repair_layouts.rst
   * - repair_layouts (lay3)
     - lb_slice
     - 3e9bb86 to routing, 1390646 ECO, 904d631 from the threshold stage
     - GDS and sign-off (``--record``): 26 checks pass; fails hold at FF (−0.8 ps, 2 endpoints)
     - +2.0
     - 0.0
     - −0.8
     - 
     - 0 (routing), DRC pass
     - 19,712 (die)
     - repair_layouts.rst
   * - repair_layouts (lay3)
     - comacchio_lb
     - 33015d9, on the slice above
     - GDS and sign-off: 25 checks pass; fails setup (−24.7 ps by the slices' views), the RTL comparison (recoded state register), levels and record; flat timing fails (``check_setup`` in ``func``, ``scan_en`` −535.4 ps in ``shift`` at SS)
     - −24.7 (flat +4.3 in ``func``)
     - −35.0
     - +2.6 (flat +3.2)
     - 
     - 0 (routing), DRC pass
     - 124,851 (die)
     - repair_layouts.rst
   * - repair_layouts (lay3)
     - lb_slice
     - 3e9bb86 to routing, 1390646 and be1a5e7 ECO, 5c950b7 from the threshold stage
     - GDS and sign-off: SIGNOFF PASS (28 checks); ``--record``
     - +2.0
     - 0.0
     - +2.9
     - 
     - 0 (routing), DRC pass
     - 19,712 (die)
     - repair_layouts.rst
   * - repair_layouts (lay3)
     - comacchio_lb
     - 1e6187d to the hold stage, e43b385 threshold stage, on the slice above
     - GDS and sign-off (``--record``): SIGNOFF PASS (28 checks); flat timing passes in ``func`` and ``shift`` at SS and FF
     - +7.1 (flat +4.3 in ``func``)
     - 0.0
     - +7.7 (flat +3.2)
     - 
     - 0 (routing), DRC pass
     - 124,851 (die)
     - repair_layouts.rst
   * - clean_631cf9f
     - both
     - e43b385 (checkout 631cf9f before sign-off)
     - ``make signoff NUM_CORES=6`` on a fresh clone: every stage database as in ``lay3``; SIGNOFF PASS at both levels (28 and 29 checks), FLAT TIMING PASS; ``check-cases`` failed on a crash in the physical case's input generator, mended after the run
     - slice +2.0, top +7.1 (flat +4.3)
     - 0.0
     - slice +2.9, top +7.7 (flat +3.2)
     - 
     - 0 (routing), DRC pass
     - 124,851 (top die)
     - clean_631cf9f.rst
