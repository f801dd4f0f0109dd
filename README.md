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

The routed top of the trial layout `lay3` (209.5 x 595.9 um, top of
commit 33015d9 on the slice of 904d631, `runs/repair_layouts.rst`): four
slices in one column, the header and map path in the west strip, the return
merge in the east strip. `make pictures` made the pictures in `runs/`.

## Status

The head carries the repairs of the AHB slave's answer after `hresetn` and
of the used bits in the stash and at the aging write, each with its test,
shift-mode constraints that pass the clock through the clock gates, the
locked limits of 24,000 and 16,000 cells (fcdb39f to 73f3b3a), and the flow
fixes that the layouts below found. **No layout of the head is signed off at both
levels.** Both levels were laid out again as trials at six threads
(`runs/repair_layouts.rst`):

- **Slice, 904d631** (clone `lay3`): sign-off
  passes 26 checks, among them clocks (port skew figure 38.0 ps), routing, DRC, LVS, equivalence, the RTL comparison, power
  (28.99 mW) and IR drop (0.49%), and fails `slack` on hold at FF by
  0.8 ps on two endpoints (`map_prev_blade[6]` to `prev_s4[6]`, in `func`
  and `shift`); setup +2.0 ps. `--record` wrote its figures to
  `runs/signoff.csv`. At the head (be1a5e7) the ECO connects its delay
  cells' supplies itself; rerun there, the slice's views came out
  identical, and sign-off was not run again.
- **Top of 33015d9 on that slice** (clone `lay3`): sign-off passes
  parasitics, routing, LVS, the grid, IR drop, power, equivalence,
  crossings, the bench, coverage, gate-level simulation and the constraint
  checks, with shift-mode setup and hold met; it fails setup at SS by
  24.7 ps on three endpoints, the worst from `u_map_path.map_cur_blade[5]`
  to `u_slice0`,
  and the RTL comparison on the AHB slave's recoded state register, which
  0755cd2 keeps in its encoding (not yet laid out). Clocks, DRC (252 of
  1,260 windows) and the mutation check (86.7% and 90.0%) pass; 25 checks
  pass in all, and `levels` and `record` fail on the slice's failed report
  and on the figures of 24499c7.
- **Top of 543bd53** on the slice of the same commit (clone `lay2`), an
  earlier trial: sign-off failed the parasitics and LVS checks on 36 nets
  whose hold buffers the hold stage had left unrouted, shift-mode setup
  (the scan_en bound) and hold at 25 scan enables, and func setup by
  15.8 ps from `u_map_path.map_cur_blade[4]` to `u_slice0`; flat timing
  refused the assembly for the unrouted nets. 33015d9 mends the first three.

