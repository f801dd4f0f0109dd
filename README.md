# Comacchio-LB

Comacchio-LB is the GTP-U session-affinity distributor of an 800 GbE gateway
front end, in ASAP7 at 1.190 GHz. Every `clk` cycle it takes one 512-bit
header window, parses the outer IPv4/UDP/GTP-U headers and the inner source
address, hashes the 96-bit key, and returns the processing blade (0 to 255)
exactly 11 cycles later. A session keeps its blade across a change of the
blade weights, because a miss during a weight change learns the previous
blade into a cuckoo table. The block is a top level, `comacchio_lb`, with a
hardened table slice, `lb_slice`, placed four times, and 19 SRAMs of
`fakeram_256x128`.

![Routed top](runs/comacchio_lb_final.png)

The routed top (209.5 x 595.9 um, run `top_r5`, commit 8f44022): four slices
in one column, the header and map path in the west strip, the return merge in
the east strip.

## Status

The block is **not signed off as a whole**. The sign-off command gives
SIGNOFF PASS for the routed slice (`signoff_r8`, commit 0a44f27) and top
(`signoff_top_r5`, commit 8f44022), but the project's flat timing of the
assembly fails on those databases once it reads both halves of every net
that crosses a slice's edge (`flat_r6`): hold -3.3 ps at FF into two slice
inputs, and 14 slice port paths over their budgets at SS. The earlier
closure (`flat_r5`) came from a flat session that had dropped the slice half
of those nets.

A clean build of commit b3273f8 (`make signoff` from an empty `build/`)
carries the fixes so far: scan chains ordered by clock gate, slice views with
early arcs and input slew limits, checked against their own databases, ECO
stages that read the wires first, and the corrected flat timing. Its slice
reached GDS at 15:27 and gives SIGNOFF PASS (27 checks; setup +5.9 ps, hold
+3.7 ps, 53.5% utilization with 1,092 hold buffers instead of 5,476,
`runs/clean_b3273f8.rst`), its figures now in `runs/signoff.csv`. The top
routed to zero violations in 22 minutes with 3,161 hold buffers (5,781
before), finished its first ECO round (setup -39.5 ps after repair on
estimated wires) and was in its second when this was written, so the top's
sign-off and flat timing of the new assembly have not run. Two earlier clean builds were stopped when a fix landed: bb57402
reproduced the signed-off slice's placement, tree and global route exactly
(`runs/clean_bb57402.rst`), and 4b08a5e routed the new slice before the view
fix.

### Exit criteria

| criterion | status | run, commit |
|---|---|---|
| 1. SIGNOFF PASS at both levels and flat timing closed at both corners in every mode, from one `make signoff` on a clean checkout | not met: sign-off passes on the signed-off databases, flat timing fails on them; the clean build of b3273f8 is running, its slice with SIGNOFF PASS | `signoff_r8` 0a44f27, `signoff_top_r5` 8f44022, `flat_r6` 4b08a5e |
| 2. every slice port path listed with its slack against its budget and flat, none that passes its budget failing flat | listed (`flat-timing` report); 14 paths over budget at SS | `flat_r6`, 4b08a5e |
| 3. `workload` at least 1,190 Mpps at the fixed latency; `weight_change` keeps sessions opened before the change on their previous blade | 1,190.5 Mpps at 11 cycles in every run; `weight_change: 933 packets of 120 sessions opened before the change, 933 on their previous blade, 0 elsewhere` (no packet is in flight across the swap in this run) | `tb/run.sh`, a1c88f2 |

## Targets and results

