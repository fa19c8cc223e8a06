#!/usr/bin/env python3

import argparse
import sys

from check_results import InputError, Results, fail_input, number, read_facts

FLOOR_NS = 2.0
RESULT_BITS = 8

DATABASES = {
    "final": "routed database",
    "cts": "database after the clock tree, unrouted",
    "place": "placed database, before the clock tree",
}
PARASITICS = {
    "extracted": "extracted parasitics",
    "estimated": "parasitics estimated from the placement",
}


def main():
    parser = argparse.ArgumentParser(
        description="Setup slack floor of the warp's last filter stage at the slow corner in func.")
    parser.add_argument("--facts", required=True, help="timing facts written by flow/checks_timing.tcl")
    parser.add_argument("--floor", type=float, default=FLOOR_NS, help="least setup slack in ns")
    parser.add_argument("--bits", type=int, default=RESULT_BITS, help="width of the result register")
    args = parser.parse_args()

    results = Results()
    try:
        facts = read_facts(args.facts, {"stage": 1, "parasitics": 1, "clocks": 1, "floor": 2,
                                        "register": 5, "macro": 5, "near": 2, "crossing": 2})
        stage = facts["stage"][0][0] if facts["stage"] else ""
        parasitics = facts["parasitics"][0][0] if facts["parasitics"] else ""
        if stage not in DATABASES or parasitics not in PARASITICS:
            raise InputError(f"{args.facts} names no known stage and parasitics")
        endpoints = []
        for pin, slack in facts["floor"]:
            endpoints.append((pin, None if slack == "unconstrained" else number(slack, args.facts)))
    except InputError as error:
        fail_input(results, str(error))

    results.note(f"database: {stage}, the {DATABASES[stage]}, with {PARASITICS[parasitics]}, "
                 f"clocks {facts['clocks'][0][0]}")
    results.note(f"limit: every endpoint of the result register has at least {args.floor:.1f} ns of setup slack "
                 "at the slow corner in func")

    results.item(len(endpoints) == args.bits, "endpoints",
                 f"{len(endpoints)} data pins of the result register found (expected {args.bits})")
    for pin, slack in sorted(endpoints):
        if slack is None:
            results.item(False, f"floor {pin}", "unconstrained, so its slack is unknown")
        else:
            results.item(slack >= args.floor, f"floor {pin}",
                         f"setup slack {slack:.3f} ns at slow (floor {args.floor:.1f} ns)")
    if endpoints and all(slack is not None for _, slack in endpoints):
        results.figure("last_stage_worst_slack_ns", f"{min(slack for _, slack in endpoints):.3f}")
    return results.finish()


if __name__ == "__main__":
    sys.exit(main())
