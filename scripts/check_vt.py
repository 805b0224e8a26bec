#!/usr/bin/env python3
"""Share of ASAP7 cells by threshold voltage flavour in a flat netlist or DEF."""
import argparse
import re
import sys

FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
CELL = re.compile(r"^\w+_ASAP7_75t_(SL|L|R)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
VERILOG_INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*(\(|;|$)")


def masters_from_def(path):
    masters = []
    declared = None
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                declared = int(words[1])
                inside = True
            elif inside and words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                break
            elif inside and words[0] == "-":
                if len(words) < 3:
                    sys.exit(f"{path}: cannot read component line: {line.strip()}")
                masters.append(words[2])
    if declared is None:
        sys.exit(f"{path}: no COMPONENTS section")
    if declared != len(masters):
        sys.exit(f"{path}: COMPONENTS declares {declared}, read {len(masters)}")
    return masters


def masters_from_verilog(path):
    masters = []
    modules = 0
    statement_start = True
    with open(path) as handle:
        for line in handle:
            code = line.split("//", 1)[0]
            if statement_start:
                match = VERILOG_INSTANCE.match(code)
                if match and match.group(1) == "module":
                    modules += 1
                elif match and match.group(1) not in KEYWORDS:
                    masters.append(match.group(1))
            stripped = code.strip()
            if stripped:
                statement_start = stripped.endswith(";") or stripped.startswith("/*") or stripped.endswith("*/")
    if modules != 1:
        sys.exit(f"{path}: {modules} modules; a flat netlist with one module is expected")
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="flat netlist (.v) or DEF (.def)")
    parser.add_argument("--limit", type=float, default=25.0, help="largest SLVT share in percent")
    parser.add_argument("--macro", action="append", default=["fakeram_256x128"])
    args = parser.parse_args()

    masters = masters_from_def(args.design) if args.design.endswith(".def") else masters_from_verilog(args.design)

    counts = {flavour: 0 for flavour in FLAVOURS}
    physical = 0
    macros = 0
    unknown = {}
    for master in masters:
        match = CELL.match(master)
        if master in args.macro:
            macros += 1
        elif match and PHYSICAL.match(master):
            physical += 1
        elif match:
            counts[match.group(1)] += 1
        else:
            unknown[master] = unknown.get(master, 0) + 1

    if unknown:
        for master, count in sorted(unknown.items()):
            print(f"VT ERROR {count} instances of {master}, which is neither an ASAP7 cell nor a listed macro")
        sys.exit(1)
    cells = sum(counts.values())
    if cells == 0:
        print(f"VT ERROR no cells found in {args.design}")
        sys.exit(1)

    print(f"Vt share of {args.design}")
    print(f"{'flavour':8} {'cells':>8} {'share':>8}")
    for flavour, name in FLAVOURS.items():
        print(f"{name:8} {counts[flavour]:8d} {100.0 * counts[flavour] / cells:7.2f}%")
    print(f"{'total':8} {cells:8d}")
    print(f"not counted: {physical} tap, filler and decap cells, {macros} macros")

    share = 100.0 * counts["SL"] / cells
    print(f"FIGURE slvt_share_percent {share:.2f}")
    if share > args.limit:
        print(f"VT FAIL SLVT share {share:.2f}% is above {args.limit:g}%")
        sys.exit(1)
    print("VT PASS")


if __name__ == "__main__":
    main()