Timing is at SS (0.63 V, 100 C) with 5% derates, 10% on the SRAMs and the
specification's uncertainty; hold at FF. SRAM-dependent figures (power, IR
drop, SRAM clock arrivals) rest on the SRAM's typical-only model and are
estimates.

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput | 1,190 Mpps | 1,190.5 Mpps (bench `workload`) | `tb/run.sh`, 4b08a5e |
| latency | fixed, at most 18 cycles | 11 cycles in every run | `tb/run.sh`, 4b08a5e |
| bench | every run passes, under 40 s | 12 of 12 runs pass, 9.6 s in all (`tb/run.sh`); with the slice bench as an extra bench, sign-off's bench check passes 15 of 15 items | `tb/run.sh`, 4b08a5e; `signoff --only bench`, f7359bc |
| coverage | 90% lines and branches | top 99.1% and 98.5%; slice 99.0% and 97.5% (with its own bench) | `make ci` on a fresh clone of 63692c8 |
| mutants | 85% general, 70% control | top 30/30 and 18/20 (survivors 93, argued equivalent, and 96); slice 30/30 and 20/20 with its own bench as an extra bench, 27/30 and 18/20 (90%) by the block's bench alone, which binds at a release | `make ci` on a fresh clone of 63692c8 |
| slice cells | about 24,000 | 23,957 synthesized (`STASH_DEPTH` 21) | `route_r5`, 7aba0aa |
| top cells | 12,700 planned (16,000 estimated before synthesis) | 12,685 synthesized | `top_r2`, 117f020 |
| slice outline | 52% utilization, at most 20,700 um2 | 140.4 um square (19,712 um2); 53.5% final (55.2% in `signoff_r8`) | clean build b3273f8 |
| top outline | channels at most 12 um, at most 131,000 um2 | 209.52 x 595.89 um (124,850 um2), channels 9.98 um | `top_r2`, 117f020 |
| SLVT share | at most 35% | slice 13.9% (clean build), top 4.3% of final cells | `check-physical`, b3273f8 and 0a44f27 |
| scan chains | 4 per slice, 4 + 1 at the top | all 21 top chains and the slices' 4, 23,576 flops, shift clean | `check-scan`, 0a44f27 |
| setup, routed | met | slice +5.9 ps (clean build); top +2.0 ps (sign-off); flat +2.0 ps on the signed-off databases | clean build b3273f8, `signoff_top_r5`, `flat_r6` |
| hold, routed | met | slice +3.7 ps (clean build); top +4.7 ps (sign-off); flat **-3.3 ps** at FF on the signed-off databases | clean build b3273f8, `signoff_top_r5`, `flat_r6` |
| slew | at most 320 ps | slice 306.7 ps, top 305.2 ps (sign-off); slice input pins up to 754 ps at SS, which no check limited | `signoff_r8`, `signoff_top_r5`, `flat_r6` |
| slices' registers against the top's | within 60 ps | 10 to 27 ps late at SS, 25 to 29 ps late at FF (flat) | `flat_r6` |
| top clocks | port register skew at most 42 ps, clock pin slew at most 60 ps | 28.0 ps (SS); 55.4 ps at TT | `signoff_top_r5`, 8f44022 |
| routing, DRC, LVS | no violation | pass at both levels | `signoff_r8`, `signoff_top_r5` |
| power on the workload | | slice 28.4 mW, top 139.3 mW with its macros (estimates) | `signoff_r8`, `signoff_top_r5` |
| static IR drop | slice at most 1%, top at most 2% | slice 0.50%/0.48%, top 1.51%/1.64% (VDD/VSS) | `signoff_r8`, `signoff_top_r5` |
| four-state run | no control output unknown after reset | passes (Icarus 13, 433 `clk` cycles) | `check-fourstate`, bc2c44d |

The runs are listed in [runs/README.rst](runs/README.rst), each with a short
record. `runs/signoff.csv` holds the figures of the clean build's slice
(b3273f8) and of `signoff_top_r5`.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what it
needs. It runs the model's tests, the bench, coverage and the mutation check through
the sign-off command at both levels (`signoff run ... --only
lock,design,bench,coverage,mutants`), the slice through global placement with its
constraint, macro and supply checks, the floorplan and scan check (also on a
database with a pin moved, which it must reject), and `signoff run --early`
at both levels. The three groups run side by side within 14 threads
(`ci.mk`): `.ci/run` on a fresh clone of 63692c8 with an empty `HOME` passed
in 14 minutes, with an eight-thread place-and-route run beside it; run one
after the other, the same steps took 30 to 34 minutes.

