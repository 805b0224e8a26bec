#!/usr/bin/env python3
"""What an RTL load enable could save on each register group, from a monitored bench run and a power run."""
import argparse
import collections
import re
import sys

import numpy

import power_report

# Group, distinct enables an RTL enable would need, the enable (a signal one cycle ahead of the use),
# and how the monitor counts use.
GROUPS = [
    ("buffers.sram_data", 8, "sram_data_load in the RTL, the next sram_write",
     "its SRAM writes at the next edge"),
    ("buffers.compute_data", 1, "compute_load in the RTL, the gather's step and two cycles later",
     "a gather step (current, row_copy) and two cycles after one (lane_right)"),
    ("buffers.pack_data", 4, "pack_load in the RTL, a pack read of the bank returning", "packer collect stage takes the bank"),
    ("buffers.load_data_q", 1, "load_data_load in the RTL, load_valid", "any load hit"),
    ("loader.write_data", 1, "write_load in the RTL, take_start | take_pixels", "write_valid"),
    ("gather.writeback_word", 2, "a compute write command for a bank of the lane, two stages ahead",
     "an SRAM takes it (compute write hit, load select low)"),
    ("buffers.load_select", 8, "D != Q on one bit of the copy", "loads that change it (D != Q)"),
    ("buffers.compute_select", 4, "D != Q on one bit of the copy", "loads that change it (D != Q)"),
    ("sequencer.table_load", 2, "D != Q on one bit of the copy", "loads that change it (D != Q)"),
    ("gather.word_rotation", 4, "D != Q on one bit of the copy", "loads that change it (D != Q)"),
    ("gather.row_copy", 1, "(already behind the step gate)", "read by the shift on a step"),
    ("gather.current", 1, "(already behind the step gate)", "lane inputs one and two cycles after a step"),
    ("gather.even_result", 2, "a valid bit down the lane pipeline", "write-back of its pixel"),
    ("gather.lane_center", 2, "a valid bit down the lane pipeline", "write-back of its pixel"),
    ("gather.lane_left", 2, "a valid bit down the lane pipeline", "write-back of its pixel"),
    ("gather.lane_right", 2, "a valid bit down the lane pipeline", "write-back of its pixel"),
    ("gather.lane_up", 2, "a valid bit down the lane pipeline", "write-back of its pixel"),
    ("gather.lane_down", 2, "a valid bit down the lane pipeline", "write-back of its pixel"),
    ("loader.config_data", 1, "head_valid & is_config (config_valid's D)", "config_valid"),
    ("packer.collect_data", 1, "tag_valid[3] (collect_valid's D)", "collect_valid"),
    ("g_lane[0].lane.normalizer.reciprocal_3", 1, "a valid bit down the lane pipeline (behind the lane gate)",
     "write-back of its pixel"),
    ("g_lane[1].lane.normalizer.reciprocal_3", 1, "a valid bit down the lane pipeline (behind the lane gate)",
     "write-back of its pixel"),
]
LINE = re.compile(r"^LOAD_USE (\S+) bits (\d+) words (\d+) cycles (\d+) loaded (\d+) used (\d+) changed (\d+)$")
# The sign-off's power run and the monitor's bench run are the same workload, so a group's loaded share
# and the clocked share of its flops in the power run agree to within this.
CLOCKED_TOLERANCE = 0.005


def fail(message):
    print(f"load-use: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def read_counts(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read the monitor log: {error}")
    if "BENCH PASS" not in lines:
        fail(f"{path}: no BENCH PASS line, so the bench run did not pass or did not finish")
    if "LOAD_USE PASS" not in lines:
        fail(f"{path}: no LOAD_USE PASS line, so the monitor's own checks failed or did not run")
    counts = {}
    for number, line in enumerate(lines, 1):
        if not line.startswith("LOAD_USE "):
            continue
        if line == "LOAD_USE PASS":
            continue
        match = LINE.match(line)
        if not match:
            fail(f"{path}:{number}: unparsable line: {line}")
        name = match.group(1)
        if name in counts:
            fail(f"{path}:{number}: {name} counted twice")
        bits, words, cycles, loaded, used, changed = (int(value) for value in match.groups()[1:])
        if cycles <= 0 or words <= 0 or not (0 <= used <= loaded <= words * cycles and changed <= words * cycles):
            fail(f"{path}:{number}: counts out of range: {line}")
        counts[name] = dict(bits=bits, words=words, cycles=cycles, loaded=loaded, used=used, changed=changed)
    missing = [name for name, *_ in GROUPS if name not in counts]
    if missing:
        fail(f"{path}: no counts for {', '.join(missing)}")
    if len({entry["cycles"] for entry in counts.values()}) != 1:
        fail(f"{path}: groups counted over different runs")
    return counts


