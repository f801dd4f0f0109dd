#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

# TARGETS
SLVT_MAX_PCT = 35.0
SLICE_UTILIZATION_PCT = 52.0
SLICE_UTILIZATION_TOLERANCE = 3.0
LEVEL_MEAN_OFFSET_MAX_PS = 60.0

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")


class CheckError(Exception):
    pass


def measure(args, mode, corner, spef, extract, work):
    environment = dict(os.environ,
                       CHECK_DB=args.db, CHECK_SDC=args.sdc[mode], CHECK_LIBS=args.libs[corner],
                       CHECK_SPEF=spef, CHECK_EXTRACT=extract, PLATFORM_DIR=args.platform_dir)
    log = work / f"{mode}_{corner}.log"
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(args.threads),
                                 str(Path(__file__).with_name("check_physical_sta.tcl"))],
                                env=environment, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
    text = log.read_text(errors="replace")
    if result.returncode != 0 or "FIGURE done" not in text:
        tail = "\n".join(text.splitlines()[-10:])
        raise CheckError(f"openroad failed at {mode} {corner} (exit {result.returncode}, see {log}):\n{tail}")
    figures = {"clocks": {}, "slices": {}}
    for line in text.splitlines():
        if not line.startswith("FIGURE "):
            continue
        fields = line.split()
        if fields[1] == "clock":
            figures["clocks"][fields[2]] = {
                "pins": int(fields[4]), "no_rise": int(fields[6]), "min": float(fields[8]),
                "max": float(fields[10]), "mean": float(fields[12]), "slew": float(fields[14]),
                "slew_pin": fields[16]}
        elif fields[1] == "slice_clock":
            figures["slices"][fields[2]] = float(fields[4])
        elif fields[1] != "done":
            figures[fields[1]] = fields[2] if len(fields) > 2 else True
    return figures


def read_latency(path):
    if not path or not Path(path).is_file():
        raise CheckError(f"missing slice clock latency file {path}")
    return float(Path(path).read_text().split()[0])


