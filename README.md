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

![Routed top](runs/comacchio_lb_final.png) ![Routed slice](runs/lb_slice_final.png)

The routed top (209.5 x 595.9 um, run `top_r5`, commit 8f44022) with its
four slices in one column, the header and map path in the west strip and the
return merge in the east strip; and the routed slice
(140.4 um square, runs `route_r5`, `eco_r1` and `slice_r8`, commit 0a44f27)
with its four table SRAMs along the north edge.

**Status.** Both levels are signed off: `signoff run` gives SIGNOFF PASS for
the slice (27 checks, `signoff_r8`, commit 0a44f27) and for the top
(29 checks, among them `levels` on the slice's report, `signoff_top_r5`,
commit 8f44022), with `signoff/pending` empty, and the project's flat timing of
the assembly closes in both modes at both corners (`flat_r5`). The RTL was
frozen at commit 8070957 and changed once since, with its reason
(`doc/spec.rst`, RTL freeze). Both levels are routed to GDS with designed
clock trees. The last misses closed on the routed databases: the slice by
threshold swaps and one net routed again (`runs/slice_r8.rst`), the top by
its slow nets on M6 and M7, hold repair in shift mode and two repeaters at
the channels' mouths (`runs/top_r4.rst`), and by hold buffers on the paths
from the slices' outputs, which the slices' timing views had hidden from the
top's timing and flat timing showed (`runs/top_r5.rst`).

## Targets and results

