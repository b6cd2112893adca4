#!/usr/bin/env python3
import argparse
import re
import sys


def drop_rtl_reset(source, register, output):
    with open(source) as handle:
        lines = handle.readlines()
    assignment = re.compile(rf"^\s*{re.escape(register)}\s*<=\s*[^;]*;\s*$")
    inside_reset = False
    removed = []
    kept = []
    for number, line in enumerate(lines, 1):
        if re.match(r"^\s*if \(reset\) begin", line):
            inside_reset = True
        elif inside_reset and re.match(r"^\s*end\b", line):
            inside_reset = False
        if inside_reset and assignment.match(line):
            removed.append((number, line.strip()))
            continue
        kept.append(line)
    if len(removed) != 1:
        sys.exit(f"reset_dropped: expected one reset assignment of {register} in {source}, found {len(removed)}")
    with open(output, "w") as handle:
        handle.writelines(kept)
    number, text = removed[0]
    print(f"reset_dropped: {output} is {source} without line {number}: {text}")


def hold_netlist_register(source, register, output):
    with open(source) as handle:
        text = handle.read()
    # the synthesized name carries a suffix after '$', and an escaped name ends at a space
    pattern = re.compile(
        r"^([ \t]*)(\w+)\s+(\\?" + re.escape(register) + r"(?:\$\S*)?)\s*\((.*?)\);",
        re.MULTILINE | re.DOTALL,
    )
    matches = list(pattern.finditer(text))
    if len(matches) != 1:
        sys.exit(f"reset_dropped: expected one flop for {register} in {source}, found {len(matches)}")
    match = matches[0]
    pins = dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", match.group(4)))
    if "D" not in pins or "QN" not in pins:
        sys.exit(f"reset_dropped: {match.group(3)} is a {match.group(2)} without D and QN")

    # the flop takes its own inverted output, so it keeps whatever value it started with
    indent = match.group(1)
    inverter = (f"{indent}wire fault_hold_q;\n"
                f"{indent}INVx1_ASAP7_75t_R fault_hold (.A({pins['QN']}), .Y(fault_hold_q));\n")
    cell = re.sub(r"\.D\(\s*[^()]*?\s*\)", ".D(fault_hold_q)", match.group(0), count=1)
    text = text[:match.start()] + inverter + cell + text[match.end():]
    with open(output, "w") as handle:
        handle.write(text)
    print(f"reset_dropped: {output} holds {match.group(3)}: D was {pins['D']}, now the inverse of QN {pins['QN']}")


def main():
    parser = argparse.ArgumentParser(description="copy RTL or a netlist with one register that no reset clears")
    parser.add_argument("kind", choices=["rtl", "netlist"])
    parser.add_argument("source")
    parser.add_argument("register")
    parser.add_argument("output")
    args = parser.parse_args()
    if args.kind == "rtl":
        drop_rtl_reset(args.source, args.register, args.output)
    else:
        hold_netlist_register(args.source, args.register, args.output)


if __name__ == "__main__":
    main()
