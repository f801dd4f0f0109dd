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

The routed top of the clean build (209.5 x 595.9 um, commit 24499c7): four
slices in one column, the header and map path in the west strip, the return
merge in the east strip.

## Status

At 24499c7, one `make signoff` on a fresh clone, begun with no build folder
and no stage held, gives SIGNOFF PASS at both levels, and the project's flat timing
of the assembly passes at SS and FF in `func` and `shift`
(`runs/clean_24499c7.rst`). The clone began at f5e4d3d and was moved to
24499c7, whose only flow change is the top's hold stage, before that stage
started, so every stage ran with the files of 24499c7. The same run passes
every project check: flat timing and its case, scan shift through every
chain at both levels, the four-state run, the physical checks of both
levels, the check cases, and both levels' views at SS, TT and FF against
their databases, with that check's case. `make handoff` passes on the same
build.

**The head has moved on from that build.** Four changes for the next
release rerun both levels: shorter clock trees (`runs/tree_r1.rst`), spare
cells at both levels (`runs/spares_r1.rst`), the extracted wires read for
each corner in every stage (`runs/corners_r1.rst`), and the top's sign-off
reading the slices' early views at FF. No clean build has been made with
them, so the figures below are still those of 24499c7 unless a row names a
trial. A trial build of 7eddcd4 (`runs/trial_7eddcd4.rst`) raised the
slice's clock group on the workload from 1.20 to 2.15 mW, since its balance
chains of BUFx12f sat ahead of the gates and switched every cycle, and
failed the slice's port-register skew. The head (`runs/tree_r2.rst`)
balances with chains of delay cells that end in one BUFx12f tap, leaves the
register tree's trunk out of the taps, and repairs hold in two passes, the
first with the HB2xp67 delay cell. A trial build of bf0b166
(`runs/trial_bf0b166.rst`) took the slice through sign-off: 27 checks pass,
port-register skew 39.6 ps at SS, setup +5.3 ps and hold +5.6 ps, registers
288.0 ps behind the pin at SS (366.1 ps in the clean build, 280 aimed at)
and 187.6 ps at FF, 823 hold cells (1,092) and 26,247 cells. It fails
`record` on power: 29.03 against 28.36 mW, with the clock group at 1.82 mW
(1.20) and the combinational group at 0.732 mW (0.751). On the same flow
the top, run on the older slice views, reached global route with setup
−12.2 ps, hold +9.2 ps and 2,126 hold cells (3,234 in the trial of
7eddcd4), and routed with no violation.

**Release 1.1 is not made.** The clean build of 4b73899
(`runs/clean_4b73899.rst`), begun for it with no build folder, signed off
the slice with the figures of the trial of bf0b166 and stopped in the top's
global route, where `repair_design` put a repeater in a channel without
rows. 5190de9 legalizes such a repeater again with a wider search, and
6d5fdcd takes out the buffers that the port register stage leaves driving
nothing. On that build's slice the top then ran to GDS with the head's flow
(`runs/trial_5190de9.rst`): `clk` insertion 419.4 ps at SS and 237.4 ps at
FF by sign-off (607.4 and 331.5 ps in the clean build of 24499c7), 2,642
hold cells (3,888), setup +4.0 ps and hold +4.3 ps at the top. Its sign-off
fails on one port register 62.6 ps before the mean (42 allowed) and on
56.5 ps of slew at `u_slice2/clk` (50 allowed), and flat timing fails
(setup −25.6 ps at SS, hold −2.8 ps at FF), with eleven slice port paths
over their 440 ps share and the slices' registers up to 67.5 ps after the
top's mean at FF.