def clock_pin_energy(instances, activity):
    # As power_report.py: each flop master's internal power fitted as a part per clock edge and a part
    # per output change, by least squares over its flops; few flops of a master take a twin's figure
    samples = collections.defaultdict(list)
    flops = {}
    for inst, (cell, internal, switching, leakage, total) in instances.items():
        if not power_report.FLOP.match(cell):
            continue
        clock_rate = activity.get(f"{inst}.CLK")
        output_rate = activity.get(f"{inst}.QN", activity.get(f"{inst}.Q"))
        if clock_rate is None or output_rate is None:
            fail(f"{inst}: no activity on its clock or output pin")
        flops[inst] = (cell, clock_rate, output_rate)
        samples[cell].append((clock_rate, output_rate, internal))
    energy = {}
    for cell, rows in samples.items():
        if len(rows) < 20:
            continue
        matrix = numpy.array([[row[0], row[1]] for row in rows])
        target = numpy.array([row[2] for row in rows])
        solution, _, rank, _ = numpy.linalg.lstsq(matrix, target, rcond=None)
        if rank == 2 and solution[0] > 0:
            energy[cell] = solution[0]
    size = lambda name: float(re.search(r"x(\d+)", name).group(1))
    for cell in samples:
        if cell not in energy:
            twins = sorted(energy, key=lambda other: (other.split("_")[0] != cell.split("_")[0],
                                                      abs(size(other) - size(cell))))
            if not twins:
                fail(f"too few flops of {cell} to price its clock pin")
            energy[cell] = energy[twins[0]]
    return flops, energy


def leaf_shares(nets, instances, flops):
    # Each flop's share of the switching power of the cell driving its clock pin, by count of that net's sinks
    shares = {}
    for name, (pins, _) in nets.items():
        clock_pins = [inst for inst, pin in pins if pin == "CLK" and inst in flops]
        if not clock_pins:
            continue
        drivers = [inst for inst, pin in pins if pin in ("Y", "GCLK") and inst in instances]
        if len(drivers) != 1:
            fail(f"clock net {name} has {len(drivers)} drivers")
        sinks = len(pins) - 1
        share = instances[drivers[0]][2] / sinks
        for inst in clock_pins:
            shares[inst] = share
    missing = [inst for inst in flops if inst not in shares]
    if missing:
        fail(f"{len(missing)} flops without a clock net in the DEF, e.g. {missing[0]}")
    return shares


