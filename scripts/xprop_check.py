#!/usr/bin/env python3

import argparse
import os
import re
import subprocess
import sys
import time

from check_results import Results, fail_input

TIMEOUT_S = 600
LINE = re.compile(r"XPROP (PASS|FAIL) (\S+): (.*)$")


def main():
    parser = argparse.ArgumentParser(
        description="Four-state reset simulation of tests/xprop/xprop_tb.sv. The simulator's command line, "
                    "with the design and the bench, follows --.")
    parser.add_argument("--name", required=True, help="what is simulated, such as rtl or netlist")
    parser.add_argument("--log", required=True, help="where the simulator's output goes")
    parser.add_argument("--require", nargs="*", default=[], help="files that must exist before the run")
    parser.add_argument("--timeout", type=int, default=TIMEOUT_S, help="seconds the simulation may take")
    parser.add_argument("simulator", nargs=argparse.REMAINDER, help="-- then the simulator's command")
    args = parser.parse_args()
    command = args.simulator[1:] if args.simulator[:1] == ["--"] else args.simulator

    results = Results()
    if not command:
        fail_input(results, "no simulator command after --")
    for path in args.require:
        if not os.path.isfile(path):
            fail_input(results, f"{path} is missing")

    start = time.time()
    try:
        run = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                             timeout=args.timeout)
    except subprocess.TimeoutExpired:
        results.item(False, f"{args.name} simulation", f"timed out after {args.timeout} s")
        return results.finish()
    except OSError as error:
        fail_input(results, f"the simulator could not start: {error}")
    os.makedirs(os.path.dirname(args.log) or ".", exist_ok=True)
    with open(args.log, "w") as file:
        file.write(run.stdout)

    ended = False
    unparsed = []
    items = []
    for line in run.stdout.splitlines():
        line = line.strip()
        match = LINE.match(line)
        if match:
            items.append(match.groups())
        elif line == "XPROP end":
            ended = True
        elif line:
            unparsed.append(line)
    text = f"exit code {run.returncode}, {time.time() - start:.0f} s"
    if unparsed:
        text += f", unparsed line: {unparsed[0]}"
    elif not ended:
        text += ", the bench did not finish"
    results.item(run.returncode == 0 and ended and not unparsed, f"{args.name} simulation", f"{text}; log {args.log}")
    for verdict, name, detail in items:
        results.item(verdict == "PASS", f"{args.name} {name}", detail)
    return results.finish()


if __name__ == "__main__":
    sys.exit(main())
