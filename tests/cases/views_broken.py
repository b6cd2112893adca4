#!/usr/bin/env python3
import argparse
import re
import sys

SETUP_DELAY_PS = 500.0


def group_span(lines, header):
    """First and last line of the Liberty group that opens with the header."""
    start = next((number for number, line in enumerate(lines) if line.strip() == header), None)
    if start is None:
        sys.exit(f"views_broken: no line {header}")
    depth = 0
    for number in range(start, len(lines)):
        depth += lines[number].count("{") - lines[number].count("}")
        if depth == 0:
            return start, number
    sys.exit(f"views_broken: {header} is not closed")


def pin_north(lines, pin):
    size = next((line.split() for line in lines if line.split()[:1] == ["SIZE"]), None)
    if size is None:
        sys.exit("views_broken: the LEF has no SIZE")
    width, height = float(size[1]), float(size[3])
    start = lines.index(f"  PIN {pin}\n")
    end = lines.index(f"  END {pin}\n", start)
    rects = [number for number in range(start, end) if lines[number].split()[:1] == ["RECT"]]
    if len(rects) != 1:
        sys.exit(f"views_broken: pin {pin} has {len(rects)} shapes")
    x1, y1, x2, y2 = (float(value) for value in lines[rects[0]].split()[1:5])
    middle = round(width / 2, 3)
    # the shape turns a quarter, so that it leaves the die through the north edge
    lines[rects[0]] = f"        RECT  {middle:g} {height - (x2 - x1):g} {middle + (y2 - y1):g} {height:g} ;\n"
    print(f"views_broken: pin {pin} moved to x {middle:g} um on the north edge")


def setup_late(lines, pin):
    start, end = group_span(lines, f'pin("{pin}") {{')
    setup = False
    changed = 0
    for number in range(start, end):
        line = lines[number]
        if "timing_type" in line:
            setup = "setup_rising" in line
        elif setup and re.match(r'\s*(values\()?"', line):
            lines[number] = re.sub(r"-?\d+(\.\d+)?", lambda match: f"{float(match.group()) + SETUP_DELAY_PS:g}", line)
            changed += 1
    if not changed:
        sys.exit(f"views_broken: pin {pin} has no setup table")
    print(f"views_broken: setup of {pin} raised by {SETUP_DELAY_PS:g} ps in {changed} table rows")


def port_dropped(lines, pin):
    start, end = group_span(lines, f'pin("{pin}") {{')
    del lines[start:end + 1]
    print(f"views_broken: pin {pin} taken out of the model")


def main():
    parser = argparse.ArgumentParser(description="copy a hand-off view with one fault")
    parser.add_argument("kind", choices=["pin_north", "setup_late", "port_dropped"])
    parser.add_argument("view")
    parser.add_argument("output")
    parser.add_argument("pin")
    args = parser.parse_args()

    with open(args.view) as source:
        lines = source.readlines()
    {"pin_north": pin_north, "setup_late": setup_late, "port_dropped": port_dropped}[args.kind](lines, args.pin)
    with open(args.output, "w") as output:
        output.writelines(lines)


if __name__ == "__main__":
    main()
