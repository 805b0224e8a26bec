#!/usr/bin/env python3
"""M6 use of the detailed routes over each SRAM macro, from a routed DEF."""
import argparse
import re
import sys

ORIENTATIONS = {"N", "S", "FN", "FS", "R0", "R180", "MX", "MY"}


def fail(message):
    print(f"macro-m6: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def macro_size(lef_path, master):
    try:
        text = open(lef_path).read()
    except OSError as error:
        fail(f"cannot read {lef_path}: {error.strerror}")
    match = re.search(rf"MACRO\s+{re.escape(master)}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not match:
        fail(f"{lef_path}: no SIZE for {master}")
    return float(match.group(1)), float(match.group(2))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--master", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--layer", default="M6")
    parser.add_argument("--congestion", help="the flow's global-route congestion report, whose overflowed gcell edges are counted over each macro")
    args = parser.parse_args()

    width_um, height_um = macro_size(args.lef, args.master)
    units = None
    track_step = None
    macros = {}
    signal_length = {}
    section = None
    layer = None
    last = None
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")

    with open(args.def_file) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and "MICRONS" in words:
                units = int(words[3])
            elif words[0] == "TRACKS" and words[1] == "Y" and words[-2] == args.layer:
                track_step = int(words[words.index("STEP") + 1])
            elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS", "SPECIALNETS"):
                section = None
            elif section == "COMPONENTS" and words[0] == "-" and len(words) > 2 and words[2] == args.master:
                match = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", line)
                if not match or match.group(3) not in ORIENTATIONS:
                    fail(f"unread placement: {line.strip()}")
                macros[words[1]] = (int(match.group(1)), int(match.group(2)))
            elif section == "NETS":
                if words[0] == "-":
                    layer = None
                    last = None
                    continue
                if "ROUTED" in words or "NEW" in words or "FIXED" in words or "COVER" in words:
                    keyword = next(word for word in words if word in ("ROUTED", "NEW", "FIXED", "COVER"))
                    layer = words[words.index(keyword) + 1]
                    last = None
                if layer != args.layer:
                    continue
                for x_text, y_text in point.findall(line):
                    x = last[0] if x_text == "*" else int(x_text)
                    y = last[1] if y_text == "*" else int(y_text)
                    if last is not None and y == last[1] and x != last[0]:
                        low, high = sorted((x, last[0]))
                        for name, (left, bottom) in macros.items():
                            right = left + round(width_um * units)
                            top = bottom + round(height_um * units)
                            if bottom <= y <= top:
                                overlap = min(high, right) - max(low, left)
                                if overlap > 0:
                                    signal_length[name] = signal_length.get(name, 0) + overlap
                    last = (x, y)

    if units is None or track_step is None:
        fail("no UNITS or no horizontal tracks of the layer in the DEF")
    if not macros:
        fail(f"no {args.master} in the DEF")
    if not signal_length:
        fail(f"no routed {args.layer} wire over any macro")

    # Every track over the macro counts, those under the power straps too.
    tracks = int(height_um * units) // track_step
    print(f"{args.layer} routed over each {args.master}: wire length over the macro against its tracks, "
          f"{tracks} tracks of {track_step / units:.3f} um over {height_um:.1f} um")
    overflow = {}
    if args.congestion:
        edges = 0
        try:
            text = open(args.congestion).read()
        except OSError as error:
            fail(f"cannot read {args.congestion}: {error.strerror}")
        for block in text.split("violation type:")[1:]:
            usage = re.search(r"capacity:(\d+) usage:(\d+)", block)
            box = re.search(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\)", block)
            if not usage or not box:
                fail(f"{args.congestion}: unread violation: {block.strip()[:80]}")
            edges += 1
            low_x, low_y, high_x, high_y = (float(value) * units for value in box.groups())
            for name, (left, bottom) in macros.items():
                right = left + width_um * units
                top = bottom + height_um * units
                if low_x < right and high_x > left and low_y < top and high_y > bottom:
                    count, extra = overflow.get(name, (0, 0))
                    overflow[name] = (count + 1, extra + int(usage.group(2)) - int(usage.group(1)))
        print(f"{args.congestion}: {edges} overflowed gcell edges in all")
    print(f"{'macro':<24} {'wire_um':>9} {'tracks':>7} {'use_pct':>8}" + (f" {'ovfl_edges':>10} {'overflow':>8}" if args.congestion else ""))
    for name in sorted(macros):
        length_um = signal_length.get(name, 0) / units
        capacity_um = tracks * width_um
        line = f"{name:<24} {length_um:>9.1f} {tracks:>7} {100 * length_um / capacity_um:>7.1f}%"
        if args.congestion:
            count, extra = overflow.get(name, (0, 0))
            line += f" {count:>10} {extra:>8}"
        print(line)


if __name__ == "__main__":
    main()
