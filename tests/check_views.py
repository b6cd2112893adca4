#!/usr/bin/env python3
"""Compares the block's hand-off views with its routed DEF and its port budgets."""

import argparse
import bisect
import fnmatch
import re
import sys
import tomllib
from pathlib import Path

EDGE_TOLERANCE_UM = 0.001
INTERFACES = [
    ("detections", ["s_axis_*"]),
    ("points", ["m_axis_*"]),
    ("results", ["res_*"]),
    ("fabric", ["h*", "irq"]),
    ("scan", ["scan_in*", "scan_out*"]),
]


class Unreadable(Exception):
    pass


# DEF

ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def place_box(box, origin, orientation):
    turn = ORIENTATIONS[orientation]
    x1, y1 = turn(box[0], box[1])
    x2, y2 = turn(box[2], box[3])
    return (min(x1, x2) + origin[0], min(y1, y2) + origin[1], max(x1, x2) + origin[0], max(y1, y2) + origin[1])


def read_def_pin(statement, dbu):
    parts = [part.split() for part in statement.split("+")]
    name = parts[0][1]
    pin = {"direction": "INPUT", "special": False, "shapes": []}
    pending = []
    for words in parts[1:]:
        if not words:
            continue
        key = words[0]
        if key == "DIRECTION":
            pin["direction"] = words[1]
        elif key == "SPECIAL":
            pin["special"] = True
        elif key == "LAYER":
            numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            if len(numbers) < 4:
                raise Unreadable(f"DEF pin {name}: layer shape without two points")
            pending.append((words[1], tuple(numbers[-4:])))
        elif key in ("POLYGON", "VIA"):
            raise Unreadable(f"DEF pin {name}: {key} shapes are not read")
        elif key in ("PLACED", "FIXED", "COVER"):
            origin = (int(words[2]), int(words[3]))
            for layer, box in pending:
                placed = place_box(box, origin, words[5])
                pin["shapes"].append((layer, tuple(value / dbu for value in placed)))
            pending = []
    if pending:
        raise Unreadable(f"DEF pin {name}: shapes without a placement")
    return name, pin


def read_def(path):
    dbu = None
    die = None
    pins = {}
    statement = None
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if statement is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    dbu = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    if len(numbers) != 4:
                        raise Unreadable("DEF die area is not a rectangle")
                    die = numbers
                elif words[0] == "PINS":
                    statement = ""
                continue
            if words[:2] == ["END", "PINS"]:
                break
            statement += " " + line.strip()
            if statement.rstrip().endswith(";"):
                name, pin = read_def_pin(statement.strip().rstrip(";"), dbu)
                pins[name] = pin
                statement = ""
    if dbu is None or die is None or not pins:
        raise Unreadable(f"{path}: no units, die area or pins")
    # the LEF counts from the die's lower left corner
    left, bottom = die[0] / dbu, die[1] / dbu
    for pin in pins.values():
        pin["shapes"] = [(layer, (x1 - left, y1 - bottom, x2 - left, y2 - bottom))
                         for layer, (x1, y1, x2, y2) in pin["shapes"]]
    return ((die[2] - die[0]) / dbu, (die[3] - die[1]) / dbu), pins


# LEF

def read_lef(path):
    size = None
    pins = {}
    obstructions = {}
    pin = None
    layer = None
    in_obstruction = False
    with open(path) as source:
        for line in source:
            words = line.replace(";", " ").split()
            if not words or words[0].startswith("#"):
                continue
            key = words[0]
            if key == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif key == "PIN":
                pin = {"direction": "INPUT", "shapes": []}
                pins[words[1]] = pin
            elif key == "OBS":
                in_obstruction = True
                pin = None
            elif key == "END" and len(words) == 2 and pin is not None and words[1] in pins:
                pin = None
            elif key == "END" and len(words) == 1 and in_obstruction:
                in_obstruction = False
            elif key == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif key == "LAYER":
                layer = words[1]
            elif key == "RECT":
                numbers = [float(word) for word in words[1:] if re.fullmatch(r"-?[\d.]+", word)]
                if len(numbers) != 4:
                    raise Unreadable(f"{path}: RECT without four numbers: {line.strip()}")
                if pin is not None:
                    pin["shapes"].append((layer, tuple(numbers)))
                elif in_obstruction:
                    obstructions.setdefault(layer, []).append(tuple(numbers))
            elif key == "POLYGON":
                raise Unreadable(f"{path}: POLYGON shapes are not read")
    if size is None or not pins:
        raise Unreadable(f"{path}: no SIZE or no pins")
    return size, pins, obstructions