Flat timing of that assembly (`make flat-timing`) fails. In `func` it
reads setup +4.3 ps at SS and hold +3.2 ps at FF, and fails on
`check_setup`: the reset inputs carry no input delay and 23 endpoints are
unconstrained (the reset synchronizers' first stages and 21 scan inputs).
In `shift` at SS `scan_en` reaches the slices' clock gates 535.4 ps after
the 10 ns bound, 4.1 ns through about 60 placed buffers at the top and
1.9 ns inside the slice; hold at FF is +3.2 ps.

The last build signed off at both levels is the clean build of 24499c7
(`runs/clean_24499c7.rst`), of the RTL before the repairs. Its shift-mode
figures were taken with `scan_en` held at 1 by case analysis, which closes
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
| 1. SIGNOFF PASS at both levels and flat timing closed at both corners in every mode, from one `make signoff` on a clean checkout | not met on the head: the trial layouts fail the slice's hold at FF (−0.8 ps) and the top's setup at SS (−24.7 ps by the slices' views) and RTL comparison; flat timing fails `check_setup` in `func` and `scan_en` in `shift` at SS (−535.4 ps). The clean build of 24499c7 met it for the RTL before the repairs, with its shift figures taken with the clock gates closed | `repair_layouts` (`lay3`), 904d631 and 33015d9; `clean_24499c7` |
| 2. every slice port path listed with its slack against its budget and flat, none that passes its budget failing flat | listed on the trial assembly: 676 timed slice port paths in `func` (`make flat-timing`), func setup +4.3 ps flat; not judged met while flat timing fails | `repair_layouts` (`lay3`) |
| 3. `workload` at least 1,190 Mpps at the fixed latency; `weight_change` keeps sessions opened before the change on their previous blade | 1,190.5 Mpps at 11 cycles in every run; `weight_change` passes | `tb/run.sh`, a2f2578; sign-off's bench check at both levels in `lay3` |

## Targets and results

Timing is at SS (0.63 V, 100 C) with 5% derates, 10% on the SRAMs and the
specification's uncertainty; hold at FF. SRAM-dependent figures (power, IR
drop, SRAM clock arrivals) rest on the SRAM's typical-only model and are
estimates. Rows that name `lay3` or `lay2` come from the trial layouts of
`runs/repair_layouts.rst`, whose slice figures (`lay3`, 904d631)
`runs/signoff.csv` now holds; the other rows come from the clean build of
24499c7 (`runs/clean_24499c7.rst`), of the RTL before the repairs, whose top
figures `runs/signoff.csv` still holds.

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput | 1,190 Mpps | 1,190.5 Mpps (bench `workload`) | `tb/run.sh`, 4b08a5e; sign-off's bench, 24499c7 |
| latency | fixed, at most 18 cycles | 11 cycles in every run | `tb/run.sh`, 4b08a5e; sign-off's bench, 24499c7 |
| bench | every run passes, under 40 s | 12 of 12 runs pass, 6.4 s in all (`tb/run.sh`); sign-off's bench check passes at both levels | `tb/run.sh`, a2f2578; `lay3` slice, `lay2` top |
| coverage | 90% lines and branches | top 99.6% and 99.0%; slice 100% and 98.6% with its own bench, 99.3% and 97.8% by the block's bench alone | sign-off in `lay3` |
| mutants | 85% general, 70% control | top 86.7% and 90.0%; slice 100% and 100% with its own bench as an extra bench, 83.3% and 85.0% by the block's bench alone, which binds at a release | sign-off in `lay3` |
| slice cells | about 24,000 | 24,655 synthesized (`STASH_DEPTH` 21), 26,895 placed in the final layout | `lay3`, 904d631 |
| top cells | 16,000 planned | 12,630 synthesized, 18,580 placed in the final layout; 12,523 synthesized at the head | `lay3`, 33015d9; 0755cd2 |
| slice outline | 52% utilization, at most 20,700 um2 | 140.4 um square (19,712 um2); 53.8% final | `lay3`, 904d631 (`check-physical`) |
| top outline | channels at most 12 um, at most 131,000 um2 | 209.52 x 595.89 um (124,850 um2), channels 9.98 um | `lay3`; channels as in `clean_24499c7` |
| SLVT share | at most 35% | slice 12.2%, top 6.2% of final cells | `check-physical` in `lay3` |
| scan chains | 4 per slice, 4 + 1 at the top | all 21 top chains and the slices' 4 shift clean on the final netlists, 24,082 scan flops with 246 spares; each slice chain ends on an ungated flop | `check-scan` in `lay3` |
| setup, routed | met | slice +2.0 ps, top −24.7 ps (by the slices' views); flat +4.3 ps in `func`, −535.4 ps in `shift` | `lay3` |
| hold, routed | met | slice −0.8 ps, top +2.6 ps; flat +3.2 ps in `func` and `shift` | `lay3` |
| slew | at most 320 ps; slice input pins at most 60 ps | sign-off's electrical check passes at both levels | `lay3` |
| slices' registers against the top's | within 60 ps | −1.7 to +10.4 ps at SS, +26.8 to +50.2 ps at FF | `lay3` (flat) |
| clocks | port register skew at most 42 ps, clock pin slew at most 60 ps | sign-off's clocks check passes at both levels; its port skew figure is 38.0 ps for the slice and 50.1 ps for the top. Slice clock pin slew at most 54.1 ps at TT (`check-physical`) | `lay3` |
| routing, DRC, LVS | no violation | pass at both levels (DRC on 45 of 225 slice windows and 252 of 1,260 top windows) | `lay3` |
| power on the workload | | slice 28.99 mW, top 141.4 mW with its slices and SRAMs (estimates) | `lay3` |
| static IR drop | slice at most 1%, top at most 2% | slice 0.49%, top 1.67% (sign-off's worst figure) | `lay3` |
| four-state run | no control output unknown after reset | passes (Icarus 13), 0 unknown outputs | `check-fourstate` in `lay3` |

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
| `make final-comacchio_lb` | the top to GDS on the slice's views, through its two ECO rounds on the routed database, the slow-wire stage, the channel repeaters, the port-register clock gates and hold on the slices' outputs |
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

- No layout of the head is signed off at both levels (Status). The slice of
  904d631 misses hold at FF by 0.8 ps on two endpoints from
  `map_prev_blade[6]`; the threshold stage, which only swaps flavors, left
  −0.5 ps there, and no later stage adds a hold buffer
  (`runs/repair_layouts.rst`).
- The slice ECO sets the input registers' clock leaves on the wires of the
  first route and then routes the whole slice again, which moves the clock
  wires: in the slice of 904d631 `input_clock_0`, delayed for 12 ps before
  the mean, came 41 ps before it by the flow's measure after the new route.
  Sign-off's port register skew passed there.
- The tree builder can hang a register directly on a trunk net: in the slice
  of 3037165, `rsp_blade[5]` sat 68 um from its BUFx12f and broke the clock
  pin slew limit (76.9 ps at TT). Nothing in the flow prevents it.
- `scan_en` is slow: at the top it runs through a chain of about 60
  placed buffers (4.1 ns to `u_slice0/scan_en` in `lay3`, 1.9 ns more
  inside the slice), and flat timing in `shift` at SS misses the 10 ns bound by 535.4 ps at
  the slices' clock gates, while each level's sign-off passes with the
  whole period past its own input delay.
- Flat timing fails in `func` on `check_setup`: `hresetn` and `rst_n`
  carry no input delay (the SDC bounds them with `set_max_delay` alone),
  and 23 endpoints are unconstrained, the two reset synchronizers' first
  stages and 21 scan inputs (the same four flops in each slice and five top
  flops). Flat timing fails on any `check_setup` line since fcdb39f, and
  these lines have not been looked into.
- The top of 33015d9 misses setup by 24.7 ps from
  `u_map_path.map_cur_blade[5]` to `u_slice0` by the slices' views (15.8 ps
  at `[4]` in the trial of 543bd53), where flat timing reads +4.3 ps at SS
  for the assembly. The top's flow holds each
  whole slice port path to 715 ps with the slice's views, not its own 440 ps
  share; only flat timing judges the share (`runs/share_r1.rst`,
  `runs/share_r2.rst`).
- Mutants: the top's mutation check (with the block's bench) leaves four
  of its mutants in slice logic alive (0, 3, 22 and 26 of its draw) and top
  mutants 93 and 96, within the bars (CI on 543bd53).
  Mutant 96 (a counter's high bit) first differs after 67 million learns;
  mutant 93 is argued equivalent at the ports without a proof
  (`runs/bench_top_resets.rst`). The slice's own check, with its bench,
  killed every drawn mutant in the slice sign-offs of the trials.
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
  build; the layouts above are trials.
