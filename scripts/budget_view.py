#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

GROUP = re.compile(r'^\s*(\w+)\s*\(([^()]*)\)\s*\{\s*$')
CLOSE = re.compile(r'^\s*\}\s*$')
SIMPLE = re.compile(r'^\s*(\w+)\s*:\s*(.*?)\s*;?\s*$')
COMPLEX = re.compile(r'^\s*(\w+)\s*\((.*)\)\s*;\s*$')
VALUES = re.compile(r'^(\s*values\(")([^"]*)("\);\s*)$')

BOUNDARY_INPUTS = ["rst_n", "req_*", "map_*", "cfg_*"]
BOUNDARY_OUTPUTS = ["rsp_*", "evt_*"]


class ViewError(Exception):
    pass


class Group:
    def __init__(self, kind, argument, line):
        self.kind = kind
        self.argument = argument.strip().strip('"')
        self.line = line
        self.attributes = {}
        self.complex = []
        self.children = []


# LIBERTY READER
# Only the group structure is read. Every line must be a group, a closing
# brace, a simple attribute or a complex attribute; anything else stops.
def read_groups(lines, path):
    root = Group("file", "", -1)
    stack = [root]
    for number, line in enumerate(lines):
        if not line.strip():
            continue
        match = GROUP.match(line)
        if match:
            group = Group(match.group(1), match.group(2), number)
            stack[-1].children.append(group)
            stack.append(group)
            continue
        if CLOSE.match(line):
            if len(stack) == 1:
                raise ViewError(f"{path}:{number + 1}: unbalanced closing brace")
            stack.pop()
            continue
        match = COMPLEX.match(line)
        if match:
            stack[-1].complex.append((match.group(1), match.group(2), number))
            continue
        match = SIMPLE.match(line)
        if match:
            stack[-1].attributes[match.group(1)] = match.group(2).strip('"')
            continue
        raise ViewError(f"{path}:{number + 1}: unparsed line: {line.strip()}")
    if len(stack) != 1:
        raise ViewError(f"{path}: {len(stack) - 1} groups left open at the end")
    return root


def cell_pins(root, path, cell_name):
    libraries = [group for group in root.children if group.kind == "library"]
    if len(libraries) != 1:
        raise ViewError(f"{path}: {len(libraries)} library groups")
    cells = [group for group in libraries[0].children if group.kind == "cell" and group.argument == cell_name]
    if len(cells) != 1:
        raise ViewError(f"{path}: {len(cells)} cells named {cell_name}")
    pins = {}
    for group in cells[0].children:
        members = group.children if group.kind == "bus" else [group]
        for pin in members:
            if pin.kind != "pin":
                continue
            if pin.argument in pins:
                raise ViewError(f"{path}:{pin.line + 1}: pin {pin.argument} given twice")
            pins[pin.argument] = pin
    return libraries[0], pins


def boundary(name, patterns):
    base = name.split("[")[0]
    return any(fnmatch.fnmatchcase(base, pattern) for pattern in patterns)


# SLICE FIGURES
# The mean register clock arrival from the clock pin, each input's wire to
# its first cell and each output driver's input arrival, rise and fall
# (scripts/slice_budget_figures.tcl)
def read_figures(path):
    insertion = None
    inputs = {}
    outputs = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            try:
                if not words:
                    continue
                if words[0] == "insertion_ps" and len(words) == 4 and insertion is None:
                    insertion = float(words[1])
                elif words[0] == "input" and len(words) == 3 and words[1] not in inputs:
                    inputs[words[1]] = float(words[2])
                elif words[0] == "output" and len(words) == 4 and words[1] not in outputs:
                    outputs[words[1]] = {"rise": float(words[2]), "fall": float(words[3])}
                else:
                    raise ValueError
            except ValueError:
                raise ViewError(f"{path}:{number}: unparsed line: {line.strip()}")
    if insertion is None:
        raise ViewError(f"{path}: no insertion_ps line")
    return insertion, inputs, outputs


def arcs_of(pin, path):
    arcs = []
    for group in pin.children:
        if group.kind != "timing":
            raise ViewError(f"{path}:{group.line + 1}: unexpected group {group.kind} in pin {pin.argument}")
        arc_type = group.attributes.get("timing_type")
        related = group.attributes.get("related_pin")
        if arc_type is None or related is None:
            raise ViewError(f"{path}:{group.line + 1}: arc of {pin.argument} without timing_type or related_pin")
        arcs.append((arc_type, related, group))
    return arcs


def only_arc(pin, arcs, arc_type, path):
    found = [group for kind, related, group in arcs if kind == arc_type and related == "clk"]
    if len(found) != 1:
        raise ViewError(f"{path}: {pin.argument} has {len(found)} {arc_type} arcs on clk, expected one")
    return found[0]


