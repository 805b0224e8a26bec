#!/usr/bin/env python3
"""Mean of the global-route congestion map over each SRAM, from the map's CSV dump and the routed DEF."""

import argparse
import csv
import re
import sys

PLACED = re.compile(r"\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("final_def")
    parser.add_argument("heatmap", help="CSV of one layer's routing map: x0, y0, x1, y1, value (%)")
    parser.add_argument("--master", required=True)
    parser.add_argument("--lef", required=True, help="the macro's LEF, for its size")
    args = parser.parse_args()

    size = None
    with open(args.lef) as handle:
        inside = False
        for line in handle:
            words = line.split()
            if words[:2] == ["MACRO", args.master]:
                inside = True
            elif inside and words[:1] == ["SIZE"]:
                size = (float(words[1]), float(words[3]))
                break
    if size is None:
        sys.exit(f"macro_congestion: no SIZE of {args.master} in {args.lef}")

    units = None
    macros = {}
    with open(args.final_def) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            match = PLACED.match(line)
            if match and match.group(2) == args.master:
                macros[match.group(1)] = (int(match.group(3)), int(match.group(4)), match.group(5))
    if units is None or not macros:
        sys.exit(f"macro_congestion: no units or no {args.master} in {args.final_def}")

    with open(args.heatmap) as handle:
        rows = list(csv.reader(handle))
    if not rows or not rows[0][0].startswith("x0"):
        sys.exit(f"macro_congestion: {args.heatmap} has no header")
    cells = [[float(value) for value in row] for row in rows[1:]]
    if not cells:
        sys.exit(f"macro_congestion: {args.heatmap} has no cells")

    print(f"{'macro':<24} {'cells':>6} {'mean_pct':>9} {'over_90':>8}")
    for name in sorted(macros):
        x, y, orient = macros[name]
        width, height = size if orient in ("N", "S", "FN", "FS") else reversed(size)
        left, bottom = x / units, y / units
        inside = [cell[4] for cell in cells
                  if cell[0] >= left and cell[2] <= left + width and cell[1] >= bottom and cell[3] <= bottom + height]
        if not inside:
            sys.exit(f"macro_congestion: no map cell inside {name}")
        over = sum(1 for value in inside if value > 90.0)
        print(f"{name:<24} {len(inside):>6} {sum(inside) / len(inside):>8.1f}% {100.0 * over / len(inside):>7.1f}%")


if __name__ == "__main__":
    main()
