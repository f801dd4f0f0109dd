#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from pathlib import Path


class Report:
    def __init__(self, path):
        self.path = Path(path)
        self.lines = []
        self.failed = 0

    def item(self, passed, text):
        self.lines.append(("PASS " if passed else "FAIL ") + text)
        if not passed:
            self.failed += 1

    def fail(self, text):
        self.item(False, text)

    def note(self, text):
        self.lines.append("NOTE " + text)

    def close(self, name):
        self.lines.append(f"{name} {'FAIL' if self.failed else 'PASS'}: {self.failed} items failed")
        self.path.parent.mkdir(parents=True, exist_ok=True)
        self.path.write_text("\n".join(self.lines) + "\n")
        print("\n".join(line for line in self.lines if not line.startswith("PASS ")))
        return 1 if self.failed else 0


def readable(report, *paths):
    missing = [str(path) for path in paths if not Path(path).is_file()]
    for path in missing:
        report.fail(f"missing file {path}")
    return not missing


# LIBERTY
LIBERTY_OPEN = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{\s*$')
LIBERTY_CLOSE = re.compile(r"^\s*\}\s*$")
LIBERTY_SIMPLE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;?\s*$')
LIBERTY_COMPLEX = re.compile(r'^\s*(\w+)\s*\((.*)\)\s*;\s*$')


def numbers(text):
    return [float(value) for value in text.replace('"', "").split(",") if value.strip()]


def read_liberty(path, report):
    """Pins of the one cell: direction, capacitance and timing groups."""
    pins = {}
    stack = []
    pin = timing = table = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        if match := LIBERTY_OPEN.match(line):
            group, name = match.groups()
            stack.append(group)
            if group == "pin":
                pin = pins.setdefault(name, {"timing": []})
            elif group == "timing":
                timing = {"tables": {}}
                pin["timing"].append(timing)
            elif timing is not None and len(stack) > 1 and stack[-2] == "timing":
                table = timing["tables"].setdefault(group, {})
            continue
        if LIBERTY_CLOSE.match(line):
            if not stack:
                report.fail(f"{path}:{number}: unbalanced brace")
                return None
            group = stack.pop()
            if group == "pin":
                pin = None
            elif group == "timing":
                timing = None
            elif stack and stack[-1] == "timing":
                table = None
            continue
        if match := LIBERTY_COMPLEX.match(line):
            name, value = match.groups()
            if table is not None and name in ("index_1", "values"):
                table[name] = numbers(value)
            continue
        if match := LIBERTY_SIMPLE.match(line):
            name, value = match.groups()
            if timing is not None and name in ("related_pin", "timing_type"):
                timing[name] = value
            elif pin is not None and timing is None and name in ("direction", "capacitance", "clock"):
                pin[name] = float(value) if name == "capacitance" else value
            continue
        report.fail(f"{path}:{number}: unparsed line: {line.strip()}")
        return None
    if stack:
        report.fail(f"{path}: {len(stack)} groups left open")
        return None
    return pins


def table_value(table, load):
    """Linear in load between the table's points and beyond its ends, as OpenSTA reads it."""
    values = table["values"]
    if len(values) == 1:
        return values[0]
    index = table["index_1"]
    i = 0
    while i < len(index) - 2 and load > index[i + 1]:
        i += 1
    x0, x1 = index[i], index[i + 1]
    return values[i] + (values[i + 1] - values[i]) * (load - x0) / (x1 - x0)


def read_measured(path, report):
    measured = {}
    with open(path) as handle:
        rows = list(csv.reader(handle))
    if not rows or rows[0] != ["kind", "port", "clock", "transition", "side", "value_ps", "detail"]:
        report.fail(f"{path}: no header")
        return None
    if rows[-1] != ["end"]:
        report.fail(f"{path}: the measurement did not finish")
        return None
    for row in rows[1:-1]:
        if len(row) == 7 and row[0] == "tag":
            report.fail(f"{path}: unparsed path tag at {row[1]}: {row[6]}")
            continue
        if len(row) != 7 or row[0] not in ("output", "input") or row[4] not in ("max", "min"):
            report.fail(f"{path}: unparsed line: {','.join(row)}")
            return None
        kind, port, clock, transition, side, value, detail = row
        measured[kind, port, clock, transition, side] = (float(value), detail)
    return measured


ARC_SIDES = {"rising_edge": "clock-to-output", "setup_rising": "setup", "hold_rising": "hold"}
UNCHECKED_ARCS = {"min_clock_tree_path", "max_clock_tree_path"}


def timing(args):
    report = Report(args.report)
    label = f"{args.level} {args.corner}"
    if not readable(report, args.late, args.early, args.measured):
        return report.close("VIEWS")
    measured = read_measured(args.measured, report)
    views = {"late": read_liberty(args.late, report), "early": read_liberty(args.early, report)}
    if measured is None or None in views.values():
        return report.close("VIEWS")

    for view, pins in views.items():
        compared = set()
        for name, pin in sorted(pins.items()):
            for arc in pin["timing"]:
                kind = arc.get("timing_type", "combinational")
                if kind in UNCHECKED_ARCS:
                    continue
                if kind not in ARC_SIDES:
                    report.fail(f"{view} {label} {name}: timing type {kind} is not checked")
                    continue
                clock = arc.get("related_pin", "")
                for transition in ("rise", "fall"):
                    if kind == "rising_edge":
                        table = arc["tables"].get(f"cell_{transition}")
                        key = ("output", name, clock, transition, "max" if view == "late" else "min")
                        load = pin.get("capacitance", 0.0)
                    else:
                        table = arc["tables"].get(f"{transition}_constraint")
                        key = ("input", name, clock, transition, "max" if kind.startswith("setup") else "min")
                        load = 0.0
                    what = f"{view} {ARC_SIDES[kind]} {label} {name} {transition} from {clock}"
                    if table is None or "values" not in table:
                        report.fail(f"{what}: no {transition} table")
                        continue
                    compared.add(key)
                    value = table_value(table, load)
                    if key not in measured:
                        report.fail(f"{what}: view {value:.2f}, no such path in the layout")
                        continue
                    actual, detail = measured[key]
                    difference = value - actual
                    report.item(abs(difference) <= args.tolerance,
                                f"{what}: view {value:.2f} layout {actual:.2f} diff {difference:+.2f} ({detail})")
        for key in sorted(set(measured) - compared):
            kind, name, clock, transition, side = key
            if kind == "input" or view == ("late" if side == "max" else "early"):
                report.fail(f"{view} {label} {name} {transition} from {clock}: layout {measured[key][0]:.2f}"
                            f" ({side}), no arc in the view")
    report.note(f"tolerance {args.tolerance} ps, clock-to-output read at the capacitance of each output pin in the view")
    return report.close("VIEWS")


# LEF
def read_lef_macros(paths, strict_macro=None, report=None):
    """Macros of LEF files: size, pins (direction, use, shapes) and obstructions.
    Every line of the macro named strict_macro must be understood."""
    macros = {}
    for path in paths:
        macro = pin = section = layer = None
        for number, raw in enumerate(Path(path).read_text().splitlines(), 1):
            line = raw.split("#")[0].strip()
            if not line:
                continue
            words = line.rstrip(";").split()
            if words[0] == "MACRO":
                macro = macros.setdefault(words[1], {"name": words[1], "pins": {}, "obs": [], "size": None})
                continue
            if macro is None:
                continue
            strict = macro["name"] == strict_macro
            if words == ["END", macro["name"]]:
                macro = None
            elif section == "pin" and words == ["END", pin]:
                section = None
            elif words == ["END"]:
                section = None if section == "obs" else section
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                macro["pins"][pin] = {"direction": None, "use": "SIGNAL", "shapes": []}
                section = "pin"
            elif words[0] == "OBS":
                section = "obs"
                layer = None
            elif words[0] == "PORT":
                layer = None
            elif words[0] == "DIRECTION" and section == "pin":
                macro["pins"][pin]["direction"] = words[1]
            elif words[0] == "USE" and section == "pin":
                macro["pins"][pin]["use"] = words[1]
            elif words[0] == "LAYER" and section:
                layer = words[1]
            elif words[0] in ("RECT", "POLYGON") and section and layer:
                values = [float(word) for word in words[1:] if re.fullmatch(r"-?[\d.]+", word)]
                if words[1] == "MASK":
                    values = values[1:]
                xs, ys = values[0::2], values[1::2]
                shape = (layer, min(xs), min(ys), max(xs), max(ys))
                (macro["pins"][pin]["shapes"] if section == "pin" else macro["obs"]).append(shape)
            elif strict and words[0] not in ("FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE", "SHAPE"):
                report.fail(f"{path}:{number}: unparsed line: {line}")
    return macros


def read_tech(path):
    """Routing layers with their widths, and the fixed vias' shapes, in microns."""
    layers = {}
    vias = {}
    block = name = via_layer = None
    for raw in Path(path).read_text().splitlines():
        words = raw.split("#")[0].strip().rstrip(";").split()
        if not words:
            continue
        if block is None:
            if words[0] in ("PROPERTYDEFINITIONS", "UNITS", "SPACING"):
                block, name = words[0], words[0]
            elif words[0] in ("LAYER", "VIA", "VIARULE", "SITE", "NONDEFAULTRULE") and len(words) >= 2:
                block, name = words[0], words[1]
                if block == "LAYER":
                    layers[name] = {"type": None, "width": None}
                elif block == "VIA":
                    vias[name] = []
                    via_layer = None
            continue
        if words == ["END", name]:
            block = None
        elif block == "LAYER" and words[0] == "TYPE":
            layers[name]["type"] = words[1]
        elif block == "LAYER" and words[0] == "WIDTH" and layers[name]["width"] is None:
            layers[name]["width"] = float(words[1])
        elif block == "VIA" and words[0] == "LAYER":
            via_layer = words[1]
        elif block == "VIA" and words[0] == "RECT" and via_layer:
            vias[name].append((via_layer, *sorted_box(*(float(word) for word in words[1:5]))))
    return layers, vias


# DEF
def orient_box(box, orient, width, height):
    """A box of a master of size width x height, placed with an orientation, from its placement point."""
    x1, y1, x2, y2 = box
    transforms = {
        "N": lambda x, y: (x, y),
        "S": lambda x, y: (width - x, height - y),
        "W": lambda x, y: (height - y, x),
        "E": lambda x, y: (y, width - x),
        "FN": lambda x, y: (width - x, y),
        "FS": lambda x, y: (x, height - y),
        "FW": lambda x, y: (y, x),
        "FE": lambda x, y: (height - y, width - x),
    }
    corners = [transforms[orient](x, y) for x, y in ((x1, y1), (x2, y2))]
    return sorted_box(corners[0][0], corners[0][1], corners[1][0], corners[1][1])


def sorted_box(x1, y1, x2, y2):
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def inside(box, outer):
    return outer[0] <= box[0] and outer[1] <= box[1] and box[2] <= outer[2] and box[3] <= outer[3]


POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)")
ROUTE_WORD = re.compile(r"\([^)]*\)|RECT\s*\([^)]*\)|MASK\s+\d+|[^\s()]+")