| target | result |
|---|---|
| `make final-lb_slice`, `make abstract-lb_slice` | the slice to GDS through its ECO and threshold-swap stages, and its LEF and Liberty views |
| `make final-comacchio_lb` | the top to GDS on the slice's views, through its two ECO rounds on the routed database, the slow-wire stage, the channel repeaters and hold on the slices' outputs |
| `make signoff` | both levels to GDS, the sign-off command at both, and the project's own checks |
| `make flat-timing` | flat timing of the top with the four slices, SS and FF, `func` and `shift` |
| `make check-scan-LEVEL`, `check-fourstate`, `check-physical-LEVEL`, `check-cases` | scan shift simulation, four-state run, utilization, SLVT share, skew and clock slew, and each check on its bad input |
| `make check-views`, `check-views-case` | each level's Liberty views against its own database's timing at SS, TT and FF, its LEF against its DEF, and the check on a view with one arc changed |
| `make handoff` | the hand-off views of both levels in `build/handoff` (`handoff.mk`) |
| `tb/run.sh [RUN]` | the bench with the project's own simulation models |
| `python3 -m pytest -q model/tests` | the reference model's tests |

Each stage stores a hash of its inputs, the thread count included, and reruns
only when their content changes. Keep `NUM_CORES` at 8, the count the
results were made with. `build/` may be a link to a folder elsewhere.

Tools: the machine's `signoff` command (the project's sign-off, which this
repository configures in `signoff/` and never wraps), OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform, Yosys with slang, Verilator 5,
Icarus Verilog 13, KLayout, ImageMagick (pictures only), Python 3 with pytest.

## Contents

| folder | contents |
|---|---|
| `doc/` | specification, interface specification, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench, four-state bench, the slice's directed bench, own simulation models |
| `model/` | Python reference model and its tests |
| `constraints/` | SDC for each level in `func` and `shift`, and the flat SDC |
| `flow/` | ORFS synthesis settings and the project's Tcl stages |
| `signoff/` | sign-off configurations, the specification's limits and the open items |
| `scripts/` | own checks (floorplan, scan, four-state, physical, flat timing) and the bump source generator |
| `runs/` | run table, run records and pictures |
| `tests/cases/` | generated header vectors and the checks' bad inputs |

## Open items

Each is explained in the record named.

- Flat timing fails on the signed-off databases: hold at FF on the dispatch
  registers' paths into the slices, which the slices capture about 97 ps
  later, and 14 port paths over budget at SS (`runs/flat_r6.rst`). The
  slices sit 25 to 29 ps late against the top's registers at FF; the top
  trims their clock lines only at its tree stage, on estimated wires.
- The clean build of b3273f8 has not finished: the top's figures, its
  sign-off, flat timing of the new assembly and `make handoff` wait for it
  (`runs/clean_b3273f8.rst`).
- The slice's request inputs keep three to six hold buffers each: their
  registers hang on a slow leaf, 72 ps after the reference register at FF on
  estimated wires (408 buffers in the clean build's slice). Neither a 40 ps
  minimum input delay nor the top's port-register procedure removed them
  (`runs/hold_buffers.rst`).
- The top's hold buffers on its header inputs (1,609) and other register
  inputs (1,531) are not addressed; its trees are long (about 590 ps at SS),
  so each port register pays about 30 ps of derate on its capture clock
  (`runs/hold_buffers.rst`).
- Sign-off reads one Liberty file a corner, the late views, so its top-level
  hold on the slices' outputs is up to 18 ps optimistic; the project's flat
  timing covers it (`runs/views_r1.rst`).
- `make check-views` passed on fresh slice FF and top SS views of the
  signed-off databases only; the other corners and `make handoff` with its
  prerequisites run in the clean build (`runs/handoff_views.rst`).
- Mutant 96 (a counter's high bit) survives: it first differs after 67
  million learns. Mutant 93 is argued equivalent at the ports without a
  proof (`runs/bench_top_resets.rst`).
- The slice's stash picks its oldest entry with the head position after it
  has moved; read from the RTL, a lookup in that very cycle with two entries
  of one key could get the newer blade. No test covers it
  (`runs/bench_slice_mutants.rst`).
- The project's physical check reads no arrival at the gated registers in
  shift mode, since OpenSTA passes no edge through a clock gate with its test
  enable held at 1; it reports their slew only.
