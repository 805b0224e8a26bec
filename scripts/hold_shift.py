#!/usr/bin/env python3
"""How hold slack moves from the placed design to the routed one, and from the flow to the sign-off."""

import argparse
import sys


def read_ends(path):
    ends = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 2:
                sys.exit(f"{path}:{number}: cannot read '{line.strip()}'")
            ends[fields[0]] = float(fields[1])
    if not ends:
        sys.exit(f"{path}: no ends")
    return ends


def read_signoff(paths):
    """Worst hold slack of each end over the sign-off's tables, in ps."""
    ends = {}
    for path in paths:
        rows = 0
        with open(path) as handle:
            for line in handle:
                if not line.startswith("slack\tmin"):
                    continue
                fields = line.rstrip("\n").split("\t")
                slack = float(fields[4]) * 1000.0
                ends[fields[5]] = min(ends.get(fields[5], slack), slack)
                rows += 1
        if not rows:
            sys.exit(f"{path}: no hold rows")
    return ends


def kind(end):
    if "/" not in end:
        return "port"
    if end.endswith("/SI"):
        return "scan_si"
    if end.endswith("/SE"):
        return "scan_enable"
    if ".macro/" in end:
        return "sram"
    return "register_d"


def percentile(values, share):
    values = sorted(values)
    return values[min(len(values) - 1, int(share * (len(values) - 1)))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("placed", help="hold ends of the placed design after repair behind the tree")
    parser.add_argument("routed", help="hold ends of the routed and extracted design")
    parser.add_argument("--near", type=float, required=True, help="ends under this placed slack, ps")
    parser.add_argument("--signoff", nargs="*", default=[], help="sign-off timing tables of each mode and corner")
    arguments = parser.parse_args()

    placed = read_ends(arguments.placed)
    routed = read_ends(arguments.routed)
    print(f"{'ends':<12} {'count':>6} {'p0.1':>7} {'p1':>7} {'p5':>7} {'p50':>7}   routed minus placed, ps, placed under {arguments.near:g}")
    groups = {}
    for end, slack in placed.items():
        if end in routed and slack < arguments.near:
            groups.setdefault(kind(end), []).append(routed[end] - slack)
    if not groups:
        sys.exit("no end is on both lists under the limit")
    for name, shifts in sorted(groups.items()) + [("all", [shift for values in groups.values() for shift in values])]:
        print(f"{name:<12} {len(shifts):6d} " + " ".join(f"{percentile(shifts, share):7.1f}" for share in (0.001, 0.01, 0.05, 0.5)))

    if arguments.signoff:
        signoff = read_signoff(arguments.signoff)
        shifts = [routed[end] - slack for end, slack in signoff.items()
                  if end in routed and routed[end] < arguments.near + 10 and kind(end) != "port"]
        if not shifts:
            sys.exit("no register end is on both the flow's and the sign-off's lists")
        print(f"flow minus sign-off on {len(shifts)} register ends under {arguments.near + 10:g} ps: "
              f"median {percentile(shifts, 0.5):.1f}, p99 {percentile(shifts, 0.99):.1f}, "
              f"p99.9 {percentile(shifts, 0.999):.1f}, worst {max(shifts):.1f}")


if __name__ == "__main__":
    main()
