#!/usr/bin/env python3
import argparse
import os
import shutil
import sys

STAGES = ["floorplan", "scan", "pdn", "place", "cts", "grt", "hold", "route", "eco", "eco_hold", "vt", "final"]
LOGS = ["cts.log", "clock_report_FF.log"]


def link_run(build, folder, replaced):
    os.makedirs(folder)
    for name in ["synth.v"] + [f"{stage}.def" for stage in STAGES] + LOGS:
        if name in replaced and replaced[name] is None:
            continue
        source = os.path.abspath(os.path.join(build, replaced.get(name, name)))
        if os.path.isfile(source):
            os.symlink(source, os.path.join(folder, name))
        elif name not in LOGS:
            sys.exit(f"stage_swapped: {source} is missing")


def main():
    parser = argparse.ArgumentParser(description="a run's stage DEFs as links, once with the route DEF "
                                                 "taken from the ECO stage and once without the tree stage's DEF")
    parser.add_argument("build")
    parser.add_argument("output")
    args = parser.parse_args()

    if os.path.isdir(args.output):
        shutil.rmtree(args.output)
    link_run(args.build, os.path.join(args.output, "swapped"), {"route.def": "eco.def"})
    link_run(args.build, os.path.join(args.output, "missing"), {"cts.def": None})
    print(f"stage_swapped: {args.output}/swapped has the ECO DEF as route.def, {args.output}/missing has no cts.def")


if __name__ == "__main__":
    main()
