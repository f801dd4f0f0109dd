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

The routed top of layout `lay3` (209.5 x 595.9 um, top of commit e43b385
on the slice of 5c950b7, `runs/repair_layouts.rst`): four slices in one
column, the header and map path in the west strip, the return merge in the
east strip. `make pictures` made the pictures in `runs/` from that layout.

## Status

The head carries the repairs of the AHB slave's answer after `hresetn` and
of the used bits in the stash and at the aging write, each with its test,
shift-mode constraints that pass the clock through the clock gates, the
locked limits of 24,000 and 16,000 cells, and the flow fixes that the
layouts found. Both levels were laid out again at six threads in the clone
`lay3` (`runs/repair_layouts.rst`), and the head's files are those of the
layout:

- **Slice, 5c950b7** (the slice's files are the same at the head):
  `signoff run signoff/lb_slice.toml` gave **SIGNOFF PASS lb_slice: 28
  passed**; setup +2.0 ps at SS, hold +2.9 ps at FF, port register skew
  38.0 ps, power 28.99 mW, IR drop 0.49%. A run with `--record` on the
  same build gave SIGNOFF PASS (27 passed, `record` writing) and wrote
  its figures to `runs/signoff.csv`.
- **Top, e43b385**, on that slice: `signoff run signoff/comacchio_lb.toml
  --record` gave **SIGNOFF PASS comacchio_lb: 28 passed**, with `levels`
  passing on the slice's report and `signoff/pending` empty; setup +7.1 ps
  at SS, hold +7.7 ps at FF, port register skew 36.5 ps, power 141.7 mW, IR
  drop 1.67%.
- **Flat timing** (`make flat-timing`) of that assembly passes in `func`
  and `shift` at SS and FF: `func` setup +4.3 ps at SS and hold +3.2 ps at
  FF, `shift` setup +388.8 ps and hold +3.2 ps, and every one of the 676
  timed slice port paths within its 440 ps and 250 ps budgets (worst 428
  and 196 ps).

The project's own checks (scan shift, four-state, physical, and flat timing
with its bad-input cases) pass on that assembly; the bad-input cases of the
scan, four-state and physical checks ran in the clean build below. The repairs went into this new
layout of both levels, not into an ECO of an earlier one, so no ECO script,
patch or metal change of an earlier layout was written; the ECO stages that
the flow runs on its own routed databases are part of every build.

`make signoff NUM_CORES=6` on a fresh clone of e43b385 (moved to 631cf9f,
documents only, before sign-off) rebuilt both levels with every stage
database the same as in `lay3`, gave SIGNOFF PASS
at both levels (28 and 29 checks, `record` included) and FLAT TIMING PASS,
and failed only `check-cases`, whose physical case aborted in the generator
of its bad input (ODB-0368 on a dont_touch spare cell); the generator is
mended at the head, and that case then passed alone
(`runs/clean_631cf9f.rst`).

The clean build of 24499c7 (`runs/clean_24499c7.rst`) is of the RTL
before the repairs. Its shift-mode figures were taken with `scan_en` held at 1 by case analysis, which closes
every clock gate to OpenSTA, and cover only the ungated fifth of the
registers.

**Release 1.0** is the earlier clean build of c83fdf2, at commit 6e4d39f
(`runs/clean_c83fdf2.rst`), of the RTL before the repairs. On a clean
checkout of 6e4d39f with that build folder, `signoff run
signoff/lb_slice.toml --release` gave SIGNOFF PASS (28 checks) and
`signoff run signoff/comacchio_lb.toml --release` gave SIGNOFF PASS (29
checks). Release 1.1 is not made. `runs/releases.rst` lists the releases'
figures.

### Exit criteria