def main():
    parser = argparse.ArgumentParser(description="Utilization, threshold mix and clock figures of a database")
    parser.add_argument("--level", required=True)
    parser.add_argument("--db", required=True)
    parser.add_argument("--spef", default="")
    parser.add_argument("--sdc-func", required=True)
    parser.add_argument("--sdc-shift", required=True)
    parser.add_argument("--libs-ss", required=True)
    parser.add_argument("--libs-tt", required=True)
    parser.add_argument("--libs-ff", required=True)
    parser.add_argument("--slice-latency-ss", default="", help="the slice's mean register clock arrival at SS")
    parser.add_argument("--slice-latency-ff", default="")
    parser.add_argument("--platform-dir", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    args.sdc = {"func": args.sdc_func, "shift": args.sdc_shift}
    args.libs = {"SS": args.libs_ss, "TT": args.libs_tt, "FF": args.libs_ff}

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    report = Path(args.report)
    report.parent.mkdir(parents=True, exist_ok=True)
    lines = [f"level {args.level}"]
    if Path(args.db).is_file():
        written = time.strftime("%Y-%m-%d %H:%M UTC", time.gmtime(os.path.getmtime(args.db)))
        lines.append(f"database {args.db}, written {written}")
    misses = []
    status = 1
    try:
        for path in [args.db, args.sdc_func, args.sdc_shift] + " ".join(args.libs.values()).split():
            if not Path(path).is_file():
                raise CheckError(f"missing file {path}")

        # PARASITICS
        # The level's own SPEF, else an extraction of a routed database, else estimates from placement
        if args.spef and Path(args.spef).is_file():
            spef = args.spef
            lines.append(f"parasitics {spef}")
        else:
            spef = str(work / "extracted.spef")
            if "unrouted" in measure(args, "func", "SS", "", spef, work):
                spef = ""
                lines.append("parasitics estimated from placement")
            else:
                lines.append(f"parasitics extracted here with the kit's rules, for want of {args.spef or 'SPEF'}")

        # MEASUREMENT
        results = {}
        for mode in MODES:
            for corner in CORNERS:
                results[mode, corner] = measure(args, mode, corner, spef, "", work)

        # UTILIZATION AND THRESHOLD MIX
        area = results["func", "SS"]
        core = float(area["core_area_um2"])
        cell_area = float(area["cell_area_um2"])
        macro_area = float(area["macro_area_um2"])
        cells = int(area["cells"])
        if cells == 0 or core <= macro_area:
            raise CheckError("the database has no cells or no room beside its macros")
        logic_utilization = 100.0 * cell_area / (core - macro_area)
        utilization = 100.0 * (cell_area + macro_area) / core
        slvt = 100.0 * int(area["cells_SL"]) / cells
        lines.append("")
        lines.append("| figure | value | target |")
        lines.append("|---|---|---|")
        lines.append(f"| core area | {core:.1f} um2 | |")
        lines.append(f"| cells and taps, macros | {cell_area:.1f} um2, {macro_area:.1f} um2 | |")
        lines.append(f"| utilization without macros | {logic_utilization:.1f}% | |")
        target = ""
        if args.level == "lb_slice":
            target = f"{SLICE_UTILIZATION_PCT:.0f} +/- {SLICE_UTILIZATION_TOLERANCE:.0f}%"
            if abs(utilization - SLICE_UTILIZATION_PCT) > SLICE_UTILIZATION_TOLERANCE:
                misses.append(f"utilization {utilization:.1f}% against {target}")
        lines.append(f"| utilization with macros | {utilization:.1f}% | {target} |")
        lines.append(f"| cells SLVT / LVT / RVT | {area['cells_SL']} / {area['cells_L']} / {area['cells_R']} of {cells} | |")
        lines.append(f"| SLVT share | {slvt:.1f}% | at most {SLVT_MAX_PCT:.0f}% |")
        if slvt > SLVT_MAX_PCT:
            misses.append(f"SLVT share {slvt:.1f}% over {SLVT_MAX_PCT:.0f}%")

        # CLOCKS
        lines.append("")
        lines.append("| mode | corner | clock | pins | no rising arrival | min ps | max ps | mean ps | skew ps "
                     "| worst pin slew ps |")
        lines.append("|---|---|---|---|---|---|---|---|---|---|")
        for (mode, corner), figures in results.items():
            for clock, values in sorted(figures["clocks"].items()):
                lines.append(f"| {mode} | {corner} | {clock} | {values['pins'] + values['no_rise']} | "
                             f"{values['no_rise']} | {values['min']:.1f} | {values['max']:.1f} | "
                             f"{values['mean']:.1f} | {values['max'] - values['min']:.1f} | "
                             f"{values['slew']:.1f} ({values['slew_pin']}) |")
                if values["no_rise"]:
                    misses.append(f"{values['no_rise']} register clock pins of {clock} without a rising "
                                  f"arrival in {mode} at {corner}")

        # LEVEL OFFSET
        # The slices' registers sit their own mean latency behind their clock pins
        if args.level != "lb_slice":
            lines.append("")
            lines.append("| mode | corner | top mean ps | slice registers mean ps | offset ps | target |")
            lines.append("|---|---|---|---|---|---|")
            for corner, latency_file in (("SS", args.slice_latency_ss), ("FF", args.slice_latency_ff)):
                latency = read_latency(latency_file)
                for mode in MODES:
                    figures = results[mode, corner]
                    if len(figures["slices"]) != 4 or "clk" not in figures["clocks"]:
                        raise CheckError(f"expected four slice clock pins and clk at {mode} {corner}")
                    slice_mean = sum(figures["slices"].values()) / 4 + latency
                    offset = figures["clocks"]["clk"]["mean"] - slice_mean
                    held = mode == "func" and corner == "SS"
                    lines.append(f"| {mode} | {corner} | {figures['clocks']['clk']['mean']:.1f} | {slice_mean:.1f} | "
                                 f"{offset:+.1f} | {'within ' + str(int(LEVEL_MEAN_OFFSET_MAX_PS)) if held else ''} |")
                    if held and abs(offset) > LEVEL_MEAN_OFFSET_MAX_PS:
                        misses.append(f"register mean {offset:+.1f} ps from the slices' at SS")

        lines.append("")
        lines += [f"miss: {miss}" for miss in misses]
        lines.append(f"check_physical {args.level}: {'PASS' if not misses else 'FAIL'}")
        status = 0 if not misses else 1
    except (CheckError, OSError, KeyError, ValueError, subprocess.TimeoutExpired) as error:
        lines.append(f"check_physical {args.level}: FAIL {error}")
    report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return status


if __name__ == "__main__":
    sys.exit(main())
