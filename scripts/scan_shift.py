#!/usr/bin/env python3
"""Chain lengths and flop positions of a stitched netlist, for the scan shift bench."""
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")


def def_name(name):
    return re.sub(r"\\(.)", r"\1", name)


def verilog_reference(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


def read_chains(path, chains):
    members = [[] for _ in range(chains)]
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 2 or not fields[0].isdigit() or int(fields[0]) >= chains:
                sys.exit(f"{path}:{number}: cannot read '{line.strip()}'")
            members[int(fields[0])].append(def_name(fields[1]))
    return members


def read_scan_flops(path):
    flops = {}
    with open(path) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if match and match.group(1).startswith("SDF"):
                flops[match.group(2).lstrip("\\")] = match.group(1)
    return flops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("chains_file")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--chains", type=int, default=8)
    args = parser.parse_args()

    members = read_chains(args.chains_file, args.chains)
    flops = read_scan_flops(args.netlist)
    listed = [name for chain in members for name in chain]

    problems = []
    for index, chain in enumerate(members):
        if not chain:
            problems.append(f"chain {index} is empty")
    if len(set(listed)) != len(listed):
        problems.append("a flop is listed twice")
    for name in listed:
        if name not in flops:
            problems.append(f"{name} is not a scan flop of the netlist")
    unlisted = sorted(set(flops) - set(listed))
    for name in unlisted[:10]:
        problems.append(f"scan flop {name} is on no chain")
    if len(unlisted) > 10:
        problems.append(f"{len(unlisted) - 10} more scan flops are on no chain")
    if problems:
        for problem in problems:
            print(f"SCAN ERROR {problem}")
        sys.exit(1)

    lengths = [len(chain) for chain in members]
    with open(args.output, "w") as handle:
        handle.write(f"localparam int CHAINS = {args.chains};\n")
        handle.write(f"localparam int CHAIN_LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n")
        handle.write(f"localparam int LONGEST = {max(lengths)};\n\n")
        handle.write("task automatic check_positions();\n")
        for index, chain in enumerate(members):
            for position, name in enumerate(chain, 1):
                handle.write(f'  check_flop({index}, {position}, dut.{verilog_reference(name)}.QN, "{name}");\n')
        handle.write("endtask\n")
    print(f"scan chains: {len(listed)} flops in {args.chains} chains, lengths {' '.join(map(str, lengths))}")


if __name__ == "__main__":
    main()