Timing is at SS (0.63 V, 100 C) with 5% derates, 10% on the SRAMs and the
specification's uncertainty; hold at FF. SRAM-dependent figures rest on the
SRAM's typical-only model and are estimates.

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput | 1,190 Mpps | 1,190.5 Mpps (bench `workload`) | `signoff_r6`, 8070957 |
| latency | fixed, at most 18 cycles | 11 cycles in every run | `signoff_r6`, 8070957 |
| bench | every run passes | 12 of 12 runs pass, 8.1 s in all | `tb/run.sh`, 8070957 |
| coverage | 90% lines and branches | top 99.1% and 98.5%; slice 98.2% and 96.7% | sign-off coverage, 8070957 |
| mutants | 85% general, 70% control | top 30/30 and 16/20; slice 27/30 and 18/20 | sign-off mutants, 8070957; top again on the changed RTL (`rtl_ready`, bc2c44d) |
| slice cells | about 24,000 | 23,957 synthesized (`STASH_DEPTH` 21) | `route_r5`, 7aba0aa |
| top cells | about 16,000 | 12,685 synthesized | `top_r2`, 117f020 |
| slice outline | near square, 52% utilization | 140.4 um square; 51.6% placed, 55.2% final | `route_r5`, `eco_r1`, 8070957 |
| top outline | rectangle, channels at most 12 um | 209.52 x 595.89 um, channels 9.98 um, map SRAMs 1.152 um apart | `top_r2`, 117f020 |
| SLVT share | at most 35% | slice 12.0% of final cells; top 4.3% of final cells | `check-physical`, 0a44f27 |
| scan chains | 4 per slice, 4 + 1 at the top | slice 1,261 to 1,262 flops a chain, all shifted clean; top 4 chains of 819 to 820 on `clk` and 119 on `hclk`; all 21 top chains, 23,576 flops with the slices', shifted clean | `check-scan`, 0a44f27 |
| slice SRAM clocks | about 60 ps before the registers' mean | 54 to 73 ps | `route_r5`, 7aba0aa |
| slices' registers against the top's mean | within 60 ps | 11 to 25 ps early at SS, 8 ps early to 1 ps late at FF (flat) | `flat_r5`, 8f44022 |
| slice routing | no violation | 0 router violations; DRC, LVS and routing pass | `signoff_r8`, 0a44f27 |
| top routing | no violation | 0 router violations; routing, LVS and DRC pass | `signoff_top_r5`, 8f44022 |
| slice setup, routed | met | +5.2 ps at SS (sign-off) | `signoff_r8`, 0a44f27 |
| slice hold, routed | met | +2.4 ps at FF, both modes (sign-off) | `signoff_r8`, 0a44f27 |
| slice slew, routed | at most 320 ps | worst 306.7 ps (FF) | `signoff_r8`, 0a44f27 |
| top setup and hold, routed | met | setup +2.0 ps at SS; hold +4.7 ps at FF in both modes (sign-off, slices through their views) | `signoff_top_r5`, 8f44022 |
| top slew, routed | at most 320 ps | worst 305.2 ps (SS) | `signoff_top_r5`, 8f44022 |
| top clocks, routed | port register skew at most 42 ps, clock pin slew at most 60 ps (sign-off's bars) | port register skew 28.0 ps (SS), 14.8 ps (TT), 23.5 ps (FF); clock pin slew 55.4 ps at TT | `signoff_top_r5`, 8f44022 |
| flat timing | closes at both corners in every mode | closes: `func` setup +2.0 ps at SS, hold +0.3 ps at FF; `shift` hold +1.2 ps at FF and +28.4 ps at SS; every slice port path within its budgets (was hold −10.1 ps at FF on slice outputs in `flat_r4`) | `flat_r5`, 8f44022 |
| power on the workload | | slice 28.4 mW, top level 139.3 mW with its macros (estimates) | `signoff_r8`, `signoff_top_r5` |
| static IR drop | slice at most 1%, top at most 2% | slice 0.50% (VDD), 0.48% (VSS); top 1.51% (VDD) and 1.64% (VSS), at the south slice | `signoff_r8`, `signoff_top_r5` |
| four-state run | no control output unknown after reset | passes (Icarus 13, 433 `clk` cycles) | `check-fourstate`, 8070957 and bc2c44d |
| sign-off | SIGNOFF PASS at both levels | SIGNOFF PASS: slice 27 checks, top 29 checks (`levels` on the slice's PASS); figures recorded in `runs/signoff.csv` by the same runs (`--record`) | `signoff_r8` (0a44f27), `signoff_top_r5` (8f44022) |

The runs are listed in [runs/README.rst](runs/README.rst), each with a short
record.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what it
needs. It runs the model's tests, the bench, coverage and the mutation check through
the sign-off command at both levels (`signoff run ... --only
lock,design,bench,coverage,mutants`), the slice through global placement with its
constraint, macro and supply checks, the floorplan and scan check (also on a
database with a pin moved, which it must reject), and `signoff run --early`
at both levels. It takes about 30 minutes.

| target | result |
|---|---|
| `make final-lb_slice`, `make abstract-lb_slice` | the slice to GDS through its ECO and threshold-swap stages, and its LEF and Liberty views |
| `make final-comacchio_lb` | the top to GDS on the slice's views, through its two ECO rounds on the routed database, the slow-wire stage, the channel repeaters and hold on the slices' outputs |
| `make signoff` | both levels to GDS, the sign-off command at both, and the project's own checks |
| `make flat-timing` | flat timing of the top with the four slices, SS and FF, `func` and `shift` |
| `make check-scan-LEVEL`, `check-fourstate`, `check-physical-LEVEL`, `check-cases` | scan shift simulation, four-state run, utilization, SLVT share, skew and clock slew, and each check on its bad input |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in `build/handoff` |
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

- The slices' timing views carry one delay per arc, near the slice's latest
  path, so the top's own timing and sign-off's, which read them, see data
  from a slice late and can pass hold on its outputs that flat timing
  misses: 10.1 ps on five paths in `flat_r4`. The top's hold stage now times
  the slices' arcs early (0.80) in its own session and repaired those paths;
  flat timing is the check that shows such misses (`runs/top_r5.rst`).
  Views written from the slice's earliest paths would serve the top's hold
  directly.
- The slice's and the top's ECO stages (`flow/scripts/eco.tcl`,
  `flow/comacchio_lb/eco.tcl`) read the constraints before the extracted
  wires, so their input and output budgets hang from another register than
  sign-off's (`at_mean_arrival`), which moved the slice's worst setup by
  5.7 ps (`runs/slice_r8.rst`). The stages added in this round read the
  wires first.
- Detailed routing of the top took 29 iterations and 105 minutes to reach
  zero violations in `top_r2`, against 49 minutes for `top_r1`: 4,121 hold
  buffers from the tree stage crowd the west strip beside the header pins. A
  hold margin of 20 ps at global route added 3,366 more there, and routing
  did not converge (stopped at 17,411 violations); the margin stays at
  10 ps. The ECO's reroutes, with resistance-aware global routes, took 7 to
  9 iterations and 16 to 18 minutes each.
- The clock trees are long: the slice's registers sit 363 ps behind its pin
  and the top's about 600 ps behind `clk`, so every port register needs tens
  of picoseconds of hold buffering against the 5% derates. A slice tree
  without the five delay buffers at its root is the next step there.
- The slice ends at 55.2% utilization against the planned 52% (the project's
  own check allows 3 points and fails), mostly from 4,600 hold buffers.
- The slice's stage stamps predate an edit of the shared tree stage
  (5822c73) that removed code no level reaches, and one of the final stage
  (fe65abd) that names its input database, so a rebuild reruns the slice
  from its tree stage; the top ran with the slice's stages held (`-o
  abstract-lb_slice`), and the slice's threshold-swap stage with its ECO
  stage held (`-o eco-lb_slice`). The steps those three stages share moved
  into `flow/comacchio_lb/eco_procs.tcl` after sign-off, so their stamps
  predate the committed scripts; the hold stage, run again with them in a
  scratch folder, wrote the same database (`runs/top_r5.rst`). The top's
  slow-wire, repeater and hold stages ran with its ECO rounds held (`-o eco1-comacchio_lb`, `-o
  eco-comacchio_lb`), whose stamps predate comment and refactoring edits
  of their scripts (`runs/top_r3.rst`). The top's slow-wire and repeater stages
  ran on the slice views of `eco_r1`, its hold stage and the sign-off on
  those of `slice_r8`, which differ in timing only.
- `make signoff` has not been run end to end from a clean checkout; its
  pieces ran one by one as recorded in `runs/`.
- The locked limits give `cells = 48000` for the slice and `32000` for the
  top, twice the requirements' estimates of 24,000 and 16,000. The size check
  passes against either.
- The project's physical check reads no arrival at the gated registers in
  shift mode, since OpenSTA passes no edge through a clock gate with its test
  enable held at 1; it reports their slew only.
- Mutant survivors: at the top, a walk into a freed row (92), a repeated map
  request (93), a counter's high bit (96) and a carry read (105); in the
  slice, the head mask reset (11), the move count (19), one used-bit lane
  (31) and the two-cycle hold of a written entry (94, 103). Each is noted as
  a weak test or as equivalent at the ports; both levels meet the bars.
