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

The routed top (209.5 x 595.9 um, run `top_r1`, final stage at commit
bb8271e) with its four slices in one column, the header and map path in the
west strip and the return merge in the east strip; and the routed slice
(140.4 um square, runs `route_r5` and `eco_r1`, commit 8070957) with its four
table SRAMs along the north edge.

**Status.** Not signed off. The RTL is frozen at commit 8070957. Both levels
are routed to GDS with designed clock trees and run through the full sign-off
command. The slice passes 25 checks, among them DRC, LVS, routing,
equivalence, crossings, gate-level simulation, coverage, mutants and IR drop,
and stands open on slack (−11.5 ps setup on input paths, −1.0 ps hold on one
scan path) and on the slew of three pins. The top's full sign-off run passes 21 checks, among them LVS, DRC on the windows drawn, equivalence, gate-level simulation, coverage, mutants and power, and misses slack, clock skew and slew, electrical slew, routing (2 markers), structure, crossings and IR drop (6.3% against 2%). The open items are in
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
| mutants | 85% general, 70% control | top 30/30 and 16/20; slice 27/30 and 18/20 | sign-off mutants, 8070957 |
| slice cells | about 24,000 | 23,957 synthesized (`STASH_DEPTH` 21) | `route_r5`, 7aba0aa |
| top cells | about 16,000 | 12,603 synthesized | `top_r1`, 7aba0aa |
| slice outline | near square, 52% utilization | 140.4 um square; 51.6% placed, 55.2% final | `route_r5`, `eco_r1`, 8070957 |
| top outline | rectangle, channels at most 12 um | 209.52 x 595.89 um, channels 9.98 um | `top_r1`, 7aba0aa |
| SLVT share | at most 35% | slice 12.0% of final cells; top 4.4% of final cells | `check-physical`, bb8271e |
| scan chains | 4 per slice, 4 + 1 at the top | slice 1,261 to 1,262 flops a chain, all shifted clean; top 4 chains of 818 to 819 on `clk` and 119 on `hclk`; all 21 top chains, 23,572 flops with the slices', shifted clean | `check-scan`, bb8271e |
| slice SRAM clocks | about 60 ps before the registers' mean | 54 to 73 ps | `route_r5`, 7aba0aa |
| slices' registers against the top's mean | within 60 ps | 19 to 52 ps early at SS, 1 ps late to 25 ps early at FF (flat); −12.6 to +6.3 ps in the flow's tree stage | `flat_r1`, bb8271e; `top_r1`, 7aba0aa |
| slice routing | no violation | 0 router violations; DRC, LVS and routing pass | `signoff_r6`, 8070957 |
| top routing | no violation | 2 M4 spacing markers where the map SRAMs abut; DRC passes on the windows drawn | `signoff_top_r1`, bb8271e |
| slice setup, routed | met | −11.5 ps, 32 endpoints (sign-off) | `signoff_r6`, 8070957 |
| slice hold, routed | met | −1.0 ps, 1 endpoint (sign-off) | `signoff_r6`, 8070957 |
| top setup and hold, routed | met | setup −87.1 ps at SS (7 endpoints), hold −7.4 ps at FF (26 endpoints), −41.7 ps in shift (sign-off) | `signoff_top_r1`, bb8271e |
| flat timing | closes at both corners in every mode | does not close: `func` setup −2.4 ps (inside the top), hold −17.0 ps at FF (slices' `rsp_valid` into the top), 11 slice outputs over the 440 ps outside budget; slices' registers 19 to 52 ps before the top's mean at SS | `flat_r1`, bb8271e |
| power on the workload | | slice 28.4 mW, top level 139.0 mW with 132.5 mW in its SRAMs (estimates) | `signoff_r6`, `signoff_top_r1` |
| static IR drop | slice at most 1%, top at most 2% | slice 0.50% (VDD), 0.48% (VSS); top 6.30% (VDD) and 6.43% (VSS), at the south slice | `signoff_r6`, `signoff_top_r1` |
| four-state run | no control output unknown after reset | passes (Icarus 13, 433 `clk` cycles) | `check-fourstate`, 8070957 |
| sign-off | SIGNOFF PASS at both levels | slice OPEN (slack, electrical); top FAIL | `signoff_r6`, `signoff_top_r1` |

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
- The top (`signoff/pending`): setup −87.1 ps from `u_slice3`'s event outputs
  across the die to the counters; hold −7.4 ps at FF and −41.7 ps in shift;
  port register skew up to 73.5 ps against 42 ps; clock pin slew up to 194 ps
  behind the dispatcher's clock gates; 31 to 60 pins over the slew limit; two
  M4 spacing markers at the abutting map SRAMs; 100 unread inputs and 16 scan
  pass-through paths not yet listed in the configuration; static IR drop of
  6.30% (VDD) and 6.43% (VSS) against the top's 2% share, worst at the south
  slice, so the 1% and 2% split does not hold at the top.
- Flat timing does not close (`runs/flat_r1.rst`): hold −17.0 ps on the
  slices' `rsp_valid` and `rsp_hit` into the top, setup −2.4 ps inside the
  top, and 11 slice outputs over the 440 ps outside budget, ten of them on
  `u_slice3`.
- The top was placed and routed on the views of the slice before its ECO
  (`route_r5`), and only its final stage ran on the ECO'd slice. A build from
  a clean checkout redoes the top from its floorplan on the new views; that
  build has not run.
- The top's ECO run stopped in incremental global routing after 28 minutes,
  so its final database is the detailed route unchanged.
- The clock trees are long: the slice's registers sit 363 ps behind its pin
  and the top's 616 to 660 ps behind `clk`, so every port register needs tens
  of picoseconds of hold buffering against the 5% derates. Moving the port
  registers to the mean arrival, and a slice tree without the five delay
  buffers at its root, are the next steps.
- The slice ends at 55.2% utilization against the planned 52% (the project's
  own check allows 3 points and fails), mostly from 4,600 hold buffers.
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
