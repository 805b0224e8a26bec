#!/usr/bin/env python3
"""Write the reset bench's watch list for the RTL or for a netlist."""
import argparse
import re
import sys

SRAM_PINS = ("ce_in", "we_in")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")


def read_list(path):
    entries = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            fields = line.split()
            if len(fields) != 2 or fields[0] not in ("sram", "valid"):
                sys.exit(f"{path}:{number}: expected 'sram NAME' or 'valid NAME'")
            entries.append((fields[0], fields[1]))
    if not entries:
        sys.exit(f"{path}: no entries")
    return entries


def read_instances(path):
    instances = {}
    with open(path) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                name = match.group(2).lstrip("\\")
                instances[name] = match.group(1)
    if not instances:
        sys.exit(f"{path}: no instances found")
    return instances


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


def rtl_lines(entries, lanes):
    lines = []
    for kind, name in entries:
        lane = re.match(r"g_lane\[(\d+)\]", name)
        if lane and int(lane.group(1)) >= lanes:
            continue
        if kind == "sram":
            for pin in SRAM_PINS:
                lines.append(f'`WATCH_SRAM(dut.{name}.{pin}, "{name}.{pin}")')
        else:
            lines.append(f'`WATCH_VALID(dut.{name}, "{name}")')
    return lines, []


def netlist_lines(entries, instances):
    lines = []
    absent = []
    for kind, name in entries:
        if kind == "sram":
            if name not in instances:
                sys.exit(f"SRAM {name} is not in the netlist")
            for pin in SRAM_PINS:
                lines.append(f'`WATCH_SRAM(dut.{escaped(name)}.{pin}, "{name}.{pin}")')
            continue
        found = 0
        for instance, master in instances.items():
            if instance != name and not instance.startswith(name + "[") and not instance.startswith(name + "$"):
                continue
            if not re.match(r"(DFF|SDF)", master):
                continue
            pin = "QN" if "QN" in master or master.startswith("SDF") else "Q"
            lines.append(f'`WATCH_VALID(dut.{escaped(instance)}.{pin}, "{instance}")')
            found += 1
        if found == 0:
            absent.append(name)
    return lines, absent


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("watch_list")
    parser.add_argument("output")
    parser.add_argument("--netlist")
    parser.add_argument("--lanes", type=int, default=2)
    args = parser.parse_args()

    entries = read_list(args.watch_list)
    if args.netlist:
        lines, absent = netlist_lines(entries, read_instances(args.netlist))
    else:
        lines, absent = rtl_lines(entries, args.lanes)

    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"watch list: {len(lines)} signals in {args.output}")
    # A register that synthesis removed drives nothing, so it cannot be watched; name it anyway.
    for name in absent:
        print(f"watch list: {name} has no register in the netlist")


if __name__ == "__main__":
    main()