The next trial, of 4536938 on the same slice (`runs/trial_4536938.rst`),
balances the slices against the top's mean on the extracted wires in the
ECO rounds, keeps the pin's SLVT repeater driving each slice's clock line,
and gives early port registers delay buffers. Its sign-off passes the
clock and electrical checks (port register skew 26.3 ps, insertion 444.6 ps
at SS and 252.2 ps at FF) and fails setup by 4.5 ps at `res_valid` and
shift-mode hold by 20.6 ps at `hresetn`. Flat timing puts the slices within
8 ps of the top's mean at SS and passes hold at FF (+5.6 ps), and fails
setup at SS (−8.5 ps, `res_valid`), shift hold (`hresetn`) and six slice
port paths over their share. The fixes for `res_valid`, `hresetn` and two
faults of the second ECO round (bf1b561, 68f0e0f, 4db4783) have not run
through a trial, nor has the budget view at 210 ps past the hold stage.
These must pass before a clean build of the head can make the release.

**Release 1.0** is the earlier clean build of c83fdf2, at commit 6e4d39f
(`runs/clean_c83fdf2.rst`). On a clean checkout of 6e4d39f with that build
folder, `signoff run signoff/lb_slice.toml --release` gives SIGNOFF PASS (28
checks) and `signoff run signoff/comacchio_lb.toml --release` gives SIGNOFF
PASS (29 checks), with `signoff/pending` empty, and `make handoff` collects
the hand-off views in `build/handoff`. The clean build of 24499c7 differs
from it in the top's hold stage alone: 52 buffers where release 1.0 has 16, and hold at FF of
+6.0 ps at the top and +4.3 ps flat, against +2.3 ps. No `--release` run has
been made since. `runs/releases.rst` lists the releases' figures.

### Exit criteria

| criterion | status | run, commit |
|---|---|---|
| 1. SIGNOFF PASS at both levels and flat timing closed at both corners in every mode, from one `make signoff` on a clean checkout | met: SIGNOFF PASS at both levels; flat setup +5.8 ps at SS and hold +4.3 ps at FF in `func`, +402.3 and +6.9 ps in `shift`, from one `make signoff` begun with no build folder | `clean_24499c7`, 24499c7 |
| 2. every slice port path listed with its slack against its budget and flat, none that passes its budget failing flat | met: 676 timed slice port paths listed (`make flat-timing`), none over its budget and none failing flat; the nearest are 439 ps outside (`cfg_*`, budget 440) and 192 ps inside (`req_key[40]`, budget 250) | `clean_24499c7`, 24499c7 |
| 3. `workload` at least 1,190 Mpps at the fixed latency; `weight_change` keeps sessions opened before the change on their previous blade | 1,190.5 Mpps at 11 cycles in every run; `weight_change: 933 packets of 120 sessions opened before the change, 933 on their previous blade, 0 elsewhere` (no packet is in flight across the swap in this run) | `tb/run.sh`, a1c88f2; sign-off's bench check in `clean_24499c7` |

## Targets and results

