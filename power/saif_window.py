#!/usr/bin/env python3
import argparse
import re
import sys

SIGNAL = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)\)$")


def escaped(name):
    return re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)


def read_window(path):
    with open(path) as handle:
        window = dict(line.split() for line in handle if line.strip())
    return int(window["open_ps"]), int(window["close_ps"])


def main():
    parser = argparse.ArgumentParser(description="cut one scope of a simulation's SAIF down to its activity window")
    parser.add_argument("saif")
    parser.add_argument("window", help="file with open_ps and close_ps")
    parser.add_argument("target")
    parser.add_argument("--scope", required=True, help="path of the design's scope, joined with '/'")
    parser.add_argument("--top", required=True, help="name of that scope in the target")
    args = parser.parse_args()

    open_ps, close_ps = read_window(args.window)
    duration = close_ps - open_ps
    wanted = args.scope.split("/")

    # the simulator counts DURATION and T0 from time zero and T1 and TC from the dump's start, so T0 is
    # taken again as the window less T1. It also counts a signal that is high at the dump's start as
    # one toggle, so a signal high through the whole window gets no toggle, and one that switches keeps
    # at most one toggle too many.
    scope = []
    in_net = False
    depth_found = 0
    lines = []
    signals = 0
    held_high = 0
    end = None
    with open(args.saif) as source:
        for raw in source:
            line = raw.strip()
            if not line or line.startswith("//"):
                continue
            if line.startswith("(TIMESCALE"):
                if line.replace(" ", "") != "(TIMESCALE1ps)":
                    sys.exit(f"saif_window: {args.saif} has {line}, not 1 ps")
                continue
            if line.startswith("(DURATION"):
                end = int(line[len("(DURATION"):-1])
                continue
            if line.startswith("(INSTANCE "):
                scope.append(line[len("(INSTANCE "):])
                if depth_found:
                    lines.append("(INSTANCE " + escaped(scope[-1]))
                elif scope == wanted:
                    depth_found = len(scope)
                    lines.append("(INSTANCE " + args.top)
                continue
            if line == "(NET":
                in_net = True
                if depth_found:
                    lines.append(line)
                continue
            if line == ")":
                if in_net:
                    in_net = False
                    if depth_found:
                        lines.append(")")
                elif scope:
                    if depth_found:
                        lines.append(")")
                        if len(scope) == depth_found:
                            depth_found = 0
                    scope.pop()
                continue
            if in_net:
                if not depth_found:
                    continue
                signal = SIGNAL.match(line)
                if not signal:
                    sys.exit(f"saif_window: unread line in {args.saif}: {line}")
                name, _, high, _, unknown, _, toggles = signal.groups()
                high = int(high)
                if high > duration:
                    sys.exit(f"saif_window: {name} is high for {high} ps in a window of {duration} ps")
                if int(unknown):
                    sys.exit(f"saif_window: {name} is unknown for {unknown} ps")
                toggles = int(toggles)
                if high == duration and toggles == 1:
                    toggles = 0
                    held_high += 1
                lines.append(f"({name} (T0 {duration - high}) (T1 {high}) (TC {toggles}))")
                signals += 1

    if end is None or abs(end - close_ps) > 1000:
        sys.exit(f"saif_window: {args.saif} ends at {end} ps, its window at {close_ps} ps")
    if not signals:
        sys.exit(f"saif_window: no scope {args.scope} in {args.saif}")

    with open(args.target, "w") as target:
        target.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DIVIDER / )\n')
        target.write(f"(TIMESCALE 1 ps)\n(DURATION {duration})\n")
        target.write("\n".join(lines))
        target.write("\n)\n")
    print(f"saif_window: {args.target} holds {signals} signals of {args.scope} over {duration} ps, "
          f"{held_high} of them high throughout")


if __name__ == "__main__":
    main()
