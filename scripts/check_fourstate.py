#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

ICARUS_MAJOR = 13


class CheckError(Exception):
    pass


def main():
    parser = argparse.ArgumentParser(description="Four-state Icarus run of the RTL after reset")
    parser.add_argument("--design", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--replace", action="append", default=[], metavar="RTL=FILE",
                        help="simulate FILE in place of one RTL file of the design")
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    report = Path(args.report)
    report.parent.mkdir(parents=True, exist_ok=True)
    lines = []
    status = 1
    try:
        # TOOL
        version = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout.splitlines()
        match = re.match(r"Icarus Verilog version (\d+)\.(\d+)", version[0] if version else "")
        if not match or int(match[1]) != ICARUS_MAJOR:
            raise CheckError(f"expected Icarus Verilog {ICARUS_MAJOR}, found: {version[:1]}")
        lines.append(f"simulator Icarus Verilog {match[1]}.{match[2]}")

        # SOURCES
        design = json.loads(Path(args.design).read_text())
        files = list(design["files"])
        for replacement in args.replace:
            original, _, substitute = replacement.partition("=")
            if original not in files:
                raise CheckError(f"{original} is not a file of {args.design}")
            files[files.index(original)] = substitute
            lines.append(f"replaced {original} with {substitute}")
        sources = files + args.models + [args.bench]
        for path in sources:
            if not Path(path).is_file():
                raise CheckError(f"missing file {path}")

        # COMPILE AND RUN
        binary = work / "fourstate.vvp"
        compile_log = work / "compile.log"
        result = subprocess.run(["iverilog", "-g2012", "-o", str(binary), "-s", "fourstate_tb", *sources],
                                capture_output=True, text=True, timeout=args.timeout)
        compile_log.write_text(result.stdout + result.stderr)
        if result.returncode != 0:
            errors = [line for line in (result.stdout + result.stderr).splitlines()
                      if "constant selects in always_" not in line]
            raise CheckError("iverilog failed:\n" + "\n".join(errors[:10]))
        result = subprocess.run(["vvp", "-n", str(binary)], capture_output=True, text=True, timeout=args.timeout)
        (work / "run.log").write_text(result.stdout + result.stderr)
        if result.returncode != 0:
            raise CheckError(f"vvp exited with {result.returncode} (see {work / 'run.log'})")

        # VERDICT
        output = result.stdout.splitlines()
        figures = dict(re.findall(r"^FIGURE (\w+) (\d+)$", result.stdout, re.M))
        for name in ("fourstate_clk_cycles", "fourstate_hclk_cycles", "fourstate_results",
                     "fourstate_reads", "fourstate_unknown"):
            if name not in figures:
                raise CheckError(f"the run printed no {name}")
            lines.append(f"{name} {figures[name]}")
        lines += [line for line in output if line.startswith("UNKNOWN ")]
        verdicts = [line for line in output if line.startswith("BENCH ")]
        if not verdicts:
            raise CheckError("the run printed no verdict")
        lines.append(verdicts[-1])
        passed = verdicts[-1] == "BENCH PASS" and int(figures["fourstate_unknown"]) == 0
        lines.append(f"check_fourstate: {'PASS' if passed else 'FAIL'} "
                     f"({figures['fourstate_unknown']} unknown outputs)")
        status = 0 if passed else 1
    except (CheckError, OSError, KeyError, ValueError, subprocess.TimeoutExpired) as error:
        lines.append(f"check_fourstate: FAIL {error}")
    report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return status


if __name__ == "__main__":
    sys.exit(main())
