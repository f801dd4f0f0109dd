#!/usr/bin/env python3
import argparse
import os
import random
import re
import subprocess
import sys
import time
from pathlib import Path

PHYSICAL_CELL = re.compile(r"^\s*(DECAP|FILLER|TAPCELL)\w*\s+\S+\s*\(\s*\)\s*;\s*$")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(")
SPARE_FLOP = re.compile(r"^spare_\d+_flop_\d+$")
MODULE = re.compile(r"^\s*module\s+(\w+)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+|logic\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;")

# The kit's clock gate is a statetable, which read_liberty leaves out.
# Test enable and enable are latched while the clock is low.
ICG_MODEL = """module {name} (input CLK, input ENA, input SE, output GCLK);
  reg enable_latched;
  always @(CLK or ENA or SE)
    if (!CLK) enable_latched <= ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
"""


class CheckError(Exception):
    pass


# Verilator builds with make, which must not inherit the calling make's flags
def run(command, log, timeout):
    environment = {name: value for name, value in os.environ.items()
                   if name not in ("MAKEFLAGS", "MAKELEVEL", "MFLAGS")}
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, env=environment)
    if result.returncode != 0:
        tail = Path(log).read_text(errors="replace").splitlines()[-15:]
        raise CheckError(f"{command[0]} exited with {result.returncode} (see {log}):\n" + "\n".join(tail))


# NETLISTS
def read_netlists(paths, work):
    modules = {}
    cleaned = []
    for path in paths:
        text = Path(path).read_text()
        lines = [line for line in text.splitlines() if not PHYSICAL_CELL.match(line)]
        current = None
        for line in lines:
            match = MODULE.match(line)
            if match:
                current = match.group(1)
                modules[current] = {"masters": {}, "ports": [], "spare_flops": 0}
                continue
            if current is None:
                continue
            if line.strip() == "endmodule":
                current = None
                continue
            match = PORT.match(line)
            if match:
                direction, msb, lsb, name = match.groups()
                width = abs(int(msb) - int(lsb)) + 1 if msb is not None else 1
                modules[current]["ports"].append((direction, name, width, msb, lsb))
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("module", "assign", "input", "output", "wire", "inout"):
                masters = modules[current]["masters"]
                masters[match.group(1)] = masters.get(match.group(1), 0) + 1
                if match.group(1).startswith("SDFH") and SPARE_FLOP.match(match.group(2)):
                    modules[current]["spare_flops"] += 1
        target = work / f"netlist_{len(cleaned)}.v"
        target.write_text("\n".join(lines) + "\n")
        cleaned.append(target)
    return modules, cleaned


def scan_flops(modules, name):
    total = 0
    for master, count in modules[name]["masters"].items():
        if master.startswith("SDFH"):
            total += count
        elif master in modules:
            total += count * scan_flops(modules, master)
    return total


def spare_flops(modules, name):
    total = modules[name]["spare_flops"]
    for master, count in modules[name]["masters"].items():
        if master in modules:
            total += count * spare_flops(modules, master)
    return total


def leaf_masters(modules, name, found):
    for master in modules[name]["masters"]:
        if master in modules:
            leaf_masters(modules, master, found)
        else:
            found.add(master)
    return found


# CELL MODELS
def cell_models(liberty, masters, work, timeout):
    script = "".join(f"read_liberty -ignore_miss_func {path}; " for path in liberty)
    script += f"write_verilog -noattr {work / 'liberty_cells.v'}"
    run(["yosys", "-q", "-p", script], work / "yosys.log", timeout)
    defined = set(re.findall(r"^module\s+(\w+)", (work / "liberty_cells.v").read_text(), re.M))

    gates = sorted(master for master in masters if master.startswith("ICG"))
    (work / "clock_gates.v").write_text("".join(ICG_MODEL.format(name=gate) for gate in gates))
    missing = sorted(masters - defined - set(gates) - {"fakeram_256x128"})
    if missing:
        raise CheckError("no simulation model for " + ", ".join(missing))
    return [work / "liberty_cells.v", work / "clock_gates.v"]


# STIMULUS
# Each chain gets its own sequence: a zero fill longer than any chain, a body
# of alternating bits, a walking one, a walking zero and random bits, then a
# second zero fill that pushes the body out. The body starts with a one, so
# the first change at the output gives the chain's length.
def stimulus(chains, fill, seed):
    sequences = []
    for chain in range(chains):
        generator = random.Random(seed * 1000 + chain)
        body = [1, 0] * 16
        for position in range(8):
            body += [1 if bit == position else 0 for bit in range(8)]
        for position in range(8):
            body += [0 if bit == position else 1 for bit in range(8)]
        body += [generator.randint(0, 1) for _ in range(192)]
        sequences.append([0] * fill + body + [0] * fill)
    return sequences


