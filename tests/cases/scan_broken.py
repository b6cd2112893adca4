#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scan_shift"))
from chains import Netlist, trace  # noqa: E402


def reconnect(text, instance, pin, net):
    name = re.escape(instance)
    if instance.startswith("\\"):
        name += r"\s"
    else:
        name += r"\b"
    pattern = re.compile(r"^([ \t]*\w+\s+" + name + r"\s*\()(.*?)(\)\s*;)", re.MULTILINE | re.DOTALL)
    matches = list(pattern.finditer(text))
    if len(matches) != 1:
        sys.exit(f"scan_broken: expected one instance {instance}, found {len(matches)}")
    match = matches[0]
    body, count = re.subn(r"\." + pin + r"\(\s*[^()]*?\s*\)", f".{pin}({net})", match.group(2), count=1)
    if count != 1:
        sys.exit(f"scan_broken: {instance} has no pin {pin}")
    return text[:match.start(2)] + body + text[match.end(2):]


def main():
    parser = argparse.ArgumentParser(description="copy a netlist with one scan chain broken")
    parser.add_argument("kind", choices=["moved", "cut", "enable"])
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=2)
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    flops = [name for name in trace(netlist, args.chain)["stages"] if netlist.cells[name][1] == "flop"]
    middle = len(flops) // 2
    victim = flops[middle]
    pins = netlist.cells[victim][2]
    with open(args.netlist) as handle:
        text = handle.read()

    if args.kind == "moved":
        # the middle flop takes its scan input from two flops back, so the flop in between drops out
        source = flops[middle - 2]
        net = netlist.cells[source][2]["QN"]
        text = reconnect(text, victim, "SI", net)
        detail = f"SI of {victim} moved from {pins['SI']} to {net}, the QN of {source}"
    elif args.kind == "cut":
        text = reconnect(text, victim, "SI", "1'b0")
        detail = f"SI of {victim} cut from {pins['SI']} and tied low"
    else:
        text = reconnect(text, victim, "SE", "1'b0")
        detail = f"SE of {victim} cut from {pins['SE']} and tied low"

    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"scan_broken: chain {args.chain}, flop {middle + 1} of {len(flops)}: {detail}")


if __name__ == "__main__":
    main()
