#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from decimal import Decimal

PIN = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(.*?);", re.MULTILINE | re.DOTALL)
SHAPE = re.compile(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACEMENT = re.compile(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
BIT = re.compile(r"^(.*)\[(\d+)\]$")
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}
EDGE_ORDER = ["west", "east", "south", "north", "top face"]


def fail(message):
    sys.exit(f"pin table: {message}")


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.MULTILINE)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.MULTILINE)
    section = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.MULTILINE | re.DOTALL)
    if not units or not die or not section:
        fail(f"{path} lacks UNITS, DIEAREA or the PINS section")
    die = tuple(int(value) for value in die.groups())
    if die[0] != 0 or die[1] != 0:
        fail(f"die of {path} does not start at the origin")

    pins = []
    for name, body in PIN.findall(section.group(2)):
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", body)
        placement = PLACEMENT.search(body)
        shapes = SHAPE.findall(body)
        if not direction or not placement or not shapes:
            fail(f"pin {name} has no direction, placement or shape")
        x, y, orientation = placement.groups()
        # every pin the floorplan places is north-facing, so the shapes need no rotation
        if orientation != "N":
            fail(f"pin {name} is placed {orientation}, only N is handled")
        rectangles = [(layer, int(x) + int(lx), int(y) + int(ly), int(x) + int(ux), int(y) + int(uy))
                      for layer, lx, ly, ux, uy in shapes]
        pins.append((name, DIRECTIONS.get(direction.group(1), direction.group(1).lower()), rectangles))
    if len(pins) != int(section.group(1)):
        fail(f"PINS announces {section.group(1)} pins, {len(pins)} read")
    return int(units.group(1)), die, pins


def edge_of(rectangle, die):
    _, lx, ly, ux, uy = rectangle
    if lx <= die[0]:
        return "west"
    if ux >= die[2]:
        return "east"
    if ly <= die[1]:
        return "south"
    if uy >= die[3]:
        return "north"
    return "top face"


def microns(half_units, dbu):
    return f"{Decimal(half_units) / Decimal(2 * dbu):.3f}"


# a pin's position is its centre line where it meets the die edge; a strap's is its centre line and its extent
def position(rectangle, edge, die):
    _, lx, ly, ux, uy = rectangle
    if edge == "west":
        return 2 * die[0], ly + uy
    if edge == "east":
        return 2 * die[2], ly + uy
    if edge == "south":
        return lx + ux, 2 * die[1]
    if edge == "north":
        return lx + ux, 2 * die[3]
    return lx + ux, ly + uy


def span(values, dbu):
    low, high = min(values), max(values)
    if low == high:
        return microns(low, dbu)
    return f"{microns(low, dbu)} to {microns(high, dbu)}"


def smallest_pitch(entries, axis, dbu):
    by_layer = defaultdict(list)
    for layer, point in entries:
        by_layer[layer].append(point[axis])
    pitches = []
    for layer in sorted(by_layer):
        values = sorted(by_layer[layer])
        steps = [high - low for low, high in zip(values, values[1:]) if high > low]
        if steps:
            pitches.append((layer, min(steps)))
    if len(by_layer) == 1:
        return "".join(microns(step, dbu) for _, step in pitches)
    return ", ".join(f"{microns(step, dbu)} ({layer})" for layer, step in pitches)


def rows(dbu, die, pins, every_bit):
    groups = {}
    for name, direction, rectangles in pins:
        bit = BIT.match(name)
        key = name if every_bit or not bit else bit.group(1)
        groups.setdefault(key, []).append((name, bit, direction, rectangles))

    table = []
    for key, members in groups.items():
        directions = {direction for _, _, direction, _ in members}
        if len(directions) != 1:
            fail(f"{key} mixes directions {sorted(directions)}")
        entries = []
        edges = set()
        for name, _, _, rectangles in members:
            for rectangle in rectangles:
                edge = edge_of(rectangle, die)
                edges.add(edge)
                entries.append((rectangle[0], position(rectangle, edge, die), rectangle))
        if len(edges) != 1:
            fail(f"{key} lies on more than one edge: {sorted(edges)}")
        edge = edges.pop()

        label = key
        count = len(entries)
        if len(members) > 1 or (members[0][1] and not every_bit):
            indices = sorted(int(bit.group(2)) for _, bit, _, _ in members)
            if indices != list(range(indices[0], indices[0] + len(indices))):
                fail(f"bus {key} has gaps in its bits")
            label = f"{key}[{indices[-1]}:{indices[0]}]"
            count = len(members)

        layers = ", ".join(sorted({layer for layer, _, _ in entries}))
        xs = [point[0] for _, point, _ in entries]
        ys = [point[1] for _, point, _ in entries]
        pitch = ""
        if edge == "top face":
            # straps run north-south across the block, so their extent is the y range of the shapes
            ys = [value for _, _, (_, _, ly, _, uy) in entries for value in (2 * ly, 2 * uy)]
            pitch = smallest_pitch([(layer, point) for layer, point, _ in entries], 0, dbu)
        elif len(entries) > 1:
            axis = 1 if edge in ("west", "east") else 0
            pitch = smallest_pitch([(layer, point) for layer, point, _ in entries], axis, dbu)
        table.append((EDGE_ORDER.index(edge), label.lower(), [f"``{label}``", directions.pop(), layers, edge,
                                                               str(count), span(xs, dbu), span(ys, dbu), pitch]))
    table.sort(key=lambda row: (row[0], row[1]))
    return [row[2] for row in table]


def main():
    parser = argparse.ArgumentParser(description="pin table of a routed DEF as reStructuredText")
    parser.add_argument("def_file")
    parser.add_argument("--bits", action="store_true", help="one row for every bit of a bus")
    args = parser.parse_args()

    dbu, die, pins = read_def(args.def_file)
    if not pins:
        fail(f"{args.def_file} has no pins")
    header = ["pin", "direction", "layer", "edge", "pins", "x (um)", "y (um)", "pitch (um)"]
    table = [header] + rows(dbu, die, pins, args.bits)
    widths = [max(len(row[column]) for row in table) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for index, row in enumerate(table):
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        if index == 0:
            lines.append(rule)
    lines.append(rule)
    print("\n".join(lines))

if __name__ == "__main__":
    main()
