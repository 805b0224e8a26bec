#!/usr/bin/env python3
"""Cell area of a placed or routed DEF by floorplan region and kind, against the rows of each region."""

import argparse
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import MACRO_ORDER, read_def, read_lef_sizes, read_settings  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
KINDS = ["port buffers", "clock root", "clock tree", "clock gates", "reset synchronizer", "hold cells", "taps", "logic"]


def kind_of(name, master, settings):
    if re.match(r"(input|output)\d+$", name):
        return "port buffers"
    if name == "clkbuf_0_clk":
        return "clock root"
    if name.startswith(("clkbuf", "clkload", "sram_clock_driver", "sram_lead")):
        return "clock tree"
    if master.startswith("ICG"):
        return "clock gates"
    if re.search(settings["reset_sync_instance"].replace("*", ".*") + r"[./\\]", name):
        return "reset synchronizer"
    if re.match(r"hold\d+$", name):
        return "hold cells"
    if master.startswith("TAPCELL"):
        return "taps"
    return "logic"


def regions(components, sizes, settings, core):
    core_lx, core_ly, core_ux, core_uy = core
    halo = settings["macro_halo"]
    macros = {}
    for name, (master, x, y, *_rest) in components.items():
        if master == settings["macro_master"]:
            label = next(part for part in re.split(r"[./\\]+", name) if part in MACRO_ORDER)
            width, height = sizes[master]
            macros[label] = (x, y, x + width, y + height)
    missing = sorted(set(MACRO_ORDER) - set(macros))
    if missing:
        raise ValueError(f"macros missing: {missing}")
    band_y = max(box[3] for box in macros.values()) + halo
    west = macros["a0"][0] - halo
    east = macros["b3"][2] + halo
    boxes = {
        "west end": (core_lx, core_ly, west, core_uy),
        "east end": (east, core_ly, core_ux, core_uy),
        "band above macros": (west, band_y, east, core_uy),
        "lane region": (macros["b1"][2] + halo, core_ly, macros["a2"][0] - halo, band_y),
    }
    for bank in range(4):
        boxes[f"ch{bank}"] = (macros[f"a{bank}"][2] + halo, core_ly, macros[f"b{bank}"][0] - halo, band_y)
    return boxes, macros, band_y


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return max(width, 0.0) * max(height, 0.0)


def measure(def_path, settings, sizes, column):
    die, rows, components, pins, nets = read_def(def_path)
    row_height = sizes.get(settings["site_name"], (0, 0.27))[1]
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[1] for r in rows) + row_height)
    boxes, macros, band_y = regions(components, sizes, settings, core)
    halo = settings["macro_halo"]
    blocked = [(lx - halo, ly - halo, ux + halo, uy + halo) for lx, ly, ux, uy in macros.values()]

    row_area = {name: 0.0 for name in boxes}
    for lx, y, ux, _site in rows:
        row_box = (lx, y, ux, y + row_height)
        for name, box in boxes.items():
            area = overlap(row_box, box) - sum(overlap(row_box, (max(b[0], box[0]), max(b[1], box[1]), min(b[2], box[2]), min(b[3], box[3])))
                                               for b in blocked if overlap(b, box) > 0)
            row_area[name] += max(area, 0.0)

    area = {name: {kind: 0.0 for kind in KINDS} for name in boxes}
    counts = {name: {kind: 0 for kind in KINDS} for name in boxes}
    columns = {}
    unplaced = []
    for name, (master, x, y, *_rest) in components.items():
        if master == settings["macro_master"] or master.startswith(("FILLER", "DECAP")):
            continue
        width, height = sizes[master]
        cx, cy = x + width / 2, y + height / 2
        region = next((r for r, box in boxes.items() if box[0] <= cx < box[2] and box[1] <= cy < box[3]), None)
        if region is None:
            unplaced.append(name)
            continue
        kind = kind_of(name, master, settings)
        area[region][kind] += width * height
        counts[region][kind] += 1
        if region in ("west end", "east end") and kind != "taps":
            edge = cx - core[0] if region == "west end" else core[2] - cx
            columns.setdefault((region, int(edge // column)), []).append(width * height)
    if unplaced:
        raise ValueError(f"{len(unplaced)} cells in no region, such as {unplaced[:3]}")

    side_pins = {"west": [], "east": []}
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for px, py in pin["places"]:
            if abs(px - die[0]) < 1.0:
                side_pins["west"].append(py)
            elif abs(px - die[2]) < 1.0:
                side_pins["east"].append(py)
    return core, boxes, row_area, area, counts, columns, side_pins, band_y


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--settings", type=Path, default=ROOT / "flow" / "settings.tcl")
    parser.add_argument("--column", type=float, default=10.0, help="column width in the end regions, um")
    args = parser.parse_args()
    platform = Path(os.environ.get("PLATFORM_DIR", Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"))
    lef_paths = sorted((platform / "lef").glob("asap7sc7p5t_28_*_1x_220121a.lef")) + [platform / "lef" / "fakeram_256x128.lef"]
    try:
        settings = read_settings(args.settings)
        sizes = read_lef_sizes(lef_paths)
        if not sizes:
            raise ValueError(f"no LEF sizes under {platform}")
        core, boxes, row_area, area, counts, columns, side_pins, band_y = measure(args.def_file, settings, sizes, args.column)
    except (OSError, ValueError, KeyError, AttributeError, StopIteration) as error:
        print(f"REGION AREA ERROR: {error}")
        return 2

    print(f"core x {core[0]:.2f} to {core[2]:.2f} um, band from y {band_y:.2f} um")
    print(f"{'region':20} {'x from':>8} {'x to':>8} {'rows um2':>9} {'cells um2':>9} {'use %':>6}  " + "  ".join(KINDS))
    for name, box in boxes.items():
        used = sum(area[name].values())
        share = 100 * used / row_area[name] if row_area[name] else 0.0
        kinds = "  ".join(f"{area[name][kind]:.1f}/{counts[name][kind]}" for kind in KINDS)
        print(f"{name:20} {box[0]:8.2f} {box[2]:8.2f} {row_area[name]:9.1f} {used:9.1f} {share:6.1f}  {kinds}")
    for (region, index), cells in sorted(columns.items()):
        print(f"column {region} {index * args.column:.0f}-{(index + 1) * args.column:.0f} um from the core edge: {len(cells)} cells, {sum(cells):.1f} um2")
    for side, ys in side_pins.items():
        if not ys:
            print(f"REGION AREA ERROR: no pins on the {side} edge")
            return 2
        ys.sort()
        gaps = [b - a for a, b in zip(ys, ys[1:])]
        print(f"pins {side}: {len(ys)} from y {ys[0]:.2f} to {ys[-1]:.2f} um, closest {min(gaps):.3f} um apart")
    return 0


if __name__ == "__main__":
    sys.exit(main())
