#!/usr/bin/env python3
"""Cells and leakage by threshold voltage, SLVT cells by unit, and hold at the ends that SLVT cells feed."""

import argparse
import re
import sys
from collections import Counter, defaultdict

from buffer_census import read_components, read_leakage
from hold_shift import kind, percentile, read_ends

FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
CELL = re.compile(r"^\w+_ASAP7_75t_(SL|L|R)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def unit_of(name):
    name = name.replace("\\", "")
    lane = re.match(r"g_lane\[(\d)\]\.lane\.(normalizer\.)?", name)
    if lane:
        return f"lane{lane.group(1)}" + (".normalizer" if lane.group(2) else "")
    if "." in name:
        return name.split(".", 1)[0]
    return "top"


def hold_line(label, slacks):
    if not slacks:
        return f"{label:<28} {0:>6}"
    return (f"{label:<28} {len(slacks):>6} {min(slacks):>8.1f} {percentile(slacks, 0.01):>8.1f} "
            f"{percentile(slacks, 0.5):>8.1f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("final_def")
    parser.add_argument("--liberty", action="append", required=True, help="typical corner Liberty of every Vt")
    parser.add_argument("--cones", help="ends fed by SLVT cells, one pin a line")
    parser.add_argument("--hold-before", help="hold slack of every end on the layout before, from flow/hold_ends.tcl")
    parser.add_argument("--hold-after", help="the same on this layout")
    args = parser.parse_args()

    components = read_components(args.final_def)
    leakage = read_leakage(args.liberty)
    count = Counter()
    power = defaultdict(float)
    slvt_units = Counter()
    for name, master in components.items():
        if PHYSICAL.match(master) or master.startswith("fakeram"):
            continue
        match = CELL.match(master)
        if not match:
            sys.exit(f"vt_report: {master} of {name} has no threshold voltage in its name")
        if master not in leakage:
            sys.exit(f"vt_report: no leakage for {master}")
        flavour = FLAVOURS[match.group(1)]
        count[flavour] += 1
        power[flavour] += leakage[master]
        if flavour == "SLVT":
            slvt_units[unit_of(name)] += 1
    total = sum(count.values())
    print(f"{'vt':<8} {'cells':>7} {'share':>7} {'leakage_TT_nW':>14}")
    for flavour in ("SLVT", "LVT", "RVT"):
        print(f"{flavour:<8} {count[flavour]:>7} {100.0 * count[flavour] / total:>6.2f}% {power[flavour]:>14.1f}")
    print(f"{'total':<8} {total:>7} {'':>7} {sum(power.values()):>14.1f}")
    print()
    print(f"{'unit':<28} {'slvt':>6}")
    for unit, cells in sorted(slvt_units.items(), key=lambda item: -item[1]):
        print(f"{unit:<28} {cells:>6}")

    if args.cones:
        with open(args.cones) as handle:
            cone_ends = [line.strip() for line in handle if line.strip()]
        if not cone_ends:
            sys.exit(f"vt_report: no ends in {args.cones}")
        if not args.hold_after:
            sys.exit("vt_report: --cones needs --hold-after")
        after = read_ends(args.hold_after)
        missing = [end for end in cone_ends if end not in after]
        if missing:
            sys.exit(f"vt_report: {len(missing)} cone ends have no hold slack on this layout, first {missing[0]}")
        before = read_ends(args.hold_before) if args.hold_before else None
        print()
        if before is None:
            print("hold at FF on the ends that SLVT cells feed, ps")
        else:
            print("hold at FF on the ends that SLVT cells feed, ps, on both layouts (ends in both)")
        print(f"{'ends':<28} {'count':>6} {'worst':>8} {'p1':>8} {'median':>8}")
        groups = defaultdict(list)
        for end in cone_ends:
            if before is None or end in before:
                groups[kind(end)].append(end)
        for group in sorted(groups):
            if before is not None:
                print(hold_line(f"{group} before", [before[end] for end in groups[group]]))
            print(hold_line(f"{group} after" if before is not None else group, [after[end] for end in groups[group]]))


if __name__ == "__main__":
    main()
