#!/usr/bin/env python3
import argparse
import os
import signal
import subprocess
import sys
import time


def main():
    parser = argparse.ArgumentParser(description="run one simulation check and judge its log")
    parser.add_argument("--name", required=True, help="prefix of the testbench's report lines")
    parser.add_argument("--case", required=True, help="label of this run in the verdict")
    parser.add_argument("--log", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        sys.exit(f"{args.case}: FAIL, no command to run")

    start = time.monotonic()
    with open(args.log, "w") as log:
        try:
            process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        except OSError as error:
            log.write(f"{error}\n")
            process = None
            code = -1
        if process:
            # the whole group is killed, so that no helper of the simulator outlives a time-out
            try:
                code = process.wait(timeout=args.timeout)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
                code = None
    seconds = time.monotonic() - start
    with open(args.log, errors="replace") as log:
        report = [line.strip() for line in log if f"{args.name}:" in line]

    for line in report[-12:]:
        print(f"  {line}")
    if code is None:
        print(f"{args.case}: FAIL, timed out after {args.timeout} s (log {args.log})")
        sys.exit(1)

    # a run counts as passed only when the simulator ends cleanly and the testbench says so
    passed = any(f"{args.name}: PASS" in line for line in report)
    failed = any(f"{args.name}: FAIL" in line for line in report)
    if code == 0 and passed and not failed:
        print(f"{args.case}: PASS in {seconds:.1f} s (log {args.log})")
        sys.exit(0)
    reason = "no verdict from the testbench" if not (passed or failed) else "the testbench failed"
    print(f"{args.case}: FAIL in {seconds:.1f} s, exit {code}, {reason} (log {args.log})")
    sys.exit(1)


if __name__ == "__main__":
    main()
