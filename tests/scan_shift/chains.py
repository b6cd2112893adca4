#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[\w$\[\]]+)\s*=\s*(\\\S+|[\w$\[\]']+)\s*;", re.MULTILINE)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


def kind_of(cell_type):
    base = re.sub(r"_ASAP7_75t_(?:L|R|SL)$", "", cell_type)
    if base.startswith(("SDFH", "SDFL")):
        return "flop"
    if base.startswith(("DLL", "DHL")):
        return "latch"
    if base.startswith(("BUF", "HB")):
        return "buffer"
    if base.startswith(("INV", "CKINV")):
        return "inverter"
    return "other"


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.DOTALL)
        self.cells = {}
        self.sinks = defaultdict(list)
        self.alias = {}
        for cell_type, name, body in INSTANCE.findall(text):
            if cell_type in KEYWORDS:
                continue
            pins = {pin: net.strip() for pin, net in PIN.findall(body)}
            kind = kind_of(cell_type)
            self.cells[name.strip()] = (cell_type, kind, pins)
            for pin, net in pins.items():
                if kind != "other" and pin in ("SI", "D", "A"):
                    self.sinks[net].append((name.strip(), pin))
        for target, source in ASSIGN.findall(text):
            self.alias.setdefault(source.strip(), []).append(target.strip())

    def scan_flops(self):
        return [name for name, (_, kind, _) in self.cells.items() if kind == "flop"]


def next_stage(netlist, net):
    """Stages and ports that a net reaches through buffers and inverters, with the inverters passed."""
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, inverters = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        ports = list(netlist.alias.get(current, []))
        if current.startswith("scan_out["):
            ports.append(current)
        for port in ports:
            if port.startswith("scan_out["):
                found.append(("port", port, inverters, None))
        for name, pin in netlist.sinks.get(current, []):
            cell_type, kind, pins = netlist.cells[name]
            if kind == "flop" and pin == "SI":
                found.append(("flop", name, inverters, pins.get("QN")))
            elif kind == "latch" and pin == "D":
                found.append(("latch", name, inverters, pins.get("Q")))
            elif kind in ("buffer", "inverter") and pin == "A" and "Y" in pins:
                pending.append((pins["Y"], inverters + (kind == "inverter")))
    return found


def trace(netlist, chain):
    net = f"scan_in[{chain}]"
    stages = []
    inverters = 0
    visited = set()
    while True:
        reached = next_stage(netlist, net)
        if not reached:
            raise ValueError(f"stops at net {net} after {len(stages)} stages")
        if len(reached) > 1:
            names = ", ".join(name for _, name, _, _ in reached[:4])
            raise ValueError(f"forks at net {net} after {len(stages)} stages into {names}")
        kind, name, passed, output = reached[0]
        inverters += passed
        if kind == "port":
            if name != f"scan_out[{chain}]":
                raise ValueError(f"ends at {name}")
            break
        if name in visited:
            raise ValueError(f"loops at {name}")
        visited.add(name)
        if output is None:
            raise ValueError(f"{name} has no output")
        stages.append((kind, name))
        net = output
    flops = sum(1 for kind, _ in stages if kind == "flop")
    latches = len(stages) - flops
    # every flop stage drives its successor from QN
    inverted = (flops + inverters) % 2
    return {"chain": chain, "length": flops, "lockup_latches": latches, "inverters": inverters,
            "inverted": inverted, "stages": [name for _, name in stages]}


def main():
    parser = argparse.ArgumentParser(description="derive the scan chains of a gate netlist")
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--json", help="chain table")
    parser.add_argument("--plusargs", help="lengths and inversions for the testbench")
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    flops = netlist.scan_flops()
    if not flops:
        sys.exit(f"scan-shift: FAIL, no scan flop in {args.netlist}")

    chains = []
    failed = False
    for chain in range(args.chains):
        try:
            chains.append(trace(netlist, chain))
        except ValueError as error:
            print(f"scan-shift: chain {chain}: {error}")
            failed = True
    stitched = [name for entry in chains for name in entry["stages"]]
    if len(stitched) != len(set(stitched)):
        print("scan-shift: a stage sits in more than one chain")
        failed = True
    missing = set(flops) - set(stitched)
    if not failed and missing:
        print(f"scan-shift: {len(missing)} scan flops in no chain, such as {sorted(missing)[0]}")
        failed = True

    for entry in chains:
        print(f"scan-shift: chain {entry['chain']}: {entry['length']} flops, {entry['lockup_latches']} lockup latches, "
              f"{entry['inverters']} inverters, output {'inverted' if entry['inverted'] else 'true'}")
    if failed:
        sys.exit("scan-shift: FAIL, the chains of the netlist are broken")

    if args.json:
        with open(args.json, "w") as handle:
            json.dump(chains, handle, indent=1)
    if args.plusargs:
        with open(args.plusargs, "w") as handle:
            for entry in chains:
                handle.write(f"+length_{entry['chain']}={entry['length']}\n")
                handle.write(f"+inverted_{entry['chain']}={entry['inverted']}\n")
    print(f"scan-shift: {len(flops)} scan flops in {len(chains)} chains")


if __name__ == "__main__":
    main()