def testbench(top, ports, chains, cycles, path):
    clock_ports = {"clk", "hclk"}
    held = {"scan_en": 1, "test_mode": 1, "rst_n": 1, "hresetn": 1}
    lines = ["module scan_shift_tb;"]
    connections = []
    for direction, name, width, msb, lsb in ports:
        vector = f"[{msb}:{lsb}] " if msb is not None else ""
        lines.append(f"  logic {vector}{name};")
        connections.append(f"    .{name}({name})")
    names = {name for _, name, _, _, _ in ports}
    for required in ("scan_in", "scan_out", "scan_en", "clk"):
        if required not in names:
            raise CheckError(f"{top} has no port {required}")
    widths = {name: width for _, name, width, _, _ in ports}
    if widths["scan_in"] != chains or widths["scan_out"] != chains:
        raise CheckError(f"{top} has {widths['scan_in']} scan_in and {widths['scan_out']} scan_out ports, "
                         f"expected {chains} of each")

    lines.append(f"  logic [{chains - 1}:0] stimulus [0:{cycles - 1}];")
    lines.append(f"  {top} dut (\n" + ",\n".join(connections) + "\n  );")
    lines.append("  initial begin")
    lines.append('    $readmemb("stimulus.txt", stimulus);')
    for direction, name, width, _, _ in ports:
        if direction != "input" or name == "scan_in":
            continue
        value = 0 if name in clock_ports else held.get(name, 0)
        lines.append(f"    {name} = {width}'d{value};")
    lines.append(f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin")
    lines.append("      scan_in = stimulus[cycle];")
    lines.append("      #5;")
    for name in clock_ports & names:
        lines.append(f'      if (!$test$plusargs("hold_{name}")) {name} = 1\'b1;')
    lines.append("      #5;")
    for name in clock_ports & names:
        lines.append(f"      {name} = 1'b0;")
    lines.append('      $display("O %b", scan_out);')
    lines.append("    end")
    lines.append('    $display("SHIFT DONE");')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


# CHAIN ANALYSIS
def analyse(sequences, outputs, fill, total):
    results = []
    for chain, sequence in enumerate(sequences):
        observed = [int(line[-1 - chain]) for line in outputs]
        steady = observed[fill - 1]
        if any(bit != steady for bit in observed[total:fill]):
            results.append({"chain": chain, "error": "output not steady after the zero fill"})
            continue
        first = next((cycle for cycle in range(fill, len(observed)) if observed[cycle] != steady), None)
        if first is None:
            results.append({"chain": chain, "error": "the pattern never emerged"})
            continue
        length = first - fill + 1
        if length > total:
            results.append({"chain": chain, "error": f"first change after {length} cycles, more than the scan flops"})
            continue
        mismatches = sum(
            1 for cycle in range(length - 1, len(observed))
            if observed[cycle] != sequence[cycle - length + 1] ^ steady)
        results.append({"chain": chain, "length": length, "inverting": steady,
                        "mismatches": mismatches, "checked": len(observed) - length + 1})
    return results


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a layout netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--netlist", action="append", required=True, help="top netlist first, then its blocks")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--sram-model", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--clock-of", action="append", default=[], metavar="CHAIN=CLOCK",
                        help="a chain that shifts on another clock than clk")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    report = Path(args.report)
    report.parent.mkdir(parents=True, exist_ok=True)
    lines = [f"level {args.top}"]
    for path in args.netlist:
        if Path(path).is_file():
            written = time.strftime("%Y-%m-%d %H:%M UTC", time.gmtime(Path(path).stat().st_mtime))
            lines.append(f"netlist {path}, written {written}")
    status = 1
    start = time.time()
    try:
        for path in args.netlist + args.liberty + [args.sram_model]:
            if not Path(path).is_file():
                raise CheckError(f"missing file {path}")
        modules, cleaned = read_netlists(args.netlist, work)
        if args.top not in modules:
            raise CheckError(f"no module {args.top} in {args.netlist[0]}")
        total = scan_flops(modules, args.top)
        if total == 0:
            raise CheckError("the netlist has no scan flip-flops")
        models = cell_models(args.liberty, leaf_masters(modules, args.top, set()), work, args.timeout)

        # SIMULATION
        fill = total + 16
        sequences = stimulus(args.chains, fill, args.seed)
        cycles = len(sequences[0])
        with open(work / "stimulus.txt", "w") as handle:
            for cycle in range(cycles):
                handle.write("".join(str(sequences[chain][cycle]) for chain in reversed(range(args.chains))) + "\n")
        testbench(args.top, modules[args.top]["ports"], args.chains, cycles, work / "scan_shift_tb.sv")
        run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
             "-O1", "--x-assign", "0", "--x-initial", "0", "-j", str(args.threads),
             "--top-module", "scan_shift_tb", "--Mdir", str(work / "obj"), "-o", "scan_shift_tb",
             *map(str, models), str(Path(args.sram_model).resolve()), *map(str, cleaned),
             str(work / "scan_shift_tb.sv")], work / "build.log", args.timeout)
        build_seconds = time.time() - start

        # Both clocks together, then each alone where there are two, to find each chain's clock
        clock_ports = sorted({"clk", "hclk"} & {port[1] for port in modules[args.top]["ports"]})
        runs = {"all": []}
        if len(clock_ports) > 1:
            for clock in clock_ports:
                runs[clock] = [f"+hold_{other}" for other in clock_ports if other != clock]
        shifted = {}
        for run_name, plusargs in runs.items():
            simulation = subprocess.run([str(work / "obj" / "scan_shift_tb"), *plusargs], cwd=work,
                                        capture_output=True, text=True, timeout=args.timeout)
            (work / f"run_{run_name}.log").write_text(simulation.stdout + simulation.stderr)
            if simulation.returncode != 0 or "SHIFT DONE" not in simulation.stdout:
                raise CheckError(f"simulation failed (exit {simulation.returncode}, see {work / f'run_{run_name}.log'})")
            outputs = [line[2:].strip() for line in simulation.stdout.splitlines() if line.startswith("O ")]
            if len(outputs) != cycles or any(len(line) != args.chains or set(line) - {"0", "1"} for line in outputs):
                raise CheckError(f"expected {cycles} output lines of {args.chains} bits, read {len(outputs)}")
            shifted[run_name] = analyse(sequences, outputs, fill, total)

        # VERDICT
        results = shifted["all"]
        expected_clock = {chain: "clk" for chain in range(args.chains)}
        for pair in args.clock_of:
            chain, _, clock = pair.partition("=")
            expected_clock[int(chain)] = clock
        failures = 0
        for result in results:
            if "error" in result:
                lines.append(f"chain {result['chain']:2d} FAIL {result['error']}")
                failures += 1
                continue
            verdict = "ok"
            # Every stage is an SDFH, which has only QN, so the chain inverts once per flop
            if result["inverting"] != result["length"] % 2:
                verdict = "FAIL inversion parity does not follow the length"
            if result["mismatches"]:
                verdict = f"FAIL {result['mismatches']} of {result['checked']} bits wrong"
            clock = "clk"
            if len(runs) > 1:
                alone = [name for name in clock_ports
                         if "error" not in shifted[name][result["chain"]]
                         and not shifted[name][result["chain"]]["mismatches"]]
                clock = alone[0] if len(alone) == 1 else "+".join(alone) or "no single clock"
            if verdict == "ok" and clock != expected_clock[result["chain"]]:
                verdict = f"FAIL shifts on {clock}, expected {expected_clock[result['chain']]}"
            if verdict != "ok":
                failures += 1
            lines.append(f"chain {result['chain']:2d} {clock:4s} length {result['length']:5d} "
                         f"{'inverting' if result['inverting'] else 'non-inverting'} "
                         f"bits {result['checked']} {verdict}")
        chained = sum(result.get("length", 0) for result in results)
        lines.append(f"scan flops {total}, of them {spare_flops(modules, args.top)} spares, on chains {chained}")
        if chained != total and failures == 0:
            lines.append("FAIL the chains do not hold every scan flip-flop")
            failures += 1
        lines.append(f"build {build_seconds:.0f} s, total {time.time() - start:.0f} s")
        lines.append(f"check_scan {args.top}: {'PASS' if failures == 0 else 'FAIL'} "
                     f"({args.chains - failures} of {args.chains} chains)")
        status = 0 if failures == 0 else 1
    except (CheckError, OSError, subprocess.TimeoutExpired) as error:
        lines.append(f"check_scan {args.top}: FAIL {error}")
    report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return status


if __name__ == "__main__":
    sys.exit(main())
