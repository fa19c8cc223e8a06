#!/usr/bin/env python3

import argparse
import re
import sys
from collections import defaultdict

from check_results import InputError, Results, fail_input, read_facts

MAX_SINKS = 7
FANOUT_LIMIT = 8

GROUP_TEXT = {
    "register_file": "the register file",
    "pass_end": "the fit's pass-end flops",
    "pass_logic": "the fit's pass logic",
}

# Cells that can end a clock tree: its buffers and inverters, and a clock
# gate whose output net reaches the flops with no buffer in between.
LEAF_CELL = re.compile(r"sg13g2_(buf|inv|slgcp|lgcp)_\d+$")


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def main():
    parser = argparse.ArgumentParser(
        description="Fanout of the clock-tree leaves at the register file and the fit's pass-end logic.")
    parser.add_argument("--facts", required=True, help="leaf facts written by flow/checks_leaves.tcl")
    parser.add_argument("--max-sinks", type=int, default=MAX_SINKS, help="most sinks of such a leaf")
    parser.add_argument("--fanout-limit", type=int, default=FANOUT_LIMIT, help="the library's fanout limit")
    args = parser.parse_args()

    results = Results()
    try:
        facts = read_facts(args.facts, {"stage": 1, "sink": 5})
        stage = facts["stage"][0][0] if facts["stage"] else ""
        if stage not in ("cts", "final"):
            raise InputError(f"{args.facts} is of the stage '{stage}', which has no clock tree")
        groups = defaultdict(list)
        for group, flop, driver, master, sinks in facts["sink"]:
            if group not in GROUP_TEXT or not sinks.isdigit():
                raise InputError(f"{args.facts}: unparsed sink record for {flop}")
            groups[group].append((flop, driver, master, int(sinks)))
    except InputError as error:
        fail_input(results, str(error))

    results.note(f"database: {stage}")
    results.note(f"limit: each leaf drives at most {args.max_sinks} sinks; free slots count up to the fanout "
                 f"limit of {args.fanout_limit}")

    # The pass-end flops can be missing while their outputs are open in the
    # top level. The flops that decide the pass end and count its blocks
    # then stand in for them.
    chosen = ["register_file", "pass_end"]
    if not groups["pass_end"]:
        results.note("no pass_end or pass_weight_count flops in this database; "
                     "the flops that decide the pass end and count its weights stand in")
        chosen = ["register_file", "pass_logic"]
    for group in chosen:
        results.item(bool(groups[group]), f"group {group}",
                     f"{len(groups[group])} flops of {GROUP_TEXT[group]} found")

    leaves = {}
    for group in chosen:
        for flop, driver, master, sinks in groups[group]:
            leaf = leaves.setdefault(driver, {"master": master, "sinks": sinks, "flops": defaultdict(int)})
            leaf["flops"][group] += 1
    for driver in sorted(leaves, key=natural):
        leaf = leaves[driver]
        served = ", ".join(f"{count} of {GROUP_TEXT[group]}" for group, count in sorted(leaf["flops"].items()))
        if not LEAF_CELL.match(leaf["master"]):
            results.item(False, f"leaf {driver}", f"is a {leaf['master']}, not a clock-tree cell; clocks {served}")
            continue
        free = args.fanout_limit - leaf["sinks"]
        results.item(leaf["sinks"] <= args.max_sinks, f"leaf {driver}",
                     f"{leaf['master']} drives {leaf['sinks']} sinks (at most {args.max_sinks}), "
                     f"{free} free slots; clocks {served}")
    return results.finish()


if __name__ == "__main__":
    sys.exit(main())
