#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import sys

SIGNAL = re.compile(r"^(\s*)\((\S+) \(T0 (\d+)\) \(T1 (\d+)\).*\(TC (\d+)\)\)\s*$")


def open_gates(source, window_ps, target):
    with open(source) as handle:
        lines = handle.readlines()
    cells = 0
    index = 0
    while index < len(lines):
        if lines[index].strip() != "(INSTANCE u_cell":
            index += 1
            continue
        rows = {}
        probe = index + 2
        while probe < len(lines) and lines[probe].strip() != ")":
            signal = SIGNAL.match(lines[probe])
            if signal:
                rows[signal.group(2)] = (probe, signal)
            probe += 1
        if not {"CLK", "GCLK", "ENA"} <= rows.keys():
            sys.exit(f"idle_gates_open: the clock gate at line {index + 1} of {source} lacks CLK, GCLK or ENA")

        # enable held high through the window, output toggling with the clock
        _, clock = rows["CLK"]
        indent = clock.group(1)
        duration = int(clock.group(3)) + int(clock.group(4))
        high = int(clock.group(4))
        toggles = int(clock.group(5))
        line, _ = rows["GCLK"]
        lines[line] = f"{indent}(GCLK (T0 {duration - high}) (T1 {high}) (TZ 0) (TX 0) (TB 0) (TC {toggles}))\n"
        line, _ = rows["ENA"]
        lines[line] = f"{indent}(ENA (T0 {duration - window_ps}) (T1 {window_ps}) (TZ 0) (TX 0) (TB 0) (TC 0))\n"
        cells += 1
        index = probe
    if cells == 0:
        sys.exit(f"idle_gates_open: no clock gate cell in {source}")
    with open(target, "w") as handle:
        handle.writelines(lines)
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("activity", help="folder with the three runs' SAIF files and windows")
    parser.add_argument("fault", help="folder for the bad copy")
    arguments = parser.parse_args()

    os.makedirs(arguments.fault, exist_ok=True)
    for run in ("workload", "partial"):
        for suffix in (".saif", ".saif.window"):
            shutil.copyfile(os.path.join(arguments.activity, run + suffix), os.path.join(arguments.fault, run + suffix))
    window_file = os.path.join(arguments.activity, "idle.saif.window")
    shutil.copyfile(window_file, os.path.join(arguments.fault, "idle.saif.window"))
    with open(window_file) as handle:
        window = dict(line.split() for line in handle if line.strip())
    window_ps = int(window["close_ps"]) - int(window["open_ps"])
    cells = open_gates(os.path.join(arguments.activity, "idle.saif"), window_ps, os.path.join(arguments.fault, "idle.saif"))
    print(f"idle_gates_open: {cells} clock gates held open through the idle window in {arguments.fault}/idle.saif")


if __name__ == "__main__":
    main()
