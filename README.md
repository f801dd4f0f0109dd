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

The routed top (209.5 x 595.9 um, run `top_r2`, commit 117f020) with its
four slices in one column, the header and map path in the west strip and the
return merge in the east strip; and the routed slice
(140.4 um square, runs `route_r5` and `eco_r1`, commit 8070957) with its four
table SRAMs along the north edge.

**Status.** Not signed off. The RTL was frozen at commit 8070957 and changed
once since, with its reason (`doc/spec.rst`, RTL freeze). Both levels are
routed to GDS with designed clock trees. The slice's full sign-off run passes
25 checks, among them DRC, LVS, routing, equivalence, crossings, gate-level
simulation, coverage, mutants and IR drop, and stands open on slack (−11.5 ps
setup on input paths, −1.0 ps hold on one scan path) and on the slew of three
pins. The top, rebuilt from synthesis on the slice's final views (`top_r2`),
passes every check that its sign-off runs made but three: among them LVS,
DRC, routing (no marker), IR drop (1.64% against its 2%), structure, crossings,
equivalence, gate-level simulation, bench and coverage; it misses slack
(−128.8 ps setup on the core reset to the counters, −40.0 ps hold), port
register skew and clock pin slew, and electrical slew. Mutants were not run
on the rebuilt top (they passed on its RTL); DRC passed in a run of its own
on the 252 windows drawn (`runs/top_r2.rst`). The open items are in
`signoff/pending` and at the end of this file.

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
| SLVT share | at most 35% | slice 12.0% of final cells; top 4.2% of final cells | `check-physical`, bb8271e (slice), 117f020 (top) |
| scan chains | 4 per slice, 4 + 1 at the top | slice 1,261 to 1,262 flops a chain, all shifted clean; top 4 chains of 819 to 820 on `clk` and 119 on `hclk`; all 21 top chains, 23,576 flops with the slices', shifted clean | `check-scan`, bb8271e (slice), 117f020 (top) |
| slice SRAM clocks | about 60 ps before the registers' mean | 54 to 73 ps | `route_r5`, 7aba0aa |
| slices' registers against the top's mean | within 60 ps | 13 to 32 ps early at SS, 0 to 20 ps early at FF (flat); −13.8 to +5.2 ps in the flow's tree stage | `flat_r2`, `top_r2`, 117f020 |
| slice routing | no violation | 0 router violations; DRC, LVS and routing pass | `signoff_r6`, 8070957 |
| top routing | no violation | 0 router violations; routing, LVS and DRC (on the 252 windows drawn) pass | `signoff_top_r2`, 117f020 |
| slice setup, routed | met | −11.5 ps, 32 endpoints (sign-off) | `signoff_r6`, 8070957 |
| slice hold, routed | met | −1.0 ps, 1 endpoint (sign-off) | `signoff_r6`, 8070957 |
| top setup and hold, routed | met | setup −128.8 ps at SS (16 endpoints, core reset to the counters), hold −40.0 ps at FF (33 endpoints), −26.5 ps in shift (sign-off) | `signoff_top_r2`, 117f020 |
| flat timing | closes at both corners in every mode | does not close: `func` setup −127.9 ps (the top's reset paths), hold −67.2 ps at FF (`u_slice2/rsp_hit` into the top), 7 slice event outputs over the 440 ps outside budget; slices' registers 13 to 32 ps before the top's mean at SS | `flat_r2`, 117f020 |
| power on the workload | | slice 28.4 mW, top level 139.2 mW with 132.5 mW in its macros (estimates) | `signoff_r6`, `signoff_top_r2` |
| static IR drop | slice at most 1%, top at most 2% | slice 0.50% (VDD), 0.48% (VSS); top 1.51% (VDD) and 1.64% (VSS), at the south slice | `signoff_r6`, `signoff_top_r2` |
| four-state run | no control output unknown after reset | passes (Icarus 13, 433 `clk` cycles) | `check-fourstate`, 8070957 and bc2c44d |
| sign-off | SIGNOFF PASS at both levels | slice OPEN (slack, electrical); top: slack, clocks and electrical open, every other check run passes | `signoff_r6`, `signoff_top_r2` |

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
| `make final-lb_slice`, `make abstract-lb_slice` | the slice to GDS through its ECO stage, and its LEF and Liberty views |
| `make final-comacchio_lb` | the top to GDS on the slice's views |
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

- The slice (`signoff/pending`): setup −11.5 ps on 32 input paths into port
  registers that the tree clocks up to 59 ps early, hold −1.0 ps on one scan
  path, three pins at up to 348 ps of slew.
- The top (`signoff/pending`, run `top_r2`): setup −128.8 ps on the core
  reset from the reset synchronizer across the die to the counters, paths
  that met at global route (+8.3 ps) and lost it on the extracted wires of
  two long buffered nets; hold −40.0 ps at FF on 33 endpoints, the worst a
  scan path inside `u_return` between registers clocked 107 ps apart, and −26.5 ps in shift from
  `scan_in[19]`; port register skew up to 84.5 ps against 42 ps (the result
  registers, which the tree stage had put within 20 ps on estimated wires);
  clock pin slew 92.8 ps against 60 ps on 11 pins; 47 pins over the slew
  limit at the inputs of repair's wire buffers. The top's ECO stage is still
  a copy (an incremental global route of the routed top stayed 28 minutes on
  one thread in `top_r1`), so nothing mends these on the routed database
  yet; a full reroute after repair, as the slice's ECO stage does, is the
  next step.
- Flat timing does not close (`runs/top_r2.rst`, flat_r2): setup −127.9 ps
  (the same reset paths), hold −67.2 ps at FF on the slices' `rsp_hit` and
  `rsp_valid` into the top, and the event outputs of `u_slice2` and
  `u_slice3` take up to 553 ps outside the slice against 440 ps.
- Detailed routing of the top took 29 iterations and 105 minutes to reach
  zero violations, against 49 minutes for `top_r1`: 4,121 hold buffers from
  the tree stage crowd the west strip beside the header pins. A hold margin
  of 20 ps at global route added 3,366 more there, and routing did not
  converge (stopped at 17,411 violations); the margin stays at 10 ps.
- The clock trees are long: the slice's registers sit 363 ps behind its pin
  and the top's about 600 ps behind `clk`, so every port register needs tens
  of picoseconds of hold buffering against the 5% derates. A slice tree
  without the five delay buffers at its root is the next step there.
- The slice ends at 55.2% utilization against the planned 52% (the project's
  own check allows 3 points and fails), mostly from 4,600 hold buffers.
- The slice's stage stamps predate an edit of the shared tree stage
  (5822c73) that removed code no level reaches, so a rebuild reruns the
  slice from its tree stage; the rebuilt top ran with the slice's stages
  held (`-o abstract-lb_slice`).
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
