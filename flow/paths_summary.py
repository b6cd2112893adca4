#!/usr/bin/env python3
import re
import sys

# one line a path from a timing report with input pins: slack, start, end, the cell and wire delay of the data
# path, and the three stages that take the most time

POINT = re.compile(r"^\s*(?:\d+\s+)?(?:[-\d.]+\s+)?(?:[-\d.]+\s+)?([-\d.]+)\s+([-\d.]+)\s+[v^]\s+(\S+)(?:\s+\((\S+)\))?\s*$")


def paths(text):
    for block in text.split("Startpoint: ")[1:]:
        start = block.split()[0]
        end = re.search(r"Endpoint: (\S+)", block).group(1)
        slack = re.search(r"([-\d.]+)\s+slack \((?:MET|VIOLATED)\)", block)
        if not slack:
            sys.exit(f"paths summary: no slack for the path from {start}")
        # the data path lies between the last clock pin and the arrival line
        body = block.split("data arrival time")[0]
        lines = body.splitlines()
        first = max((i for i, line in enumerate(lines) if re.search(r"/(CLK|clk)\b", line)), default=0)
        cells = 0.0
        wires = 0.0
        stages = []
        for line in lines[first + 1:]:
            match = POINT.match(line)
            if not match:
                continue
            delay = float(match.group(1))
            pin = match.group(3)
            if match.group(4) and re.search(r"/[A-Z]+\d*$", pin) and not re.search(r"/(Y|Q|QN|CON|SN|GCLK|dout\S*)$", pin):
                wires += delay
            else:
                cells += delay
                stages.append((delay, f"{pin} ({match.group(4)})" if match.group(4) else pin))
        stages.sort(reverse=True)
        top = ", ".join(f"{name} {delay:.1f}" for delay, name in stages[:3])
        yield float(slack.group(1)), start, end, cells, wires, top


def main():
    text = open(sys.argv[1]).read()
    found = list(paths(text))
    if not found:
        sys.exit(f"paths summary: no path in {sys.argv[1]}")
    for slack, start, end, cells, wires, top in found:
        print(f"{slack:7.1f} ps  {start} -> {end}  cells {cells:.1f} ps, wires {wires:.1f} ps; largest: {top}")


main()