class Layout:
    """A DEF read for its size, its pins and, by layer, the extent of every
    other shape against the abstract's obstructions on that layer."""

    def __init__(self, path, tech_layers, tech_vias, macros, obstructions, report):
        self.path = path
        self.tech_layers = tech_layers
        self.macros = macros
        self.obstructions_um = obstructions
        self.obstructions = {}
        self.report = report
        self.units = 1000
        self.die = self.design = None
        self.pins = {}
        self.layers = {}
        self.vias = {name: [(layer, *(v * 1000 for v in box)) for layer, *box in shapes]
                     for name, shapes in tech_vias.items()}
        self.bad = 0
        self.parse()

    def fail(self, number, text):
        self.bad += 1
        if self.bad <= 5:
            self.report.fail(f"{self.path}:{number}: {text}")

    def add(self, layer, box):
        figures = self.layers.get(layer)
        if figures is None:
            figures = self.layers[layer] = {"count": 0, "extent": box, "outside": 0, "first": None}
        figures["count"] += 1
        extent = figures["extent"]
        figures["extent"] = (min(extent[0], box[0]), min(extent[1], box[1]),
                             max(extent[2], box[2]), max(extent[3], box[3]))
        if not any(inside(box, outer) for outer in self.obstructions.get(layer, ())):
            figures["outside"] += 1
            figures["first"] = figures["first"] or box

    def parse(self):
        section = None
        statement = []
        start = 0
        with open(self.path) as handle:
            for number, raw in enumerate(handle, 1):
                line = raw.strip()
                if not line:
                    continue
                if section is None:
                    words = line.split()
                    if words[0] == "DESIGN":
                        self.design = words[1]
                    elif words[0] == "UNITS":
                        self.units = int(words[3])
                    elif words[0] == "DIEAREA":
                        points = [(int(x), int(y)) for x, y, _ in POINT.findall(line)]
                        self.die = (min(p[0] for p in points), min(p[1] for p in points),
                                    max(p[0] for p in points), max(p[1] for p in points))
                        self.obstructions = {
                            layer: [tuple(round(v * self.units) + offset for v, offset in zip(box, self.die[:2] * 2))
                                    for box in boxes]
                            for layer, boxes in self.obstructions_um.items()}
                    elif words[0] in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                        section = words[0]
                    elif words[0] not in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "ROW", "TRACKS", "GCELLGRID", "END"):
                        self.fail(number, f"unparsed line: {line[:80]}")
                    continue
                if line == f"END {section}":
                    section = None
                    continue
                if not statement:
                    start = number
                statement.append(line)
                if line.endswith(";"):
                    self.statement(section, " ".join(statement), start)
                    statement = []

    def statement(self, section, text, number):
        if section == "VIAS":
            self.via(text, number)
        elif section == "COMPONENTS":
            self.component(text, number)
        elif section == "PINS":
            self.pin(text, number)
        else:
            self.net(text, number, section == "SPECIALNETS")

    def via(self, text, number):
        name = text.split()[1]
        if "+ VIARULE" in text:
            fields = dict(re.findall(r"\+ (CUTSIZE|LAYERS|CUTSPACING|ENCLOSURE|ROWCOL|ORIGIN|OFFSET)\s+([^+;]+)", text))
            unknown = set(re.findall(r"\+ (\w+)", text)) - {"VIARULE", *fields}
            if unknown:
                self.fail(number, f"unparsed via {name}: {' '.join(sorted(unknown))}")
                return
            cut_x, cut_y = map(int, fields["CUTSIZE"].split())
            bottom, _, top = fields["LAYERS"].split()
            space_x, space_y = map(int, fields["CUTSPACING"].split())
            bottom_x, bottom_y, top_x, top_y = map(int, fields["ENCLOSURE"].split())
            rows, columns = map(int, fields.get("ROWCOL", "1 1").split())
            origin_x, origin_y = map(int, fields.get("ORIGIN", "0 0").split())
            offset = list(map(int, fields.get("OFFSET", "0 0 0 0").split()))
            half_x = (columns * cut_x + (columns - 1) * space_x) / 2
            half_y = (rows * cut_y + (rows - 1) * space_y) / 2
            self.vias[name] = [
                (layer, origin_x + dx - half_x - ex, origin_y + dy - half_y - ey,
                 origin_x + dx + half_x + ex, origin_y + dy + half_y + ey)
                for layer, dx, dy, ex, ey in ((bottom, offset[0], offset[1], bottom_x, bottom_y),
                                              (top, offset[2], offset[3], top_x, top_y))]
        else:
            rects = re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
            if not rects or len(rects) != text.count("+ "):
                self.fail(number, f"unparsed via {name}")
                return
            self.vias[name] = [(layer, *sorted_box(*map(int, box))) for layer, *box in rects]

    def component(self, text, number):
        match = re.match(r"^- (\S+) (\S+)\b.*\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
        if not match:
            if "UNPLACED" not in text:
                self.fail(number, f"unparsed component: {text[:80]}")
            return
        _, master, _, x, y, orient = match.groups()
        macro = self.macros.get(master)
        if macro is None or macro["size"] is None:
            self.fail(number, f"no LEF for master {master}")
            return
        width, height = (round(v * self.units) for v in macro["size"])
        boxes = {}
        for layer, *box in [shape for pin in macro["pins"].values() for shape in pin["shapes"]] + macro["obs"]:
            box = [round(v * self.units) for v in box]
            old = boxes.get(layer, box)
            boxes[layer] = (min(old[0], box[0]), min(old[1], box[1]), max(old[2], box[2]), max(old[3], box[3]))
        for layer, box in boxes.items():
            x1, y1, x2, y2 = orient_box(box, orient, width, height)
            self.add(layer, (x1 + int(x), y1 + int(y), x2 + int(x), y2 + int(y)))

    def pin(self, text, number):
        name = text.split()[1]
        direction = re.search(r"\+ DIRECTION (\w+)", text)
        use = re.search(r"\+ USE (\w+)", text)
        pin = self.pins[name] = {"direction": direction and direction.group(1),
                                 "use": use.group(1) if use else "SIGNAL", "shapes": []}
        for port in re.split(r"\+ PORT", text)[1:] if "+ PORT" in text else [text]:
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            layers = re.findall(r"\+ LAYER (\S+)(?: MASK \d+| SPACING \d+| DESIGNRULEWIDTH \d+)* "
                                r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            if not place or not layers or len(layers) != port.count("+ LAYER") or "+ POLYGON" in port or "+ VIA" in port:
                self.fail(number, f"unparsed pin {name}")
                return
            _, x, y, orient = place.groups()
            for layer, *box in layers:
                x1, y1, x2, y2 = orient_box(sorted_box(*map(int, box)), orient, 0, 0)
                pin["shapes"].append((layer, x1 + int(x), y1 + int(y), x2 + int(x), y2 + int(y)))

    def net(self, text, number, special):
        text = re.sub(r"\+ (?:USE|SOURCE|WEIGHT)\b \w+", "", text)
        for route in re.split(r"\+ (?:ROUTED|FIXED|COVER)\b|\bNEW\b", text)[1:]:
            words = route.rstrip(" ;").split()
            layer = words[0] if words else None
            if layer not in self.tech_layers:
                self.fail(number, f"unparsed route: {route[:80]}")
                return
            if special:
                if len(words) < 2 or not words[1].isdigit():
                    self.fail(number, f"unparsed special route: {route[:80]}")
                    return
                width = int(words[1])
                rest = re.sub(r"\+ SHAPE \w+", "", " ".join(words[2:]))
            else:
                width = round((self.tech_layers[layer]["width"] or 0) * self.units)
                rest = " ".join(words[1:])
            self.path_shapes(layer, width, rest, number)

    def path_shapes(self, layer, width, route, number):
        half = width / 2
        previous = None
        for word in ROUTE_WORD.findall(route):
            if word.startswith("RECT"):
                values = [int(v) for v in word[4:].strip(" ()").split()]
                if previous is None or len(values) != 4:
                    self.fail(number, f"unparsed patch: {route[:80]}")
                    return
                x1, y1, x2, y2 = sorted_box(*values)
                self.add(layer, (previous[0] + x1, previous[1] + y1, previous[0] + x2, previous[1] + y2))
            elif word.startswith("("):
                match = POINT.fullmatch(word)
                if not match:
                    self.fail(number, f"unparsed point {word}")
                    return
                x, y, extension = match.groups()
                x = previous[0] if x == "*" else int(x)
                y = previous[1] if y == "*" else int(y)
                end = max(half, int(extension or 0))
                if previous is not None:
                    end = max(end, previous[2])
                    x1, y1, x2, y2 = sorted_box(previous[0], previous[1], x, y)
                    self.add(layer, (x1 - end, y1 - end, x2 + end, y2 + end))
                previous = (x, y, end)
            elif word.startswith("MASK") or word in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                continue
            elif word in self.vias and previous is not None:
                for via_layer, x1, y1, x2, y2 in self.vias[word]:
                    self.add(via_layer, (previous[0] + x1, previous[1] + y1, previous[0] + x2, previous[1] + y2))
            else:
                self.fail(number, f"unparsed route word {word}")
                return


def layout(args):
    report = Report(args.report)
    if not readable(report, args.lef, args.def_file, args.tech_lef, *args.cell_lefs):
        return report.close("VIEWS")
    abstract = read_lef_macros([args.lef], args.level, report).get(args.level)
    if abstract is None or abstract["size"] is None:
        report.fail(f"{args.lef}: no macro {args.level} with a size")
        return report.close("VIEWS")
    tech_layers, tech_vias = read_tech(args.tech_lef)
    macros = read_lef_macros(args.cell_lefs)
    obstructions = {}
    for layer, *box in abstract["obs"]:
        obstructions.setdefault(layer, []).append(box)
    design = Layout(args.def_file, tech_layers, tech_vias, macros, obstructions, report)
    if design.bad > 5:
        report.fail(f"{args.def_file}: {design.bad - 5} more unparsed statements")
    if design.bad or design.die is None:
        report.fail(f"{args.def_file}: layout not read")
        return report.close("VIEWS")
    units = design.units
    die = design.die

    def microns(box):
        return "(" + " ".join(f"{value / units:g}" for value in box) + ")"

    # SIZE
    size = ((die[2] - die[0]) / units, (die[3] - die[1]) / units)
    report.item(design.design == args.level, f"design {args.level}: DEF names {design.design}")
    report.item(all(abs(a - b) < 0.5 / units for a, b in zip(abstract["size"], size)),
                f"size {args.level}: LEF {abstract['size'][0]:g} x {abstract['size'][1]:g} um,"
                f" DEF {size[0]:g} x {size[1]:g} um")

    # PINS
    def describe(shapes):
        return f"{len(shapes)} " + " ".join(f"{layer}{microns(box)}" for layer, *box in shapes[:2]) \
            + (" ..." if len(shapes) > 2 else "")

    lef_pins = abstract["pins"]
    for name in sorted(set(lef_pins) | set(design.pins)):
        lef, placed = lef_pins.get(name), design.pins.get(name)
        if lef is None or placed is None:
            report.fail(f"pin {name}: only in the {'DEF' if lef is None else 'LEF'}")
            continue
        lef_shapes = sorted((layer, *(round(v * units) for v in box)) for layer, *box in lef["shapes"])
        def_shapes = sorted((layer, x1 - die[0], y1 - die[1], x2 - die[0], y2 - die[1])
                            for layer, x1, y1, x2, y2 in placed["shapes"])
        report.item(lef["direction"] == placed["direction"] and lef["use"] == placed["use"],
                    f"pin {name}: LEF {lef['direction']} {lef['use']}, DEF {placed['direction']} {placed['use']}")
        report.item(lef_shapes == def_shapes,
                    f"pin {name} shapes: LEF {describe(lef_shapes)}, DEF {describe(def_shapes)}")

    # OBSTRUCTIONS
    # Every routing layer with a shape in the layout must be blocked over each
    # shape that is not a pin.
    for layer, figures in sorted(tech_layers.items()):
        if figures["type"] != "ROUTING":
            continue
        used = design.layers.get(layer)
        blocked = design.obstructions.get(layer, [])
        lef_text = " ".join(microns(box) for box in blocked) or "none"
        if used is None:
            if blocked:
                report.note(f"obstruction {layer}: LEF {lef_text}, no shape in the layout")
            continue
        text = f"obstruction {layer}: {used['count']} shapes within {microns(used['extent'])}, LEF {lef_text}"
        if used["outside"]:
            text += f", {used['outside']} outside, first {microns(used['first'])}"
        report.item(not used["outside"], text)
    return report.close("VIEWS")


# FLAT REPORTS
def flat_ports(args):
    report = Report(args.report)
    flat = Path(args.flat_dir)
    if not readable(report, args.slice_lef, args.slice_lib, flat / "report.txt"):
        return report.close("HANDOFF")
    slice_pins = read_lef_macros([args.slice_lef]).get("lb_slice", {"pins": {}})["pins"]
    library = read_liberty(args.slice_lib, report) or {}
    clocks = {name for name, pin in library.items() if pin.get("clock") == "true"}
    ports = sorted(name for name, pin in slice_pins.items() if pin["use"] == "SIGNAL" and name not in clocks)
    expected = {f"{instance}/{name}" for instance in args.instances for name in ports}
    text = (flat / "report.txt").read_text()
    listed = set(re.findall(r"^(u_\S+/\S+)\s", text, re.M))
    listed |= {word for line in re.findall(r"^No timed path through \d+ pins: (.*)$", text, re.M) for word in line.split()}
    report.item(not expected - listed, f"report.txt lists {len(expected & listed)} of {len(expected)} slice pins"
                + (f", first missing {sorted(expected - listed)[0]}" if expected - listed else ""))
    for session in args.sessions:
        path = flat / session / "ports.csv"
        if not readable(report, path):
            continue
        with path.open() as handle:
            rows = {row["pin"] for row in csv.DictReader(handle)}
        report.item(not expected - rows, f"{session}/ports.csv lists {len(expected & rows)} of {len(expected)} slice pins"
                    + (f", first missing {sorted(expected - rows)[0]}" if expected - rows else ""))
    return report.close("HANDOFF")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("timing")
    command.add_argument("--level", required=True)
    command.add_argument("--corner", required=True)
    command.add_argument("--late", required=True)
    command.add_argument("--early", required=True)
    command.add_argument("--measured", required=True)
    command.add_argument("--tolerance", type=float, required=True)
    command.add_argument("--report", required=True)

    command = commands.add_parser("layout")
    command.add_argument("--level", required=True)
    command.add_argument("--lef", required=True)
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--tech-lef", required=True)
    command.add_argument("--cell-lefs", nargs="+", required=True)
    command.add_argument("--report", required=True)

    command = commands.add_parser("flat-ports")
    command.add_argument("--slice-lef", required=True)
    command.add_argument("--slice-lib", required=True)
    command.add_argument("--flat-dir", required=True)
    command.add_argument("--instances", nargs="+", required=True)
    command.add_argument("--sessions", nargs="+", required=True)
    command.add_argument("--report", required=True)

    args = parser.parse_args()
    return {"timing": timing, "layout": layout, "flat-ports": flat_ports}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