def set_table(group, table_kind, values_of, lines, path, pin):
    tables = [table for table in group.children if table.kind == table_kind]
    if len(tables) != 1:
        raise ViewError(f"{path}:{group.line + 1}: {pin} has {len(tables)} {table_kind} tables")
    entries = [entry for entry in tables[0].complex if entry[0] == "values"]
    if len(entries) != 1:
        raise ViewError(f"{path}:{tables[0].line + 1}: {table_kind} of {pin} has {len(entries)} value lists")
    number = entries[0][2]
    match = VALUES.match(lines[number])
    if not match:
        raise ViewError(f"{path}:{number + 1}: unparsed values of {pin}: {lines[number].strip()}")
    try:
        old = [float(text) for text in match.group(2).split(",")]
    except ValueError:
        raise ViewError(f"{path}:{number + 1}: values of {pin} are not numbers")
    new = [values_of(value) for value in old]
    lines[number] = match.group(1) + ",".join(f"{value:.5f}" for value in new) + match.group(3)
    return new


def budget_view(view, figures, budget, derate, inputs, outputs, cell_name):
    with open(view) as handle:
        lines = handle.read().split("\n")
    root = read_groups(lines, view)
    library, pins = cell_pins(root, view, cell_name)
    insertion, wires, drivers = read_figures(figures)

    changed = []
    for name, pin in pins.items():
        direction = pin.attributes.get("direction")
        is_input = boundary(name, inputs)
        is_output = boundary(name, outputs)
        if not (is_input or is_output):
            continue
        expected = "input" if is_input else "output"
        if direction != expected:
            raise ViewError(f"{view}:{pin.line + 1}: boundary pin {name} is {direction}, expected {expected}")
        figures_of = wires if is_input else drivers
        if name not in figures_of:
            raise ViewError(f"{figures}: no {expected} figure for {name}")
        figure = figures_of.pop(name)
        arcs = arcs_of(pin, view)
        allowed = {"setup_rising", "hold_rising"} if is_input else {"rising_edge"}
        for kind, related, group in arcs:
            if kind not in allowed or related != "clk":
                raise ViewError(f"{view}:{group.line + 1}: unexpected arc {kind} from {related} on {name}")
        if is_input:
            # A setup arc is counted from the clock pin and is not derated,
            # so the registers' mean insertion comes off the budget.
            value = budget - insertion + figure
            arc = only_arc(pin, arcs, "setup_rising", view)
            for table in ("rise_constraint", "fall_constraint"):
                set_table(arc, table, lambda old: value, lines, view, name)
            changed.append((name, expected, value))
        else:
            # The real arc less the arrival at the driver's input leaves the
            # driver and the wire to the pin, which flat timing counts
            # outside. The top derates the arc, so the budget and the
            # insertion go in divided by its late derate.
            arc = only_arc(pin, arcs, "rising_edge", view)
            for table, edge in (("cell_rise", "rise"), ("cell_fall", "fall")):
                def budget_delay(old):
                    # A driver input that arrives after the arc means the
                    # figure and the view were not taken on the same paths
                    if old <= figure[edge]:
                        raise ViewError(f"{view}: {name} {edge} arc {old:.2f} ps is not later than"
                                        f" its driver's input at {figure[edge]:.2f} ps")
                    return (budget + insertion) / derate + old - figure[edge]
                new = set_table(arc, table, budget_delay, lines, view, name)
                changed.append((name, expected, new[0]))
    left = sorted(wires) + sorted(drivers)
    if left:
        raise ViewError(f"{figures}: pins not in the view as boundary pins: {' '.join(left)}")
    if not any(kind == "input" for _, kind, _ in changed) or not any(kind == "output" for _, kind, _ in changed):
        raise ViewError(f"{view}: no boundary inputs or no boundary outputs found")

    # The library is renamed, so a session never takes it for the real view
    lines[library.line] = re.sub(r"\(\s*([^)\s]+)\s*\)", r"(\1_budget)", lines[library.line], count=1)
    return lines, insertion, changed


def main():
    parser = argparse.ArgumentParser(description="Write a slice view whose boundary arcs carry the inside budget")
    parser.add_argument("view", help="late Liberty view of the slice")
    parser.add_argument("figures", help="mean clock arrival and inner wires of the slice")
    parser.add_argument("output")
    parser.add_argument("--budget", type=float, default=250.0, help="inside budget in ps")
    parser.add_argument("--derate", type=float, default=1.05, help="the top's late cell delay derate")
    parser.add_argument("--cell", default="lb_slice")
    parser.add_argument("--inputs", nargs="+", default=BOUNDARY_INPUTS)
    parser.add_argument("--outputs", nargs="+", default=BOUNDARY_OUTPUTS)
    args = parser.parse_args()
    try:
        lines, insertion, changed = budget_view(args.view, args.figures, args.budget, args.derate,
                                                args.inputs, args.outputs, args.cell)
    except (ViewError, OSError) as error:
        print(f"budget_view: {error}", file=sys.stderr)
        return 1
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines))
    setups = [value for _, kind, value in changed if kind == "input"]
    delays = [value for _, kind, value in changed if kind == "output"]
    print(f"budget_view: {args.output}: insertion {insertion:.2f} ps, {len(setups)} setup arcs"
          f" {min(setups):.2f} to {max(setups):.2f} ps, {len(delays) // 2} clock-to-output arcs"
          f" {min(delays):.2f} to {max(delays):.2f} ps at the least load")
    return 0


if __name__ == "__main__":
    sys.exit(main())
