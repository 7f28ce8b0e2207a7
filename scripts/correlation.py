#!/usr/bin/env python3
"""Closure item C1: each estimate's worst setup slack against sign-off's extraction on
the same routed database (flow/correlate.tcl's endpoint files). An estimate passes when
its worst slack is within the goal of sign-off's; its offsets over every endpoint within
2 ns of failing are printed as well. Prints FAIL ITEM: lines for scripts/listed.py."""

import argparse
import statistics
import sys


def read_endpoints(path):
    slacks = {}
    try:
        stream = open(path)
    except OSError as error:
        sys.exit(f"correlation: {error}")
    with stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if len(fields) != 2:
                sys.exit(f"correlation: {path}:{number}: unparsed line: {line.rstrip()}")
            try:
                slacks[fields[0]] = float(fields[1])
            except ValueError:
                sys.exit(f"correlation: {path}:{number}: unparsed slack: {line.rstrip()}")
    if not slacks:
        sys.exit(f"correlation: {path} holds no endpoint")
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("extracted", help="endpoints file of the session on sign-off's SPEF")
    parser.add_argument("estimates", nargs="+", metavar="ITEM=FILE", help="endpoints file of an estimate, under its item name")
    parser.add_argument("--shown", action="append", default=[], metavar="ITEM=FILE",
                        help="an estimate that is printed but not held to the goal")
    parser.add_argument("--goal", type=float, default=0.2, help="ns between the worst slacks (the closure item's goal)")
    options = parser.parse_args()

    extracted = read_endpoints(options.extracted)
    worst = min(extracted.values())
    print(f"sign-off's extraction: worst slack {worst:.3f} ns, {len(extracted)} endpoints within 2 ns")
    failed = False
    judged = [(entry, True) for entry in options.estimates] + [(entry, False) for entry in options.shown]
    for entry, held in judged:
        item, separator, path = entry.partition("=")
        if not separator or not item or not path:
            sys.exit(f"correlation: give an estimate as ITEM=FILE, not {entry}")
        estimate = read_endpoints(path)
        common = [name for name in extracted if name in estimate]
        if not common:
            sys.exit(f"correlation: {path} shares no endpoint with {options.extracted}")
        offsets = sorted(estimate[name] - extracted[name] for name in common)
        estimate_worst = min(estimate.values())
        offset = estimate_worst - worst
        print(f"{item}: worst slack {estimate_worst:.3f} ns, {offset:+.3f} ns from sign-off's; "
              f"over {len(common)} common endpoints the offset has median {statistics.median(offsets):+.3f}, "
              f"10th percentile {offsets[len(offsets) // 10]:+.3f}, 90th {offsets[9 * len(offsets) // 10]:+.3f} ns")
        if held and abs(offset) > options.goal:
            print(f"FAIL {item}: worst slack {offset:+.3f} ns from sign-off's, goal {options.goal} ns")
            failed = True
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