def group_of(inst):
    word = re.sub(r"\[\d+\](?=\$|$)", "", inst)
    return re.sub(r"\$_[A-Z_]+_$", "", word)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="simulator log of scripts/load_use.sv")
    parser.add_argument("run", help="sign-off output folder of the power run of the same workload")
    parser.add_argument("def_file", help="the layout that the power run read")
    parser.add_argument("--gate-uw", type=float, default=2.8,
                        help="power of one added ICGx1 at the workload, uW (2.4 to 2.8 in the release 1.3 record)")
    parser.add_argument("--rst", help="also write the table as a reStructuredText table to this file")
    args = parser.parse_args()

    counts = read_counts(args.log)
    for path in (f"{args.run}/power/instances.tsv", f"{args.run}/activity/activity.tcl", args.def_file):
        try:
            open(path).close()
        except OSError as error:
            fail(f"cannot read {error.filename}: {error.strerror}")
    instances = power_report.read_instances(f"{args.run}/power/instances.tsv")
    activity = power_report.read_activity(f"{args.run}/activity/activity.tcl")
    nets = power_report.read_def_nets(args.def_file)
    cycles_per_s = activity["clk"] / 2.0
    flops, energy = clock_pin_energy(instances, activity)
    shares = leaf_shares(nets, instances, flops)

    power = collections.defaultdict(lambda: dict(bits=0, clock=0.0, idle=0.0, leaf=0.0, clocked=0.0))
    for inst, (cell, clock_rate, output_rate) in flops.items():
        entry = power[group_of(inst)]
        clock_share = clock_rate / (2 * cycles_per_s)
        clock_power = energy[cell] * clock_rate
        entry["bits"] += 1
        entry["clock"] += clock_power
        entry["idle"] += clock_power * (1 - (output_rate / cycles_per_s) / max(clock_share, 1e-12))
        entry["leaf"] += shares[inst]
        entry["clocked"] = max(entry["clocked"], clock_share)

    rows = []
    for name, gates, enable, use in GROUPS:
        if name not in power:
            fail(f"no flops of {name} in {args.run}/power/instances.tsv")
        count = counts[name]
        slots = count["words"] * count["cycles"]
        loaded, used, changed = (count[key] / slots for key in ("loaded", "used", "changed"))
        figures = power[name]
        if abs(loaded - figures["clocked"]) > CLOCKED_TOLERANCE:
            fail(f"{name}: loaded in {100 * loaded:.2f}% of cycles in the bench run, clocked in "
                 f"{100 * figures['clocked']:.2f}% in the power run; not the same run")
        unused = 1 - count["used"] / count["loaded"]
        saving = (figures["clock"] + figures["leaf"]) * unused - gates * args.gate_uw * 1e-6
        rows.append(dict(name=name, bits=figures["bits"], rtl_bits=count["bits"], gates=gates, loaded=loaded,
                         used=used, changed=changed, clock=figures["clock"], idle=figures["idle"],
                         leaf=figures["leaf"], saving=saving, enable=enable, use=use))
    rows.sort(key=lambda row: row["saving"], reverse=True)

    cycles = next(iter(counts.values()))["cycles"]
    print(f"Loads that nothing reads: {cycles} cycles, {cycles_per_s / 1e6:.1f} MHz, "
          f"{args.gate_uw} uW per added clock gate")
    head = (f"{'group':<40} {'bits':>5} {'gates':>5} {'loaded':>7} {'used':>7} {'changed':>7} "
            f"{'clock mW':>9} {'idle mW':>8} {'leaf mW':>8} {'save mW':>8}")
    print(head)
    total = 0.0
    for row in rows:
        print(f"{row['name']:<40} {row['bits']:>5} {row['gates']:>5} {100 * row['loaded']:>6.2f}% "
              f"{100 * row['used']:>6.2f}% {100 * row['changed']:>6.2f}% {row['clock'] * 1e3:>9.3f} "
              f"{row['idle'] * 1e3:>8.3f} {row['leaf'] * 1e3:>8.3f} {row['saving'] * 1e3:>8.3f}")
        total += max(row["saving"], 0.0)
    print(f"sum of the positive savings: {total * 1e3:.3f} mW")
    print("\nenables and uses")
    for row in rows:
        print(f"{row['name']:<40} enable: {row['enable']}; used: {row['use']}")

    if args.rst:
        columns = ["Group", "Bits", "Gates", "Loaded", "Used", "Changed", "Clock mW", "Idle mW", "Leaf mW",
                   "Save mW"]
        cells = [[f"``{row['name']}``", f"{row['bits']:,}", str(row["gates"]), f"{100 * row['loaded']:.1f}%",
                  f"{100 * row['used']:.2f}%", f"{100 * row['changed']:.2f}%", f"{row['clock'] * 1e3:.3f}",
                  f"{row['idle'] * 1e3:.3f}", f"{row['leaf'] * 1e3:.3f}", f"{row['saving'] * 1e3:.3f}"]
                 for row in rows]
        widths = [max(len(column), *(len(cell[index]) for cell in cells)) for index, column in enumerate(columns)]
        rule = "  ".join("=" * width for width in widths)
        lines = [rule, "  ".join(column.ljust(width) for column, width in zip(columns, widths)).rstrip(), rule]
        lines += ["  ".join(cell.ljust(width) for cell, width in zip(cell_row, widths)).rstrip() for cell_row in cells]
        lines.append(rule)
        with open(args.rst, "w") as handle:
            handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
