#!/usr/bin/env python3
"""Power of a sign-off run by cell class, from its power/instances.tsv.

Sign-off's own groups (clock, combinational, sequential, macro) come from its
report; this table splits the same instances by what the flow made them for,
so that a change in a group can be put down to the clock tree's cells or to
the hold cells. Usage: power_classes.py INSTANCES.tsv [INSTANCES.tsv ...]
"""
import csv
import re
import sys

CLASSES = [
    ("tree: balance delay cells", lambda n, c: n.startswith("delaybuf")),
    ("tree: gated buffers", lambda n, c: n.startswith("clock_gate_")),
    ("tree: input leaves", lambda n, c: n.startswith("input_clock")),
    ("tree: SRAM taps", lambda n, c: n.startswith("sram_clock_buffer")),
    ("tree: slice feed lines", lambda n, c: re.match(r"(slice_clock|.*_clock_line_|.*_clock_trim_)", n) is not None),
    ("tree: root delays", lambda n, c: n.startswith("top_clock_delay")),
    ("tree: other buffers", lambda n, c: n.startswith(("clkbuf", "clkload"))),
    ("tree: clock gates", lambda n, c: c.startswith("ICG")),
    ("hold cells", lambda n, c: n.startswith("hold")),
    ("spare cells", lambda n, c: n.startswith("spare_")),
    ("registers", lambda n, c: re.match(r"(DFF|SDF|DHL|DLL)", c) is not None),
    ("SRAMs and slices", lambda n, c: "_ASAP7_" not in c),
    ("other logic", lambda n, c: True),
]


def classify(path):
    totals = {name: [0, 0.0, 0.0] for name, _ in CLASSES}
    with open(path) as handle:
        rows = csv.DictReader(handle, delimiter="\t")
        for field in ("instance", "cell", "leakage_w", "total_w"):
            if field not in rows.fieldnames:
                raise SystemExit(f"{path}: no column {field}")
        for row in rows:
            name = row["instance"].split("/")[-1].split(".")[-1]
            cell = row["cell"]
            for label, test in CLASSES:
                if test(name, cell):
                    entry = totals[label]
                    entry[0] += 1
                    entry[1] += float(row["total_w"])
                    entry[2] += float(row["leakage_w"])
                    break
    return totals


def main():
    if len(sys.argv) < 2:
        raise SystemExit(__doc__)
    tables = [classify(path) for path in sys.argv[1:]]
    header = "class".ljust(28) + "".join(f"{'cells':>8}{'mW':>9}{'leak mW':>9}" for _ in tables)
    print(header)
    for label, _ in CLASSES:
        line = label.ljust(28)
        for table in tables:
            count, total, leakage = table[label]
            line += f"{count:8d}{total * 1e3:9.3f}{leakage * 1e3:9.3f}"
        print(line)


if __name__ == "__main__":
    main()
