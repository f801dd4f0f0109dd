import csv
import re
import sys
from pathlib import Path

folder = Path(sys.argv[1])
modes = sys.argv[2:] or ["func", "shift"]
corners = ["SS", "FF"]
failures = []


def read_summary(session):
    path = folder / session / "summary.txt"
    if not path.is_file():
        failures.append(f"{session}: no summary")
        return None
    figures = {"clock": {}, "fail": []}
    lines = path.read_text().splitlines()
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "FAIL":
            figures["fail"].append(line[5:])
        elif words[0] == "clock_mean_ps":
            figures["clock"][words[1]] = float(words[2])
        elif words[0] in ("FLAT", "mode"):
            continue
        elif len(words) == 2:
            figures[words[0]] = float(words[1])
        else:
            failures.append(f"{session}: unparsed summary line '{line}'")
    if not lines or lines[-1] not in ("FLAT PASS", "FLAT FAIL"):
        failures.append(f"{session}: summary has no verdict")
    failures.extend(f"{session}: {item}" for item in figures["fail"])
    return figures


def read_ports(session):
    path = folder / session / "ports.csv"
    if not path.is_file():
        failures.append(f"{session}: no port list")
        return {}
    with path.open() as handle:
        return {row["pin"]: row for row in csv.DictReader(handle)}


def pin_order(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def number(text):
    return f"{float(text):8.1f}" if text not in ("", None) else "       -"


out = []

# SESSIONS
out.append("Flat timing of comacchio_lb with u_slice0 to u_slice3 expanded (ps)")
out.append("")
out.append(f"{'mode':6} {'setup WNS SS':>13} {'setup TNS SS':>13} {'hold WNS FF':>12} {'hold TNS FF':>12}"
           f" {'setup WNS FF':>13} {'hold WNS SS':>12}")
summaries = {}
for mode in modes:
    slow = summaries[mode, "SS"] = read_summary(f"{mode}_SS")
    fast = summaries[mode, "FF"] = read_summary(f"{mode}_FF")
    if slow is None or fast is None or "setup_wns_ps" not in slow or "hold_wns_ps" not in fast:
        out.append(f"{mode:6} incomplete")
        continue
    out.append(f"{mode:6} {slow['setup_wns_ps']:13.1f} {slow['setup_tns_ps']:13.1f} {fast['hold_wns_ps']:12.1f}"
               f" {fast['hold_tns_ps']:12.1f} {fast['setup_wns_ps']:13.1f} {slow['hold_wns_ps']:12.1f}")

# CLOCK ARRIVALS
out.append("")
out.append("Mean clk arrival at the registers, and each slice against the top's")
for mode in modes:
    for corner in corners:
        figures = summaries.get((mode, corner))
        if figures is None or "top" not in figures["clock"]:
            continue
        clock = figures["clock"]
        top = clock.get("top")
        cells = [f"top {top:.1f}"]
        for group, mean in clock.items():
            if group != "top":
                cells.append(f"{group} {mean:.1f} ({mean - top:+.1f})")
        out.append(f"  {mode} {corner}: " + ", ".join(cells))

# PORT PATHS
for mode in modes:
    slow = read_ports(f"{mode}_SS")
    fast = read_ports(f"{mode}_FF")
    out.append("")
    out.append(f"Slice port paths, {mode} mode: setup at SS split at the slice pin"
               " (outside budget 440, inside 250 in func mode), hold at FF")
    out.append(f"{'pin':34} {'dir':3} {'setup':>8} {'outside':>8} {'inside':>8} {'hold':>8}")
    untimed = []
    for pin in sorted(set(slow) | set(fast), key=pin_order):
        setup = slow.get(pin, {})
        hold = fast.get(pin, {})
        if setup.get("type", "none") == "none" and hold.get("type", "none") == "none":
            untimed.append(pin)
            continue
        direction = (setup or hold)["direction"][:3]
        out.append(f"{pin:34} {direction:3} {number(setup.get('slack_ps'))} {number(setup.get('outside_ps'))}"
                   f" {number(setup.get('inside_ps'))} {number(hold.get('slack_ps'))}")
    if untimed:
        out.append(f"No timed path through {len(untimed)} pins: " + " ".join(untimed))

# VERDICT
out.append("")
out.extend(f"FAIL {item}" for item in failures)
out.append("FLAT TIMING FAIL" if failures else "FLAT TIMING PASS")

report = "\n".join(out) + "\n"
(folder / "report.txt").write_text(report)
print(report, end="")
sys.exit(1 if failures else 0)
