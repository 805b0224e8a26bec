#!/usr/bin/env python3
"""Which 10 um windows of the die the sign-off DRC draws ran on, and what they cover together."""

import argparse
import json
import math
import re
import sys
from pathlib import Path

import klayout.db as db

WINDOW_UM = 10.0
SMALL_UM = 2.0


def die_of(def_path):
    text = def_path.read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    found = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not found:
        raise ValueError(f"no DIEAREA in {def_path}")
    return [int(value) / scale for value in found.groups()]


def signal_wire(def_path, die, columns, lines):
    """Routed signal wire length in each window, from the DEF's NETS section."""
    text = def_path.read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        raise ValueError(f"no NETS section in {def_path}")
    width = (die[2] - die[0]) / columns
    height = (die[3] - die[1]) / lines
    wire = {}
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    for block in re.split(r"(?:ROUTED|NEW) ", text[start:end])[1:]:
        last = None
        for x_text, y_text in point.findall(block.split(";")[0].split("+")[0]):
            if not re.fullmatch(r"-?\d+|\*", x_text) or not re.fullmatch(r"-?\d+|\*", y_text):
                break
            x = last[0] if x_text == "*" else int(x_text) / scale
            y = last[1] if y_text == "*" else int(y_text) / scale
            if last is not None:
                low_x, high_x = sorted((last[0], x))
                low_y, high_y = sorted((last[1], y))
                for column in range(max(0, int((low_x - die[0]) // width)), min(columns, int((high_x - die[0]) // width) + 1)):
                    for line in range(max(0, int((low_y - die[1]) // height)), min(lines, int((high_y - die[1]) // height) + 1)):
                        left, bottom = die[0] + column * width, die[1] + line * height
                        length = max(0.0, min(high_x, left + width) - max(low_x, left)) + max(0.0, min(high_y, bottom + height) - max(low_y, bottom))
                        wire[(column, line)] = wire.get((column, line), 0.0) + length
            last = (x, y)
    if not wire:
        raise ValueError(f"no routed signal wire in {def_path}")
    return wire


def window_of(gds_path, die, columns, lines):
    """The grid square at the middle of the small shapes of one window's cut.

    The cut holds every shape that touches the window widened by 0.6 um, so the small shapes (vias,
    cell geometry, pins) span the window and a strip around it, and their middle is the window's.
    """
    layout = db.Layout()
    layout.read(str(gds_path))
    low_x = low_y = math.inf
    high_x = high_y = -math.inf
    for cell in layout.top_cells():
        for index in layout.layer_indexes():
            for shape in cell.shapes(index).each():
                box = shape.dbbox()
                if box.width() > SMALL_UM or box.height() > SMALL_UM:
                    continue
                center = box.center()
                low_x, high_x = min(low_x, center.x), max(high_x, center.x)
                low_y, high_y = min(low_y, center.y), max(high_y, center.y)
    if low_x > high_x:
        raise ValueError(f"{gds_path}: no small shapes")
    left, bottom, right, top = die
    column = int(((low_x + high_x) / 2 - left) // ((right - left) / columns))
    line = int(((low_y + high_y) / 2 - bottom) // ((top - bottom) / lines))
    if not (0 <= column < columns and 0 <= line < lines):
        raise ValueError(f"{gds_path}: its shapes lie outside the die")
    return column, line


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=Path, help="the layout's DEF, for the die")
    parser.add_argument("runs", nargs="+", type=Path, help="sign-off output folders of drc runs")
    parser.add_argument("--wires", action="store_true", help="also give the routed signal wire in the windows not drawn")
    args = parser.parse_args()
    try:
        die = die_of(args.def_file)
        columns = math.ceil((die[2] - die[0]) / WINDOW_UM)
        lines = math.ceil((die[3] - die[1]) / WINDOW_UM)
        covered = set()
        for run in args.runs:
            files = sorted((run / "drc").glob("window*.gds"), key=lambda path: int(re.sub(r"\D", "", path.stem)))
            if not files:
                raise ValueError(f"{run}: no drc/window*.gds")
            figures = json.loads((run / "report.json").read_text())["checks"]["drc"]["figures"]
            markers = int(figures["drc_violations"]["value"])
            stock = int(figures["drc_stock_markers"]["value"])
            squares = {window_of(path, die, columns, lines) for path in files}
            if len(squares) != len(files):
                raise ValueError(f"{run}: {len(files)} windows map to {len(squares)} squares")
            new = squares - covered
            covered |= squares
            print(f"{run.name}: {len(files)} windows, {len(new)} new, {len(covered)} of {columns * lines} so far, "
                  f"{markers} markers beyond the stock rules, {stock} stock markers")
        print(f"covered {len(covered)} of {columns * lines} windows ({100.0 * len(covered) / (columns * lines):.1f}%)")
        print(f"map, north up, west left ({columns} x {lines}; # drawn, . not drawn):")
        for line in reversed(range(lines)):
            print("".join("#" if (column, line) in covered else "." for column in range(columns)))
        if args.wires:
            wire = signal_wire(args.def_file, die, columns, lines)
            total = sum(wire.values())
            missed = [(column, line) for column in range(columns) for line in range(lines) if (column, line) not in covered]
            missed_wire = sum(wire.get(square, 0.0) for square in missed)
            drawn_wire = [wire.get(square, 0.0) for square in covered]
            print(f"signal wire: {total:.0f} um in all, {missed_wire:.0f} um ({100.0 * missed_wire / total:.1f}%) in the "
                  f"{len(missed)} windows not drawn; the windows drawn hold {min(drawn_wire):.0f} um at least")
            for limit in (100.0, 500.0, 1000.0):
                print(f"windows not drawn with under {limit:.0f} um of signal wire: "
                      f"{sum(1 for square in missed if wire.get(square, 0.0) < limit)}")
    except (OSError, ValueError, KeyError) as error:
        print(f"drc_windows: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
