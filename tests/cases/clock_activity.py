#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
SIGNAL = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TC (\d+)\)\)$")
CLOCK_PORTS = ("clk", "hclk")
RUNS = ("workload", "partial", "idle")


def plain(name):
    return name.strip().lstrip("\\")


def saif_name(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    cells = {}
    loads = {}
    for cell, name, body in INSTANCE.findall(text):
        if cell == "module":
            continue
        name = plain(name)
        pins = {pin: plain(net) for pin, net in CONNECTION.findall(body)}
        cells[name] = (cell, pins)
        for pin, net in pins.items():
            if pin not in ("Y", "GCLK"):
                loads.setdefault(net, []).append((name, pin))
    if not cells:
        sys.exit(f"clock_activity: no cell in {path}")
    return cells, loads


def clock_network(cells, loads):
    # every pin that the clock ports reach through tree buffers, inverters and clock gates, with the
    # port it comes from, whether it is inverted, and each clock gate's enable
    pins = {}
    enables = []
    for port in CLOCK_PORTS:
        pending = [(port, False)]
        while pending:
            net, inverted = pending.pop()
            for name, pin in loads.get(net, []):
                cell, connections = cells[name]
                pins[(name, pin)] = (port, inverted)
                if cell.startswith(("BUF", "HB", "INV")) and pin == "A" and "Y" in connections:
                    output_inverted = inverted != cell.startswith("INV")
                    pins[(name, "Y")] = (port, output_inverted)
                    pending.append((connections["Y"], output_inverted))
                elif cell.startswith("ICG") and pin == "CLK" and "GCLK" in connections:
                    pins[(name, "GCLK")] = (port, inverted)
                    enables.append(name)
                    pending.append((connections["GCLK"], inverted))
    if not enables:
        sys.exit("clock_activity: no clock gate on the clock ports' trees")
    return pins, enables


def read_saif(path):
    with open(path) as handle:
        return handle.read().splitlines()


def rewrite(lines, change):
    # change(scope, name, high, toggles, duration) gives the new (high, toggles), None to drop the
    # line or False to keep it
    output = []
    scope = None
    changed = set()
    duration = None
    for line in lines:
        if line.startswith("(DURATION "):
            duration = int(line[len("(DURATION "):-1])
        if line.startswith("(INSTANCE "):
            scope = line[len("(INSTANCE "):]
        signal = SIGNAL.match(line)
        if signal and scope is not None:
            name, _, high, toggles = signal.groups()
            result = change(scope, name, int(high), int(toggles), duration)
            if result is not False:
                changed.add((scope, name))
                if result is None:
                    continue
                high, toggles = result
                line = f"({name} (T0 {duration - high}) (T1 {high}) (TC {toggles}))"
        output.append(line)
    return output, changed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=("gates_open", "unrecorded"))
    parser.add_argument("netlist", help="the simulated netlist")
    parser.add_argument("activity", help="folder with the three runs' netlist SAIF files")
    parser.add_argument("target", help="folder for the bad copy")
    arguments = parser.parse_args()

    cells, loads = read_netlist(arguments.netlist)
    network, enables = clock_network(cells, loads)
    by_scope = {}
    for (name, pin), origin in network.items():
        by_scope.setdefault(saif_name(name), {})[pin] = origin
    gated = {saif_name(name) for name in enables}

    os.makedirs(arguments.target, exist_ok=True)
    faulty = "idle" if arguments.fault == "gates_open" else "workload"
    for run in RUNS:
        if run != faulty:
            shutil.copyfile(os.path.join(arguments.activity, run + ".netlist.saif"),
                            os.path.join(arguments.target, run + ".netlist.saif"))
    lines = read_saif(os.path.join(arguments.activity, faulty + ".netlist.saif"))

    if arguments.fault == "gates_open":
        # every enable held high and every clock pin toggling with its port, as if no gate ever closed
        ports = {}
        for line in lines:
            if line.startswith("(INSTANCE ") and line != "(INSTANCE monoceros":
                break
            signal = SIGNAL.match(line)
            if signal and signal.group(1) in CLOCK_PORTS:
                ports[signal.group(1)] = (int(signal.group(3)), int(signal.group(4)))
        if set(ports) != set(CLOCK_PORTS):
            sys.exit(f"clock_activity: the {faulty} run lacks a clock port")

        def change(scope, name, high, toggles, duration):
            if scope in gated and name == "ENA":
                return duration, 0
            if name in by_scope.get(scope, {}):
                port, inverted = by_scope[scope][name]
                port_high, port_toggles = ports[port]
                return (duration - port_high if inverted else port_high), port_toggles
            return False
    else:
        # the clock network's pins missing, as when the clock nets are left out of the dump
        def change(scope, name, high, toggles, duration):
            return None if name in by_scope.get(scope, {}) else False

    lines, changed = rewrite(lines, change)
    found = sum(1 for scope, pins in by_scope.items() for pin in pins if (scope, pin) in changed)
    if found < len(network):
        sys.exit(f"clock_activity: {found} of the clock network's {len(network)} pins found in the {faulty} run")
    with open(os.path.join(arguments.target, faulty + ".netlist.saif"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    verb = "set toggling with their clock ports" if arguments.fault == "gates_open" else "removed"
    print(f"clock_activity: {found} pins of the clock network, below the ports and {len(enables)} clock gates, {verb} "
          f"in {arguments.target}/{faulty}.netlist.saif")


if __name__ == "__main__":
    main()
