"""Stream a routed DEF to GDS, with every cell taken from its own layout."""
import argparse
import re
import sys

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cell LEFs")
    parser.add_argument("--cells", action="append", required=True, help="GDS with the cells' layouts")
    parser.add_argument("--empty", default="", help="pattern of macros that have no layout (black boxes)")
    parser.add_argument("--top", required=True)
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    args = parser.parse_args()

    # The technology names its LEFs relative to the DEF's folder, and a DEF read from elsewhere then loses
    # its vias with a warning only. Every LEF is named here instead.
    technology = kdb.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    cell_layouts = []
    for path in args.cells:
        layout = kdb.Layout()
        layout.read(path)
        cell_layouts.append(layout)
    config.macro_layouts = cell_layouts
    options.lefdef_config = config

    layout = kdb.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"no cell {args.top} in {args.def_file}")

    # Every placed cell needs a layout, but for the named black boxes
    empty_allowed = re.compile(args.empty) if args.empty else None
    used = {}
    for instance in top.each_inst():
        name = instance.cell.name
        used[name] = used.get(name, 0) + 1
    known = set()
    for cell_layout in cell_layouts:
        known.update(cell.name for cell in cell_layout.each_cell())
    missing = []
    for name in sorted(used):
        if name.startswith("VIA") or name in known:
            continue
        if empty_allowed and empty_allowed.fullmatch(name):
            print(f"black box {name}: {used[name]} instances")
            continue
        missing.append(name)
    if missing:
        sys.exit(f"cells without a layout: {' '.join(missing)}")

    layout.write(args.gds_file)
    print(f"wrote {args.gds_file}: {sum(used.values())} instances of {len(used)} cells")


if __name__ == "__main__":
    main()