Timing is at SS (0.63 V, 100 C) with 5% derates, 10% on the SRAMs and the
specification's uncertainty; hold at FF. SRAM-dependent figures (power, IR
drop, SRAM clock arrivals) rest on the SRAM's typical-only model and are
estimates. Unless the row names another run, the figures come from the clean
build of 24499c7 (`runs/clean_24499c7.rst`) and its sign-off runs, whose
figures `runs/signoff.csv` holds.

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput | 1,190 Mpps | 1,190.5 Mpps (bench `workload`) | `tb/run.sh`, 4b08a5e; sign-off's bench, 24499c7 |
| latency | fixed, at most 18 cycles | 11 cycles in every run | `tb/run.sh`, 4b08a5e; sign-off's bench, 24499c7 |
| bench | every run passes, under 40 s | 12 of 12 runs pass, 9.6 s in all (`tb/run.sh`); sign-off's bench check passes at both levels | `tb/run.sh`, 4b08a5e; `clean_24499c7` |
| coverage | 90% lines and branches | top 99.1% and 98.5%; slice 99.0% and 97.5% (with its own bench) | `make ci` on a fresh clone of 63692c8; `clean_24499c7` |
| mutants | 85% general, 70% control | top 30/30 and 18/20 (survivors 93, argued equivalent, and 96); slice 30/30 and 20/20 with its own bench as an extra bench, 27/30 and 18/20 (90%) by the block's bench alone, which binds at a release | `make ci` on a fresh clone of 63692c8; `clean_24499c7` |
| slice cells | about 24,000 | 23,957 synthesized (`STASH_DEPTH` 21), 26,283 routed with 1,092 hold buffers | `route_r5`, 7aba0aa; `clean_24499c7` |
| top cells | 12,700 planned (16,000 estimated before synthesis) | 12,685 synthesized, 19,796 routed with 3,888 hold buffers | `clean_24499c7` |
| slice outline | 52% utilization, at most 20,700 um2 | 140.4 um square (19,712 um2); 53.5% final | `clean_24499c7` |
| top outline | channels at most 12 um, at most 131,000 um2 | 209.52 x 595.89 um (124,850 um2), channels 9.98 um | `clean_24499c7` |
| SLVT share | at most 35% | slice 13.9%, top 4.1% of final cells | `check-physical`, 24499c7 |
| scan chains | 4 per slice, 4 + 1 at the top | all 21 top chains and the slices' 4 shift clean; with the spares, 23,824 flops shift clean on the placed top and the slice after its tree (longest chain 1,275) | `check-scan`, 24499c7; `spares_r1` |
| setup, routed | met | slice +5.9 ps, top +5.8 ps; flat +5.8 ps | `clean_24499c7` |
| hold, routed | met | slice +3.7 ps, top +6.0 ps; flat +4.3 ps (`func`), +6.9 ps (`shift`) | `clean_24499c7` |
| slew | at most 320 ps; slice input pins at most 60 ps | slice 297.7 ps, top 309.8 ps (FF); slice input pins at most 58.2 ps (SS) | `clean_24499c7` |
| slices' registers against the top's | within 60 ps | -15.8 to +7.1 ps at SS, +7.0 to +11.7 ps at FF | `clean_24499c7` (flat) |
| top clocks | port register skew at most 42 ps, clock pin slew at most 60 ps | port register skew 27.1 ps (SS), 14.0 ps (TT), 28.1 ps (FF); clock pin slew at most 51.5 ps at TT. Slice 28.9 ps and 46.8 ps | `clean_24499c7` |
| routing, DRC, LVS | no violation | pass at both levels (DRC on 45 of 225 slice windows and 252 of 1,260 top windows) | `clean_24499c7` |
| power on the workload | | slice 28.4 mW, top 139.0 mW with its slices and SRAMs (estimates) | `clean_24499c7` |
| static IR drop | slice at most 1%, top at most 2% | slice 0.50% and 0.49%, top 1.51% and 1.64% (VDD and VSS) | `clean_24499c7` |
| four-state run | no control output unknown after reset | passes (Icarus 13) | `check-fourstate`, 24499c7 |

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

- Hold cells: the clean build carries 1,092 in the slice and 3,888 at the
  top, against the 600 and 2,000 that the next release aims at. With the
  HB2xp67 pass the slice ends at 823 (154 on the request inputs, 409 on
  other register inputs, 215 on scan paths), and the top in the trial of
  5190de9 at 2,642 (826 on header inputs, 1,582 on other register inputs).
  The count falls mostly because each cell gives twice the delay, not
  because less delay is needed (`runs/tree_r2.rst`,
  `runs/trial_bf0b166.rst`, `runs/trial_5190de9.rst`).
- In the trial of 4536938 the top fails sign-off's setup at `res_valid`
  (−4.5 ps) and shift hold at `hresetn` (−20.6 ps), and flat timing fails
  on those and on six slice port paths over the 440 ps share; the fixes
  after it have not run through (`runs/trial_4536938.rst`).