def edges(shapes, size):
    found = set()
    for _, (x1, y1, x2, y2) in shapes:
        sides = set()
        if x1 <= EDGE_TOLERANCE_UM:
            sides.add("west")
        if x2 >= size[0] - EDGE_TOLERANCE_UM:
            sides.add("east")
        if y1 <= EDGE_TOLERANCE_UM:
            sides.add("south")
        if y2 >= size[1] - EDGE_TOLERANCE_UM:
            sides.add("north")
        found |= sides or {"inside"}
    return found


def shape_keys(shapes):
    return sorted((layer, tuple(round(value, 3) for value in box)) for layer, box in shapes)


# Liberty

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|\\|[^\s(){}:;,"\\]+')


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse_liberty(text):
    tokens = [token for token in TOKEN.findall(re.sub(r"/\*.*?\*/", " ", text, flags=re.S)) if token != "\\"]
    position = 0

    def statement_list(group):
        nonlocal position
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if position >= len(tokens):
                raise Unreadable(f"Liberty ends after {name}")
            if tokens[position] == ":":
                end = tokens.index(";", position)
                group.attributes[name] = " ".join(unquote(token) for token in tokens[position + 1:end])
                position = end + 1
            elif tokens[position] == "(":
                end = tokens.index(")", position)
                arguments = [unquote(token) for token in tokens[position + 1:end] if token != ","]
                position = end + 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    child = Group(name, arguments)
                    statement_list(child)
                    if position >= len(tokens) or tokens[position] != "}":
                        raise Unreadable(f"Liberty group {name} is not closed")
                    position += 1
                    group.groups.append(child)
                else:
                    group.attributes.setdefault(name, arguments)
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
            else:
                raise Unreadable(f"Liberty: unexpected {tokens[position]!r} after {name}")

    top = Group("file", [])
    try:
        statement_list(top)
    except ValueError as error:
        raise Unreadable(f"Liberty: {error}")
    libraries = top.find("library")
    if len(libraries) != 1:
        raise Unreadable("Liberty: not exactly one library group")
    return libraries[0]


def numbers(text):
    return [float(value) for value in text.replace(",", " ").split()]


class Table:
    """A lookup table as rows along index_1 and columns along index_2; a one-axis table is one column."""

    def __init__(self, group, templates):
        template = templates.get(group.arguments[0] if group.arguments else "scalar")
        values = group.attributes.get("values")
        if values is None:
            raise Unreadable(f"table {group.kind} without values")
        self.variables = []
        self.indices = []
        for index in (1, 2):
            variable = template.attributes.get(f"variable_{index}") if template else None
            axis = group.attributes.get(f"index_{index}") or (template.attributes.get(f"index_{index}") if template else None)
            if variable and axis:
                self.variables.append(variable)
                self.indices.append(numbers(axis[0]))
        rows = [numbers(row) for row in values]
        if len(self.indices) == 1:
            rows = [[value] for value in rows[0]]
        self.rows = rows
        shape = [len(axis) for axis in self.indices] + [1] * (2 - len(self.indices))
        if len(rows) != shape[0] or any(len(row) != shape[1] for row in rows):
            raise Unreadable(f"table {group.kind}: values do not fit the index")

    def worst(self, variable=None, at=None):
        """Largest value over every axis but the named one, which is interpolated at its value."""
        if variable not in self.variables:
            return max(max(row) for row in self.rows)
        if self.variables.index(variable) == 0:
            lines = [list(column) for column in zip(*self.rows)]
        else:
            lines = self.rows
        axis = self.indices[self.variables.index(variable)]
        return max(interpolate(axis, line, at) for line in lines)


def interpolate(axis, values, at):
    if len(axis) == 1:
        return values[0]
    upper = min(max(bisect.bisect_left(axis, at), 1), len(axis) - 1)
    lower = upper - 1
    share = (at - axis[lower]) / (axis[upper] - axis[lower])
    return values[lower] + share * (values[upper] - values[lower])


def read_liberty(path):
    text = Path(path).read_text()
    library = parse_liberty(text)
    unit = library.attributes.get("time_unit", "1ns").strip('"')
    match = re.fullmatch(r"(\d+(?:\.\d+)?)(ps|ns)", unit)
    if not match:
        raise Unreadable(f"{path}: time unit {unit}")
    scale = float(match.group(1)) * (1000.0 if match.group(2) == "ns" else 1.0)
    templates = {group.arguments[0]: group for group in library.find("lu_table_template")}
    cells = library.find("cell")
    if len(cells) != 1:
        raise Unreadable(f"{path}: not exactly one cell")
    ports = {}

    def add_pin(group, direction):
        ports[group.arguments[0]] = {
            "direction": group.attributes.get("direction", direction),
            "clock": group.attributes.get("clock") == "true",
            "timing": group.find("timing"),
        }

    for group in cells[0].groups:
        if group.kind == "pin":
            add_pin(group, None)
        elif group.kind == "bus":
            members = group.find("pin")
            if not members:
                raise Unreadable(f"{path}: bus {group.arguments[0]} without pins")
            for member in members:
                add_pin(member, group.attributes.get("direction"))
    arrivals = {}
    match = re.search(r"/\* mean clock arrival at the registers: ([^*]*)\*/", text)
    if match:
        for clock, value in re.findall(r"(\S+) (-?[\d.]+) ps", match.group(1)):
            arrivals[clock] = float(value)
    return {"ports": ports, "templates": templates, "scale": scale, "arrivals": arrivals}


# configuration

def read_config(path):
    config = tomllib.loads(Path(path).read_text())
    merged = {"timing": {"clock": [], "port": []}, "allow": []}
    includes = config.get("include") or []
    if isinstance(includes, str):
        includes = [includes]
    for part in [config] + [tomllib.loads(Path(name).read_text()) for name in includes]:
        merged["timing"]["clock"] += part.get("timing", {}).get("clock", [])
        merged["timing"]["port"] += part.get("timing", {}).get("port", [])
        merged["allow"] += part.get("allow", [])
        if "routing" in part:
            merged["routing"] = part["routing"]
    return merged


def func_entries(entries):
    return [entry for entry in entries if "func" in entry.get("modes", [])]


def budget(config, port, direction):
    """The port's late budget in ps and the load in fF that the configuration gives it."""
    key = "input_ns" if direction == "input" else "output_ns"
    found = None
    load = None
    for entry in func_entries(config["timing"]["port"]):
        names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
        if not any(fnmatch.fnmatchcase(port, name) for name in names):
            continue
        if found is None and key in entry:
            found = entry[key][1] * 1000.0
        if load is None and "load_ff" in entry:
            load = entry["load_ff"]
    return found, load


# checks

class Report:
    def __init__(self):
        self.failures = 0

    def item(self, ok, label, message):
        print(f"{'PASS' if ok else 'FAIL'} {label}: {message}")
        if not ok:
            self.failures += 1


def check_lef(report, lef_path, die, def_pins, config):
    size, pins, obstructions = read_lef(lef_path)
    same = all(abs(a - b) < EDGE_TOLERANCE_UM for a, b in zip(size, die))
    report.item(same, "lef size", f"{size[0]:g} x {size[1]:g} um, the DEF's die is {die[0]:g} x {die[1]:g} um")

    faults = 0
    for name in sorted(set(def_pins) | set(pins)):
        if name not in pins:
            report.item(False, f"lef pin {name}", "missing from the LEF")
            faults += 1
            continue
        if name not in def_pins:
            report.item(False, f"lef pin {name}", "not a pin of the DEF")
            faults += 1
            continue
        expected, found = def_pins[name], pins[name]
        problems = []
        if found["direction"] != expected["direction"]:
            problems.append(f"direction {found['direction'].lower()} in the LEF, {expected['direction'].lower()} in the DEF")
        lef_layers = sorted({layer for layer, _ in found["shapes"]})
        def_layers = sorted({layer for layer, _ in expected["shapes"]})
        if lef_layers != def_layers:
            problems.append(f"layer {' '.join(lef_layers)} in the LEF, {' '.join(def_layers)} in the DEF")
        lef_edges = sorted(edges(found["shapes"], size))
        def_edges = sorted(edges(expected["shapes"], die))
        if lef_edges != def_edges:
            problems.append(f"edge {' '.join(lef_edges)} in the LEF, {' '.join(def_edges)} in the DEF")
        if not problems and shape_keys(found["shapes"]) != shape_keys(expected["shapes"]):
            problems.append("shapes differ from the DEF's")
        for problem in problems:
            report.item(False, f"lef pin {name}", problem)
        faults += bool(problems)
    if not faults:
        report.item(True, "lef pins", f"{len(pins)} pins equal the DEF's in name, direction, layer, edge and shape")

    top = config.get("routing", {}).get("top_layer")
    if not top or not re.fullmatch(r"M\d+", top):
        report.item(False, "lef obstructions", "no top routing layer in the configuration")
        return
    layers = [f"M{number}" for number in range(1, int(top[1:]) + 1)]
    open_layers = [layer for layer in layers if not any(
        box[0] <= 0 and box[1] <= 0 and box[2] >= size[0] - EDGE_TOLERANCE_UM and box[3] >= size[1] - EDGE_TOLERANCE_UM
        for box in obstructions.get(layer, []))]
    report.item(not open_layers, "lef obstructions",
                f"{layers[0]} to {layers[-1]} closed over the die" if not open_layers else f"{' '.join(open_layers)} not closed over the die")


def check_liberty_ports(report, corner, liberty, def_pins, clocks):
    faults = 0
    for name, pin in sorted(def_pins.items()):
        if pin["special"]:
            continue
        port = liberty["ports"].get(name)
        if port is None:
            report.item(False, f"liberty {corner} port {name}", "missing")
            faults += 1
        elif (port["direction"] or "").upper() != pin["direction"]:
            report.item(False, f"liberty {corner} port {name}", f"direction {port['direction']}, the DEF has {pin['direction'].lower()}")
            faults += 1
    extra = sorted(set(liberty["ports"]) - {name for name, pin in def_pins.items() if not pin["special"]})
    for name in extra:
        report.item(False, f"liberty {corner} port {name}", "not a port of the DEF")
        faults += 1
    if not faults:
        report.item(True, f"liberty {corner} ports", f"{len(liberty['ports'])} ports with the DEF's directions")
    found = sorted(name for name, port in liberty["ports"].items() if port["clock"])
    report.item(found == sorted(clocks), f"liberty {corner} clocks", f"{' '.join(found) or 'none'}, expected {' '.join(sorted(clocks))}")


def arc_value(timing, table_kinds, load, templates):
    # the parent's slews are not known here, so each table gives its worst entry over the transition axes
    values = []
    for kind in table_kinds:
        for group in timing.find(kind):
            table = Table(group, templates)
            values.append(table.worst("total_output_net_capacitance", load))
    return max(values) if values else None


def check_budgets(report, corner, liberty, config, periods, allowed):
    scale = liberty["scale"]
    missing_arrival = sorted(set(periods) - set(liberty["arrivals"]))
    if missing_arrival:
        report.item(False, f"budget {corner}", f"no mean clock arrival for {' '.join(missing_arrival)} in the model")
        return
    worst = {}
    for name, port in sorted(liberty["ports"].items()):
        direction = port["direction"]
        if direction not in ("input", "output"):
            continue
        port_budget, load = budget(config, name, direction)
        if port_budget is None:
            continue
        interface = next((label for label, patterns in INTERFACES
                          if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)), "other")
        kinds = ("setup_rising",) if direction == "input" else ("rising_edge",)
        tables = ("rise_constraint", "fall_constraint") if direction == "input" else ("cell_rise", "cell_fall")
        arcs = 0
        for timing in port["timing"]:
            clock = timing.attributes.get("related_pin")
            if timing.attributes.get("timing_type") not in kinds or clock not in periods:
                continue
            value = arc_value(timing, tables, load, liberty["templates"])
            if value is None:
                continue
            arcs += 1
            value *= scale
            arrival = liberty["arrivals"][clock]
            # arcs count from the clock pin, budgets from the mean arrival at the registers
            used = value + arrival if direction == "input" else value - arrival
            margin = periods[clock] - used - port_budget
            key = (interface, direction)
            if key not in worst or margin < worst[key][0]:
                worst[key] = (margin, name, clock, value, port_budget)
        if not arcs and name not in allowed:
            report.item(False, f"budget {interface} {direction}", f"{name} has no {kinds[0]} arc to a clock")
    if not worst:
        report.item(False, f"budget {corner}", "no port with a budget has an arc")
        return
    for (interface, direction), (margin, name, clock, value, port_budget) in sorted(worst.items()):
        arc = "setup" if direction == "input" else "clock to output"
        report.item(margin >= 0, f"budget {interface} {direction}",
                    f"worst margin {margin:.1f} ps at {corner} on {name} ({arc} {value:.1f} ps from {clock}, "
                    f"mean arrival {liberty['arrivals'][clock]:.1f} ps, budget {port_budget:.0f} ps, "
                    f"period {periods[clock]:.0f} ps)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--slow", required=True, help="Liberty model at SS, which the budgets are read from")
    parser.add_argument("--fast", required=True, help="Liberty model at FF")
    parser.add_argument("--config", required=True, help="the sign-off configuration, with its included limits")
    arguments = parser.parse_args()

    report = Report()
    try:
        config = read_config(arguments.config)
        periods = {entry["name"]: entry["period_ns"] * 1000.0 for entry in func_entries(config["timing"]["clock"])}
        if not periods:
            raise Unreadable("no clock of the func mode in the configuration")
        allowed = {name for entry in config["allow"] if entry.get("what") in ("constant_output", "unread_input")
                   for name in entry.get("names", [])}
        die, def_pins = read_def(arguments.def_path)
        check_lef(report, arguments.lef, die, def_pins, config)
        for corner, path in (("SS", arguments.slow), ("FF", arguments.fast)):
            liberty = read_liberty(path)
            check_liberty_ports(report, corner, liberty, def_pins, periods)
            if corner == "SS":
                check_budgets(report, corner, liberty, config, periods, allowed)
    except (Unreadable, OSError, KeyError, ValueError, IndexError, tomllib.TOMLDecodeError) as error:
        report.item(False, "views check", f"cannot read the views: {error}")
    print(f"views check: {'PASS' if not report.failures else f'FAIL, {report.failures} failures'}")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
