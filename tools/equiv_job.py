#!/usr/bin/env python3

import argparse
import os
import re
import sys


def fail(message):
    print(f"equiv_job: {message}", file=sys.stderr)
    sys.exit(1)


def remove_outputs(text, top, ports, path):
    # Each port must stand once in the header and once as an output. It
    # stays behind as a wire that nothing reads.
    start = re.search(rf"^\s*module\s+{re.escape(top)}\s*\(", text, re.MULTILINE)
    if not start:
        fail(f"{path}: no module {top}")
    header_end = text.find(");", start.end())
    header, body = text[:header_end], text[header_end:]
    for port in ports:
        entry = re.compile(rf"(\s){re.escape(port)}\s*(,|$)")
        header, count = entry.subn(lambda match: match.group(1) if match.group(2) else "", header, count=1)
        if count != 1:
            fail(f"{path}: port {port} is not in the module header")
        declaration = re.compile(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;", re.MULTILINE)
        body, count = declaration.subn(rf"\1wire\2{port};", body, count=1)
        if count != 1:
            fail(f"{path}: port {port} is not declared as an output")
    header = re.sub(r",(\s*)$", r"\1", header)
    return header + body


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(
        description="Writes the two eqcheck jobs that prove the layout's netlist against the RTL: the reference "
                    "of gatesyn ref against the synthesized netlist, guided by the synthesis stages, and the "
                    "synthesized netlist against the layout's. The netlists are copied without the outputs "
                    "that the reference leaves out.")
    parser.add_argument("--run-dir", required=True, help="the folder in which eqcheck will run")
    parser.add_argument("--work", required=True, help="a folder just below it for the inputs, jobs and reports")
    parser.add_argument("--reference", required=True, help="the reference of gatesyn ref, in the work folder")
    parser.add_argument("--synthesis", required=True, help="the synthesized netlist")
    parser.add_argument("--stages", required=True, help="the --stages folder of that synthesis")
    parser.add_argument("--netlist", required=True, help="the layout's netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", default=[], help="a Liberty file, cells first")
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[], help="PORT=0 or PORT=1")
    parser.add_argument("--remove-port", action="append", default=[], help="an output left off the netlists")
    parser.add_argument("--threads", type=int, required=True)
    parser.add_argument("--wall", type=int, required=True, help="budget_wall_s of each job")
    args = parser.parse_args()

    # eqcheck refuses a path through a symbolic link and inputs in its own
    # folder, so every path is resolved and the inputs lie one folder below.
    run_dir = os.path.realpath(args.run_dir)
    work = os.path.realpath(args.work)
    if os.path.dirname(work) != run_dir:
        fail(f"{args.work} is not a folder just below {args.run_dir}")
    os.makedirs(work, exist_ok=True)

    reference = os.path.realpath(args.reference)
    if os.path.dirname(reference) != work:
        fail(f"{args.reference} is not in {args.work}")
    for path in (reference, reference + ".boxes", args.synthesis, args.netlist, *args.lib):
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    stages = os.path.realpath(args.stages)
    if not os.path.isfile(os.path.join(stages, "ladder.txt")):
        fail(f"{args.stages} holds no ladder.txt")
    if not stages.startswith(run_dir + os.sep):
        fail(f"{args.stages} is not below {args.run_dir}")
    if not args.clock:
        fail("no clock given")

    constants = {}
    for item in args.constant:
        name, _, value = item.partition("=")
        if not name or value not in ("0", "1"):
            fail(f"constant {item} is not PORT=0 or PORT=1")
        constants[name] = value

    # NETLIST COPIES
    copies = {}
    for role, source in (("synthesis", args.synthesis), ("netlist", args.netlist)):
        with open(source) as file:
            text = remove_outputs(file.read(), args.top, args.remove_port, source)
        copies[role] = os.path.join(work, f"{role}.v")
        with open(copies[role] + ".new", "w") as file:
            file.write(text)
        os.replace(copies[role] + ".new", copies[role])

    def relative(path):
        return os.path.relpath(path, run_dir)

    boxes = relative(reference + ".boxes")
    common = [
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(args.lib)}",
        "mode: replace",
        f"clock: {quoted(args.clock)}",
        # With two clocks the pulse guards must be off. Glitches and the
        # crossings are left to the timing sign-off.
        "control_rule: off",
        "constants: {" + ", ".join(f"{name}: {value}" for name, value in constants.items()) + "}",
        "no_guess: true",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
    ]

    # JOBS
    # Timing repair after the clock tree restructures logic on the critical
    # paths, and the synthesis stages then no longer lead the search to the
    # layout's netlist. A single job from the RTL took 8 to 15 minutes and
    # once ran out of a 10-minute budget. Mode replace composes: every
    # power-up of the layout's netlist acts as one of the synthesized
    # netlist, which acts as one of the RTL. The two jobs take under a minute.
    jobs = {
        "synthesis": [
            "input_paths:",
            f"  - {quoted([relative(reference), boxes])}",
            f"  - {quoted([relative(copies['synthesis']), boxes])}",
            *common,
            "golden_x: free",
            "coarse_cells: true",
            f"hints: {quoted([relative(stages)])}",
        ],
        "layout": [
            "input_paths:",
            f"  - {quoted([relative(copies['synthesis'])])}",
            f"  - {quoted([relative(copies['netlist'])])}",
            *common,
        ],
    }
    for name, lines in jobs.items():
        lines += [
            f"report_json: '{relative(os.path.join(work, name + '.json'))}'",
            f"log_file: '{relative(os.path.join(work, name + '.log'))}'",
        ]
        with open(os.path.join(work, name + ".yaml"), "w") as job:
            job.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