- In the trial of 5190de9 the top fails sign-off's port register skew
  (`u_return.res_hit`, 62.6 ps before the mean) and the slew at
  `u_slice2/clk` (56.5 ps), and flat timing (−25.6 ps setup, −2.8 ps hold),
  with the slices 21 to 68 ps after the top's mean. Its final stage also
  reads −11.7 ps on the enable of `u_header_in.g_quarter[0].u_gate.u_icg`,
  whose clock the port register stage moved about 22 ps earlier without
  timing the enable; sign-off's own gating check passes there.
- Clock power: on the workload the slice trial of bf0b166 reads 1.82 mW in
  the clock group, against 1.20 mW in the clean build; the BUFx12f chain
  ends and the gates' own SLVT buffers hold most of the difference. The
  combinational group is lower (0.732 against 0.751 mW). The top's groups
  have not been measured on a routed build of this flow.
- The slice's registers sit 288.0 ps behind its pin at SS in the trial of
  bf0b166 and the clean build of 4b73899, against the 280 ps aimed at.
- The top's flow holds each whole slice port path to 715 ps with the slice's
  views, not its own 440 ps share; only flat timing judges the share. In the
  clean build the nearest path stands at 438 ps outside (`evt_*`). Output
  and input delays on the slices' pins time the share at the inputs within
  a few ps but drop hold there, and read the outputs 21 to 66 ps optimistic
  (`runs/share_r1.rst`). A budget copy of the slice's slow view
  (`BUDGET_VIEW=1`, off by default) makes the top's 715 ps bound hold its
  own part, and at global route it took the trial's worst `cfg_*` and
  `evt_*` from 12 and 85 ps over the share to 92 and 11 ps inside it, by
  flat timing's split. The top's check then also carries 40 to 74 ps of
  clock variation at both ends that flat timing counts in the 125 ps margin,
  so the stage read −27.9 ps against it; nothing past global route has run
  with it (`runs/share_r2.rst`).
- Sign-off now gives the top's fast corner the slices' early views; on the
  clean build of 24499c7 its top hold at FF stays +6.0 ps.
- Mutant 96 (a counter's high bit) survives: it first differs after 67
  million learns. Mutant 93 is argued equivalent at the ports without a
  proof (`runs/bench_top_resets.rst`).
- The slice's stash picks its oldest entry with the head position after it
  has moved; read from the RTL, a lookup in that very cycle with two entries
  of one key could get the newer blade. No test covers it
  (`runs/bench_slice_mutants.rst`).
- The project's physical check judges the slices' registers against the
  top's mean only in `func` at SS; in the trial of 5190de9 it read
  −63.9 ps at FF without failing (`runs/trial_5190de9.rst`).
- The project's physical check reads no arrival at the gated registers in
  shift mode, since OpenSTA passes no edge through a clock gate with its test
  enable held at 1; it reports their slew only.
- Every stage that reads extracted wires now reads them for each corner
  (`read_extracted_wires` in `flow/scripts/procs.tcl`). Read once, they
  reached the slow corner alone, so hold repair at FF in the ECO stages
  before the top's hold stage worked on other wires. The clean build and the
  figures above predate the change (`runs/corners_r1.rst`).
- Release 1.0 (6e4d39f) predates the top's new hold stage and the changes
  above. Release 1.1 (shorter trees, fewer hold buffers, spare cells) has no
  clean build yet. The clean build of 4b73899 signed off the slice and
  stopped in the top's global-route stage on a repeater that
  `repair_design` put in a row-less channel (DPL-0036), which 5190de9
  legalizes again with a wider search (`runs/clean_4b73899.rst`).
- `make signoff` runs the slice's sign-off beside the top's stages and the
  top's beside the own checks. In the clean build of 4b73899 the slice's
  sign-off ran beside the top's stages and passed; the top's sign-off and
  the own checks beside it have not run on a finished top.
- The tree stage (`flow/scripts/cts.tcl`) keeps its own register clock
  mean beside `register_clock_mean`, and `scripts/check_views.tcl` reads the
  views with a Liberty loop of its own.
