#!/usr/bin/env python3
import argparse
import glob
import os
import re
import struct
import sys
import zlib

import numpy

SCALE = 4.0
BIN_UM = 2.16
BACKGROUND = (24, 24, 28)
MACRO = (150, 150, 160)
MACRO_EDGE = (230, 230, 235)
STRAP = (120, 120, 140)
LEAF = (255, 150, 40)
TRUNK = (255, 255, 90)
PIN = (90, 220, 255)
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def read_sizes(lef_files):
    sizes = {}
    for name in lef_files:
        macro = None
        for line in open(name):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(name):
    die = None
    units = None
    components = []
    trunk = []
    leaf = []
    straps = []
    pins = []
    section = None
    net_is_clock = False
    net_is_trunk = False
    net_segments = []
    layer = None
    for line in open(name):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = float(words[3])
        elif words[0] == "DIEAREA":
            die = [float(value) / units for value in re.findall(r"-?\d+", line)]
        elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS"):
            section = words[0]
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
        elif section == "COMPONENTS":
            match = re.search(r"^\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
            if match:
                components.append((match.group(2), float(match.group(3)) / units, float(match.group(4)) / units, match.group(5)))
        elif section == "PINS":
            match = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                pins.append((float(match.group(1)) / units, float(match.group(2)) / units))
        elif section == "SPECIALNETS":
            match = re.search(r"(?:ROUTED|NEW)\s+(M\d+)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", line)
            if match and match.group(1) in ("M7", "M8", "M9"):
                x0 = float(match.group(3)) / units
                y0 = float(match.group(4)) / units
                x1 = x0 if match.group(5) == "*" else float(match.group(5)) / units
                y1 = y0 if match.group(6) == "*" else float(match.group(6)) / units
                straps.append((x0, y0, x1, y1, float(match.group(2)) / units))
        elif section == "NETS":
            if words[0] == "-":
                net_is_clock = False
                # the port clocks' own trees, ahead of the clock gates
                net_is_trunk = re.search(r"(^|_)h?clk$", words[1]) is not None and words[1] not in ("clk", "hclk")
                net_segments = []
            if "CLOCK" in words and "USE" in words:
                net_is_clock = True
            for match in re.finditer(r"(?:ROUTED|NEW)\s+(M\d+)[^()]*\(\s*(-?\d+)\s+(-?\d+)[^()]*\)\s+\(\s*(\S+)\s+(\S+)[^()]*\)", line):
                x0 = float(match.group(2)) / units
                y0 = float(match.group(3)) / units
                x1 = x0 if match.group(4) == "*" else float(match.group(4)) / units
                y1 = y0 if match.group(5) == "*" else float(match.group(5)) / units
                net_segments.append((x0, y0, x1, y1))
            if line.rstrip().endswith(";"):
                if net_is_clock:
                    (trunk if net_is_trunk else leaf).extend(net_segments)
                net_segments = []
    if die is None or not components:
        sys.exit(f"picture: {name} has no die area or no components")
    return die, components, trunk, leaf, straps, pins


def footprint(x, y, size, orient):
    width, height = size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def blend(image, mask, color, alpha):
    image[mask] = (1.0 - alpha) * image[mask] + alpha * numpy.array(color, dtype=float)


def draw_box(image, box, color, alpha=1.0):
    height = image.shape[0]
    x0, y0, x1, y1 = [int(round(value * SCALE)) for value in box]
    x0, x1 = max(min(x0, x1), 0), min(max(x0, x1) + 1, image.shape[1])
    y0, y1 = max(min(y0, y1), 0), min(max(y0, y1) + 1, height)
    if x1 <= x0 or y1 <= y0:
        return
    region = image[height - y1:height - y0, x0:x1]
    region[:] = (1.0 - alpha) * region + alpha * numpy.array(color, dtype=float)


def draw_segment(image, segment, half_width, color, alpha):
    x0, y0, x1, y1 = segment
    draw_box(image, (min(x0, x1) - half_width, min(y0, y1) - half_width,
                     max(x0, x1) + half_width, max(y0, y1) + half_width), color, alpha)


def heat(value):
    # dark blue through green to red as the bin fills
    stops = [(0.0, (30, 40, 90)), (0.4, (40, 110, 170)), (0.6, (60, 170, 110)), (0.75, (220, 200, 60)), (0.9, (230, 90, 40)), (1.0, (200, 30, 30))]
    value = min(max(value, 0.0), 1.0)
    for (low, low_color), (high, high_color) in zip(stops, stops[1:]):
        if value <= high:
            share = (value - low) / (high - low)
            return tuple(a + share * (b - a) for a, b in zip(low_color, high_color))
    return stops[-1][1]


def write_png(name, image):
    height, width, _ = image.shape
    rows = numpy.clip(image, 0, 255).astype(numpy.uint8)
    raw = b"".join(b"\x00" + rows[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(name, "wb") as output:
        output.write(b"\x89PNG\r\n\x1a\n")
        output.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        output.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        output.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="draw macros, cell density, clock wiring and power straps of a routed DEF")
    parser.add_argument("def_file")
    parser.add_argument("png")
    args = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")) + [os.path.join(platform, "fakeram_256x64.lef")]
    sizes = read_sizes(lefs)
    die, components, trunk, leaf, straps, pins = read_def(args.def_file)
    width = int(round(die[2] * SCALE)) + 1
    height = int(round(die[3] * SCALE)) + 1
    image = numpy.zeros((height, width, 3))
    image[:] = BACKGROUND

    # standard-cell density in bins
    columns = int(die[2] / BIN_UM) + 1
    rows = int(die[3] / BIN_UM) + 1
    area = numpy.zeros((rows, columns))
    macros = []
    missing = set()
    for master, x, y, orient in components:
        if master not in sizes:
            missing.add(master)
            continue
        box = footprint(x, y, sizes[master], orient)
        if master.startswith("fakeram"):
            macros.append(box)
        elif not PHYSICAL.match(master):
            center_x = (box[0] + box[2]) / 2
            center_y = (box[1] + box[3]) / 2
            area[int(center_y / BIN_UM), int(center_x / BIN_UM)] += (box[2] - box[0]) * (box[3] - box[1])
    if missing:
        sys.exit(f"picture: no LEF size for {sorted(missing)[:5]}")
    density = area / (BIN_UM * BIN_UM)
    for row in range(rows):
        for column in range(columns):
            if density[row, column] > 0:
                draw_box(image, (column * BIN_UM, row * BIN_UM, (column + 1) * BIN_UM, (row + 1) * BIN_UM), heat(density[row, column]))

    # macros, straps, clock wiring and pins
    for box in macros:
        draw_box(image, box, MACRO)
        draw_box(image, (box[0], box[1], box[2], box[1] + 0.3), MACRO_EDGE)
        draw_box(image, (box[0], box[3] - 0.3, box[2], box[3]), MACRO_EDGE)
        draw_box(image, (box[0], box[1], box[0] + 0.3, box[3]), MACRO_EDGE)
        draw_box(image, (box[2] - 0.3, box[1], box[2], box[3]), MACRO_EDGE)
    for x0, y0, x1, y1, strap_width in straps:
        draw_segment(image, (x0, y0, x1, y1), strap_width / 2, STRAP, 0.12)
    for segment in leaf:
        draw_segment(image, segment, 0.03, LEAF, 0.3)
    for segment in trunk:
        draw_segment(image, segment, 0.2, TRUNK, 0.9)
    for x, y in pins:
        draw_box(image, (x - 0.4, y - 0.4, x + 0.4, y + 0.4), PIN)
    write_png(args.png, image)
    print(f"picture: {len(components)} components, {len(macros)} macros, {len(trunk)} trunk and {len(leaf)} leaf clock segments, "
          f"{len(straps)} M7 to M9 straps, peak bin density {density.max():.2f}, {width} x {height} pixels in {args.png}")


main()
