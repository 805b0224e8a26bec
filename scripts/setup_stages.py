#!/usr/bin/env python3
"""Setup slack of the sign-off's worst ends at SS in func, at the tree stage and on the final database."""

import argparse
import json
import os
import re
import sys


def fail(message):
    sys.exit(f"setup_stages: {message}")


def read_signoff(folder):
    """Sign-off setup slack of every register and SRAM end at SS in func, in ps."""
    table = os.path.join(folder, "timing", "func", "SS", "sta.tsv")
    if not os.path.isfile(table):
        fail(f"{table}: no such file")
    ends = {}
    least = None
    worst = None
    with open(table) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "worst" and fields[1:2] == ["max"]:
                try:
                    worst = float(fields[2]) * 1000.0
                except (IndexError, ValueError):
                    fail(f"{table}:{number}: cannot read '{line.strip()}'")
                if len(fields) != 3:
                    fail(f"{table}:{number}: cannot read '{line.strip()}'")
                continue
            if fields[0] != "slack" or fields[1:2] != ["max"]:
                continue
            # slack, side, check, port, slack in ns, end, start
            if len(fields) != 7:
                fail(f"{table}:{number}: cannot read '{line.strip()}'")
            try:
                slack = float(fields[4]) * 1000.0
            except ValueError:
                fail(f"{table}:{number}: cannot read the slack '{fields[4]}'")
            least = slack if least is None else min(least, slack)
            if fields[2] == "setup":
                ends[fields[5]] = min(slack, ends.get(fields[5], slack))
    if not ends:
        fail(f"{table}: no setup slack rows")
    if worst is None:
        fail(f"{table}: no worst setup slack row")

    # The table's worst row and the report's figure must agree with its worst end, output ports included.
    report = os.path.join(folder, "report.json")
    if not os.path.isfile(report):
        fail(f"{report}: no such file")
    with open(report) as handle:
        figures = json.load(handle).get("figures", {})
    if "setup_slack_func_SS_ns" not in figures:
        fail(f"{report}: no figure setup_slack_func_SS_ns")
    for source, value in ((table, worst), (report, figures["setup_slack_func_SS_ns"] * 1000.0)):
        if abs(value - least) > 0.001:
            fail(f"{source}: worst setup slack {value:.3f} ps, but the worst end has {least:.3f} ps")
    return ends


def worst_ends(folder, count):
    ends = read_signoff(folder)
    if len(ends) < count:
        fail(f"{folder}: {len(ends)} setup ends, fewer than {count}")
    return sorted(ends.items(), key=lambda item: (item[1], item[0]))[:count]


def read_stage(path, label):
    if not os.path.isfile(path):
        fail(f"{path}: no such file")
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 2:
                fail(f"{path}:{number}: cannot read '{line.strip()}'")
            if fields[1] in ("missing", "unconstrained"):
                fail(f"{fields[0]}: {fields[1]} on the {label}")
            try:
                slacks[fields[0]] = float(fields[1])
            except ValueError:
                fail(f"{path}:{number}: cannot read the slack '{fields[1]}'")
    return slacks


def group_of(end):
    """Register name up to the bit index, so g_lane[1].lane.distance_2[2][10]$_DFF_P_/D is in g_lane[1].lane.distance_2."""
    name = re.sub(r"/[^/]+$", "", end)
    name = re.sub(r"\$_.*$", "", name)
    return re.sub(r"(\[[0-9]+\])+$", "", name)


def span(values):
    low, high = f"{min(values):+.1f}", f"{max(values):+.1f}"
    return low if low == high else f"{low} to {high}"


def write_table(folder, count, tree_path, final_path):
    ends = worst_ends(folder, count)
    tree = read_stage(tree_path, "tree stage")
    final = read_stage(final_path, "final database")
    rows = []
    for end, signoff in ends:
        for slacks, label in ((tree, "tree stage"), (final, "final database")):
            if end not in slacks:
                fail(f"{end}: not timed on the {label}")
        rows.append((end, signoff, tree[end], final[end]))

    groups = {}
    for row in rows:
        groups.setdefault(group_of(row[0]), []).append(row)

    width = max(len(end) for end, *_ in rows)
    print(f"setup at SS, func: the sign-off's {count} worst ends on the tree stage (4_cts, placement estimate) "
          "and on the final database (flow extraction), ps")
    print(f"{'end':<{width}} {'signoff':>8} {'tree':>8} {'final':>8} {'tree-so':>8} {'final-so':>8}")
    for name, members in sorted(groups.items(), key=lambda item: (item[1][0][1], item[0])):
        print(f"\n{name}: {len(members)} end{'s' if len(members) > 1 else ''}, sign-off {span([row[1] for row in members])}, "
              f"tree minus sign-off {span([row[2] - row[1] for row in members])}, "
              f"final minus sign-off {span([row[3] - row[1] for row in members])}")
        for end, signoff, at_tree, at_final in members:
            print(f"{end:<{width}} {signoff:+8.1f} {at_tree:+8.1f} {at_final:+8.1f} "
                  f"{at_tree - signoff:+8.1f} {at_final - signoff:+8.1f}")

    end, signoff, at_tree, _ = max(rows, key=lambda row: row[2] - row[1])
    print(f"\nlargest loss from the tree stage to sign-off: {at_tree - signoff:.1f} ps at {end} "
          f"({at_tree:+.1f} at the tree stage, {signoff:+.1f} at sign-off)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff", help="sign-off output folder")
    parser.add_argument("--count", type=int, default=40, help="worst setup ends taken, 40 unless given")
    commands = parser.add_subparsers(dest="command", required=True)
    commands.add_parser("ends", help="list the ends, one pin a line, for flow/setup_stages.tcl")
    table = commands.add_parser("table", help="print the table from the timer's two lists")
    table.add_argument("tree", help="slacks on the tree stage's database")
    table.add_argument("final", help="slacks on the final database")
    arguments = parser.parse_args()
    if arguments.count < 1:
        fail("--count must be at least 1")

    if arguments.command == "ends":
        for end, _ in worst_ends(arguments.signoff, arguments.count):
            print(end)
    else:
        write_table(arguments.signoff, arguments.count, arguments.tree, arguments.final)


if __name__ == "__main__":
    main()
