#!/usr/bin/env python3
"""Merge two SPEF files of one session's estimates (flow/correlate.tcl, spefs): each net
takes the global-route estimate unless its placement (Steiner) estimate is under the
threshold, in which case it takes that. Short nets are where the global-route estimate
runs high, since their guides are whole gcells (runs/correlation-2.rst)."""

import argparse
import sys


def read_spef(path):
    """Header text, and each net's total capacitance and section, in file order."""
    header = []
    nets = {}
    order = []
    name = None
    lines = []
    with open(path) as stream:
        for line in stream:
            if line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) != 3 or name is not None:
                    sys.exit(f"merge_spef: unparsed *D_NET line in {path}: {line.strip()}")
                name = fields[1]
                total = float(fields[2])
                lines = [line]
            elif name is not None:
                lines.append(line)
                if line.startswith("*END"):
                    if name in nets:
                        sys.exit(f"merge_spef: net {name} twice in {path}")
                    nets[name] = (total, "".join(lines))
                    order.append(name)
                    name = None
            else:
                header.append(line)
    if name is not None:
        sys.exit(f"merge_spef: net {name} has no *END in {path}")
    if not nets:
        sys.exit(f"merge_spef: no net in {path}")
    return "".join(header), nets, order


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("groute", help="global-route estimate (SPEF)")
    parser.add_argument("placement", help="placement estimate of the same session (SPEF)")
    parser.add_argument("threshold_ff", type=float, help="placement estimate's total capacitance, fF")
    parser.add_argument("out")
    options = parser.parse_args()

    header, groute, order = read_spef(options.groute)
    placement_header, placement, _ = read_spef(options.placement)
    if header != placement_header:
        sys.exit("merge_spef: the two files' headers differ, so their name maps may too")
    if set(groute) != set(placement):
        sys.exit(f"merge_spef: the two files hold different nets ({len(set(groute) ^ set(placement))} differ)")
    if "*C_UNIT 1 PF" not in header:
        sys.exit("merge_spef: capacitance unit is not 1 PF")

    threshold = options.threshold_ff / 1000.0
    taken = 0
    with open(options.out, "w") as out:
        out.write(header)
        for name in order:
            if placement[name][0] < threshold:
                out.write(placement[name][1])
                taken += 1
            else:
                out.write(groute[name][1])
            out.write("\n")
    print(f"merge_spef: {taken} of {len(order)} nets take the placement estimate (under {options.threshold_ff} fF)")


if __name__ == "__main__":
    main()
