#!/usr/bin/env python3
import argparse
import re
import sys

# the kit has simulation models for its RVT cells alone, and the L and SL cells share their logic
FLAVOUR = re.compile(r"^(\s*[A-Za-z0-9]+_ASAP7_75t_)(?:L|SL)(\s)", re.MULTILINE)

# taps, fillers and decaps have no pins and no model of their own
PHYSICAL = re.compile(r"^[ \t]*\w+[ \t]+(?:\\\S+|\w+)[ \t]*\(\s*\)[ \t]*;[ \t]*\n", re.MULTILINE)


def main():
    parser = argparse.ArgumentParser(description="copy a gate netlist with every cell mapped to its RVT model")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    if not re.search(r"^module\s", text, re.MULTILINE):
        sys.exit(f"gate_netlist: {args.netlist} holds no module")
    text, physical = PHYSICAL.subn("", text)
    text, mapped = FLAVOUR.subn(r"\1R\2", text)
    with open(args.output, "w") as target:
        target.write(text)
    print(f"gate_netlist: {args.output} is {args.netlist} with {mapped} cells mapped to RVT models "
          f"and {physical} physical cells left out")


if __name__ == "__main__":
    main()
