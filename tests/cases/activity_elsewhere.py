#!/usr/bin/env python3
import argparse
import os
import shutil
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("activity", help="folder with the three runs' SAIF files and windows")
    parser.add_argument("fault", help="folder for the bad copy")
    arguments = parser.parse_args()

    os.makedirs(arguments.fault, exist_ok=True)
    for run in ("workload", "partial", "idle"):
        for suffix in (".saif", ".saif.window"):
            shutil.copyfile(os.path.join(arguments.activity, run + suffix), os.path.join(arguments.fault, run + suffix))

    # the workload's design scope renamed, as if the activity had been captured from another instance
    target = os.path.join(arguments.fault, "workload.saif")
    with open(target) as handle:
        text = handle.read()
    renamed = text.replace("(INSTANCE dut\n", "(INSTANCE dut_elsewhere\n", 1)
    if renamed == text:
        sys.exit(f"activity_elsewhere: no dut scope in {target}")
    with open(target, "w") as handle:
        handle.write(renamed)
    print(f"activity_elsewhere: the workload's dut scope renamed in {target}")


if __name__ == "__main__":
    main()