| criterion | status | run, commit |
|---|---|---|
| 1. SIGNOFF PASS at both levels and flat timing closed at both corners in every mode, from one `make signoff` on a clean checkout | SIGNOFF PASS at both levels and flat timing closed at SS and FF in `func` and `shift`, from one `make signoff` on a clean clone of e43b385; that run failed `check-cases` (a crash in the physical case's input generator, mended after it and passed alone), so `make signoff` has not yet ended clean in one run | `clean_631cf9f`; `repair_layouts` (`lay3`) |
| 2. every slice port path listed with its slack against its budget and flat, none that passes its budget failing flat | 676 timed slice port paths in `func` listed by `make flat-timing`, each within its budgets (outside at most 428 of 440 ps, inside at most 196 of 250 ps) and none failing flat (worst flat slack of a port path +161.1 ps) | `repair_layouts` (`lay3`), e43b385 |
| 3. `workload` at least 1,190 Mpps at the fixed latency; `weight_change` keeps sessions opened before the change on their previous blade | 1,190.5 Mpps at 11 cycles in every run; `weight_change` passes | `tb/run.sh`, a2f2578; sign-off's bench check at both levels in `lay3` |

## Targets and results

Timing is at SS (0.63 V, 100 C) with 5% derates, 10% on the SRAMs and the
specification's uncertainty; hold at FF. SRAM-dependent figures (power, IR
drop, SRAM clock arrivals) rest on the SRAM's typical-only model and are
estimates. Rows that name `lay3` come from the layouts of
`runs/repair_layouts.rst` (slice 5c950b7, top e43b385), whose figures
`runs/signoff.csv` holds.

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput | 1,190 Mpps | 1,190.5 Mpps (bench `workload`) | `tb/run.sh`, 4b08a5e; sign-off's bench in `lay3` |
| latency | fixed, at most 18 cycles | 11 cycles in every run | `tb/run.sh`, 4b08a5e; sign-off's bench in `lay3` |
| bench | every run passes, under 40 s | 12 of 12 runs pass, 6.4 s in all (`tb/run.sh`); sign-off's bench check passes at both levels | `tb/run.sh`, a2f2578; `lay3` |
| coverage | 90% lines and branches | top 99.6% and 99.0%; slice 100% and 98.6% with its own bench | sign-off in `lay3` |
| mutants | 85% general, 70% control | top 86.7% and 90.0%; slice 100% and 100% with its own bench as an extra bench | sign-off in `lay3` |
| slice cells | about 24,000 | 24,655 synthesized (`STASH_DEPTH` 21), 26,903 placed in the final layout | `lay3`, 5c950b7 |
| top cells | 16,000 planned | 12,523 synthesized, 19,776 placed in the final layout | `lay3`, e43b385 |
| slice outline | 52% utilization, at most 20,700 um2 | 140.4 um square (19,712 um2); 53.8% final | `lay3`, 5c950b7 |
| top outline | channels at most 12 um, at most 131,000 um2 | 209.52 x 595.89 um (124,851 um2), channels 9.98 um | `lay3`; channels as in `clean_24499c7` |
| SLVT share | at most 35% | slice 12.2%, top 6.9% of final cells | `check-physical` in `lay3` |
| scan chains | 4 per slice, 4 + 1 at the top | all 21 top chains and the slices' 4 shift clean on the final netlists, 24,082 scan flops with 248 spares; each slice chain ends on an ungated flop | `check-scan` in `lay3`, e43b385 |
| setup, routed | met | slice +2.0 ps, top +7.1 ps (by the slices' views); flat +4.3 ps in `func`, +388.8 ps in `shift` | `lay3` |
| hold, routed | met | slice +2.9 ps, top +7.7 ps; flat +3.2 ps in `func` and `shift` | `lay3` |
| slew | at most 320 ps; slice input pins at most 60 ps | sign-off's electrical check passes at both levels | `lay3` |
| slices' registers against the top's | within 60 ps | −10.6 to +9.8 ps at SS, +9.9 to +25.6 ps at FF (flat) | `lay3`, e43b385 |
| clocks | port register skew at most 42 ps, clock pin slew at most 60 ps | sign-off's clocks check passes at both levels: slice port skew 38.0 ps, top 36.5 ps (FF; 25.7 ps at SS); clock pin slew at TT 54.1 ps in the slice, 58.3 ps at the top | `lay3` |
| routing, DRC, LVS | no violation | pass at both levels (DRC on 45 of 225 slice windows and 252 of 1,260 top windows) | `lay3` |
| power on the workload | | slice 28.99 mW, top 141.7 mW with its slices and SRAMs (estimates) | `lay3` |
| static IR drop | slice at most 1%, top at most 2% | slice 0.49%, top 1.67% (sign-off's worst figure) | `lay3` |
| four-state run | no control output unknown after reset | passes (Icarus 13), 0 unknown outputs | `check-fourstate` in `lay3`, e43b385 |

The runs are listed in [runs/README.rst](runs/README.rst), each with a short
record.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what it
needs. It runs the model's tests, the bench, coverage and the mutation check through
the sign-off command at both levels (`signoff run ... --only
lock,design,bench,coverage,mutants`), the slice through global placement with its
constraint, macro and supply checks, the floorplan and scan check (also on a
database with a pin moved, which it must reject), and `signoff run --early`
at both levels. The three groups run side by side within 14 threads
(`ci.mk`): `.ci/run` on a fresh clone of ca0cac7 with an empty `HOME` passed
in 15 minutes, and on 63692c8 in 14 minutes with an eight-thread
place-and-route run beside it; run one
after the other, the same steps took 30 to 34 minutes.

| target | result |
|---|---|
| `make final-lb_slice`, `make abstract-lb_slice` | the slice to GDS through its ECO and threshold-swap stages, and its LEF and Liberty views |
| `make final-comacchio_lb` | the top to GDS on the slice's views, through its two ECO rounds on the routed database, the slow-wire stage, the channel repeaters, the port-register clock gates, hold on the slices' outputs and the threshold swaps, which also hold the top's share of each slice port path |
| `make signoff` | both levels to GDS, the sign-off command at both, and the project's own checks; the slice's sign-off runs beside the top's stages and the top's beside the own checks, each on half of `NUM_CORES` |
| `make flat-timing` | flat timing of the top with the four slices, SS and FF, `func` and `shift` |
| `make check-scan-LEVEL`, `check-fourstate`, `check-physical-LEVEL`, `check-cases` | scan shift simulation, four-state run, utilization, SLVT share, skew and clock slew, and each check on its bad input |
| `make check-views`, `check-views-case` | each level's Liberty views against its own database's timing at SS, TT and FF, its LEF against its DEF, and the check on a view with one arc changed |
| `make handoff` | the hand-off views of both levels in `build/handoff` (`handoff.mk`) |
| `tb/run.sh [RUN]` | the bench with the project's own simulation models |
| `python3 -m pytest -q model/tests` | the reference model's tests |

Each stage stores a hash of its inputs, the thread count included, and reruns
only when their content changes. The layouts of `runs/repair_layouts.rst`
were made with `NUM_CORES=6`, the clean build of 24499c7 with 8; give the
same count to repeat one. `build/` may be a link to a folder elsewhere.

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

- The clean `make signoff` of e43b385 failed `check-cases` on a crash in
  the physical case's input generator; the mended generator passed alone,
  and `make signoff` has not been run through again
  (`runs/clean_631cf9f.rst`).
- The top's flow bounds each whole slice port path to 715 ps with the
  slices' views, which carry the slices' real times and not their 250 ps
  budget, so only the threshold stage holds the top's 440 ps share, by a
  measure of its own: its targets (405 ps into a slice, 430 ps out of one)
  rest on the offsets against flat timing read on one layout each (26.6 ps
  on the top of 33015d9, 2.2 ps on the top of 3ae60a7). Flat timing judges
  the share; after the stage `u_slice3/cfg_aging_interval[0]` reads 428 ps
  of 440.
- The top's threshold stage (`flow/comacchio_lb/eco_vt.tcl`) copies the
  swap procedures of the slice's, and times hold in `func` only; shift-mode
  hold after it is checked by sign-off and flat timing alone.
- The slice ECO sets the input registers' clock leaves on the wires of the
  first route and then routes the whole slice again, which moves the clock
  wires: in the slice of 904d631 `input_clock_0`, delayed for 12 ps before
  the mean, came 41 ps before it by the flow's measure after the new route.
  Sign-off's port register skew passed there and on the slice of 5c950b7.
- The tree builder can hang a register directly on a trunk net: in the slice
  of 3037165, `rsp_blade[5]` sat 68 um from its BUFx12f and broke the clock
  pin slew limit (76.9 ps at TT). Nothing in the flow prevents it.
- Mutants: the top's mutation check (with the block's bench) leaves four
  of its mutants in slice logic alive (0, 3, 22 and 26 of its draw) and top
  mutants 93 and 96, within the bars (sign-off of the top of e43b385).
  Mutant 96 (a counter's high bit) first differs after 67 million learns;
  mutant 93 is argued equivalent at the ports without a proof
  (`runs/bench_top_resets.rst`). The slice's own check, with its bench,
  killed every drawn mutant in the slice sign-offs.
- The slice's stash picks its oldest entry with the head position after it
  has moved; read from the RTL, a lookup in that very cycle with two entries
  of one key could get the newer blade. No test covers it
  (`runs/bench_slice_mutants.rst`).
- The project's physical check judges the slices' registers against the
  top's mean only in `func` at SS.
- The tree stage (`flow/scripts/cts.tcl`) keeps its own register clock
  mean beside `register_clock_mean`, and `scripts/check_views.tcl` reads the
  views with a Liberty loop of its own.
- Release 1.1 (shorter trees, fewer hold buffers, spare cells) has no clean
  build; the layouts above are not a release.
