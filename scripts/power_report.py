#!/usr/bin/env python3
"""Power of a sign-off power run by kind, unit, clock-tree level and clock gate, and register activity."""
import argparse
import collections
import gzip
import math

import numpy
import re
import sys

UNITS = [
    (r"^g_lane\[(\d)\]\.lane\.normalizer\.", "normalizer {}"),
    (r"^g_lane\[(\d)\]\.lane(_gate)?\.", "lane {}"),
    (r"^loader\.", "loader"),
    (r"^packer\.", "packer"),
    (r"^buffers\.", "tile buffers"),
    (r"^gather\.", "gather"),
    (r"^sequencer\.", "sequencer"),
    (r"^reset_", "reset"),
]
FLOP = re.compile(r"^(SDFH|DFFH|ASYNC_DFF)")
LOW_SHARE = 0.02


def fail(message):
    print(f"power-report: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def unit_of(name):
    for pattern, label in UNITS:
        match = re.match(pattern, name)
        if match:
            return label.format(*match.groups())
    return None


def read_instances(path):
    instances = {}
    with open(path) as handle:
        head = handle.readline().rstrip("\n").split("\t")
        if head != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected columns {head}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: {len(fields)} fields")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: unreadable power")
            instances[fields[0]] = (fields[1], *values)
    if not instances:
        fail(f"{path}: no instances")
    return instances


def read_activity(path):
    # Toggles per second and duty of each pin, as the power run annotated them
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    activity = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            match = pattern.match(line.rstrip("\n"))
            if not match and line.startswith("foreach {objects setter}"):
                break
            if not match:
                fail(f"{path}:{number}: unparsed line")
            activity[match.group(1).replace("\\", "")] = float(match.group(2))
    if "clk" not in activity:
        fail(f"{path}: no activity on clk")
    return activity


def read_def_nets(path):
    # Net name, clock use, and its (instance, pin) pairs, from the NETS section
    opener = gzip.open if path.endswith(".gz") else open
    nets = {}
    in_nets = False
    current = None
    with opener(path, "rt") as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if stripped.startswith("END NETS"):
                break
            if stripped.startswith("- "):
                name = stripped[2:].split()[0].replace("\\", "")
                pins = re.findall(r"\( (\S+) (\S+) \)", stripped)
                current = [pins, False]
                nets[name] = current
            elif current is not None and stripped.startswith("( "):
                current[0].extend(re.findall(r"\( (\S+) (\S+) \)", stripped))
            if current is not None and "USE CLOCK" in stripped:
                current[1] = True
    if not nets:
        fail(f"{path}: no NETS section")
    cleaned = {}
    for name, (pins, is_clock) in nets.items():
        cleaned[name] = ([(inst.replace("\\", ""), pin) for inst, pin in pins], is_clock)
    return cleaned


def clock_structure(nets, instances):
    # Level of each clock cell from the port, and the clock gate (if any) above each clock sink
    by_input = collections.defaultdict(list)
    for name, (pins, is_clock) in nets.items():
        for inst, pin in pins:
            by_input[name].append((inst, pin))
    output_net = {}
    for name, (pins, _) in nets.items():
        for inst, pin in pins:
            if pin in ("Y", "GCLK"):
                output_net[inst] = name
    level = {}
    gate_above = {}
    sinks_gate = {}
    pending = [("clk", 0, None)]
    while pending:
        net, depth, gate = pending.pop()
        for inst, pin in by_input.get(net, []):
            if inst == "PIN" or inst not in instances:
                continue
            cell = instances[inst][0]
            if FLOP.match(cell) or cell.startswith("fakeram"):
                if pin in ("CLK", "clk"):
                    sinks_gate[inst] = gate
                continue
            if pin not in ("A", "CLK") or inst not in output_net or inst in level:
                continue
            level[inst] = depth + 1
            gate_above[inst] = gate
            next_gate = inst if cell.startswith("ICG") else gate
            pending.append((output_net[inst], depth + 1, next_gate))
    return level, gate_above, sinks_gate


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="sign-off output folder of a run with the power check")
    parser.add_argument("def_file", help="the layout that the run read")
    parser.add_argument("--macro-mw", type=float, required=True, help="power assumed per SRAM on top of its view")
    parser.add_argument("--groups", type=int, default=25, help="register groups listed")
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    try:
        instances = read_instances(f"{args.run}/power/instances.tsv")
        activity = read_activity(f"{args.run}/activity/activity.tcl")
        nets = read_def_nets(args.def_file)
    except OSError as error:
        fail(str(error))
    cycles_per_s = activity["clk"] / 2.0
    level, gate_above, sinks_gate = clock_structure(nets, instances)
    if not level:
        fail("no clock cells reached from clk")

    # Clock-pin energy of each flop master: internal power fitted as a sum of a part per clock edge and a
    # part per output change, by least squares over the master's flops
    samples = collections.defaultdict(list)
    flops = {}
    for inst, (cell, internal, switching, leakage, total) in instances.items():
        if not FLOP.match(cell):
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
    for cell in samples:
        if cell not in energy:
            # Few flops of this master: the same size at another threshold voltage, else the nearest size
            size = lambda name: float(re.search(r"x(\d+)", name).group(1))
            twins = sorted(energy, key=lambda other: (other.split("_")[0] != cell.split("_")[0],
                                                      abs(size(other) - size(cell))))
            if not twins:
                fail(f"too few flops of {cell} to price its clock pin")
            energy[cell] = energy[twins[0]]
    print("Clock-pin energy per edge (fJ): " + ", ".join(f"{cell} {energy[cell] * 1e15:.3f}" for cell in sorted(energy)))

    kinds = collections.Counter()
    counts = collections.Counter()
    by_unit = collections.defaultdict(collections.Counter)
    tree_level = collections.Counter()
    tree_level_count = collections.Counter()
    behind_gate = collections.defaultdict(collections.Counter)
    leakage_total = 0.0
    macros = 0
    for inst, (cell, internal, switching, leakage, total) in instances.items():
        leakage_total += leakage
        unit = unit_of(inst) or "top and layout"
        if cell.startswith("fakeram"):
            kind = "SRAM"
            macros += 1
            total += args.macro_mw * 1e-3
        elif inst in flops:
            clock_part = energy[cell] * flops[inst][1]
            kinds["flop clock pins"] += clock_part
            by_unit[unit]["flop clock pins"] += clock_part
            behind_gate[sinks_gate.get(inst)]["flop clock pins"] += clock_part
            behind_gate[sinks_gate.get(inst)]["flops"] += 1
            kind = "flop data"
            total -= clock_part
        elif inst in level:
            kind = "clock gates" if cell.startswith("ICG") else "clock tree"
            tree_level[level[inst]] += total
            tree_level_count[level[inst]] += 1
            behind_gate[gate_above[inst]]["tree"] += total
        elif re.match(r"^(FILLER|TAPCELL|DECAP)", cell):
            continue
        elif re.match(r"^hold\d", inst):
            kind = "hold cells"
        else:
            kind = "combinational"
        kinds[kind] += total
        counts[kind] += 1
        by_unit[unit][kind] += total
    counts["flop clock pins"] = len(flops)

    watts = sum(kinds.values())
    logic = watts - kinds["SRAM"]
    print(f"Power by kind{args.label}: {watts * 1e3:.2f} mW, logic {logic * 1e3:.2f} mW, "
          f"{macros} SRAMs with {args.macro_mw} mW each assumed, leakage {leakage_total * 1e3:.2f} mW, "
          f"{cycles_per_s / 1e6:.1f} MHz")
    print("kind                cells        mW   share")
    for kind in ("SRAM", "flop clock pins", "flop data", "clock tree", "clock gates", "hold cells", "combinational"):
        print(f"{kind:<18} {counts[kind]:>6} {kinds[kind] * 1e3:>9.3f} {100 * kinds[kind] / watts:>6.1f}%")

    columns = ("flop clock pins", "flop data", "clock tree", "clock gates", "hold cells", "combinational")
    print("\nLogic power by unit (mW); layout cells without a unit in their name stand under 'top and layout'")
    print(f"{'unit':<15}" + "".join(f"{column:>17}" for column in columns) + f"{'total':>10}")
    for unit in sorted(by_unit):
        row = by_unit[unit]
        print(f"{unit:<15}" + "".join(f"{row[column] * 1e3:>17.3f}" for column in columns)
              + f"{sum(row[column] for column in columns) * 1e3:>10.3f}")

    print("\nClock tree by level from the clk port (mW)")
    for depth in sorted(tree_level):
        print(f"level {depth}: {tree_level_count[depth]:>5} cells {tree_level[depth] * 1e3:>8.3f}")

    print("\nBehind the clock gates: flops, their clock pins and the tree below the gates (mW)")
    synthesized = [gate for gate in behind_gate if gate is not None and "clockgate" in gate]
    written = sorted(gate for gate in behind_gate if gate is not None and gate not in synthesized)
    rows = [("ungated", [None])] + [(gate, [gate]) for gate in written]
    if synthesized:
        rows.append((f"{len(synthesized)} gates from synthesis", synthesized))
    for label, members in rows:
        flops_behind = sum(behind_gate[gate]["flops"] for gate in members)
        pins = sum(behind_gate[gate]["flop clock pins"] for gate in members)
        tree = sum(behind_gate[gate]["tree"] for gate in members)
        print(f"{label:<45} {int(flops_behind):>6} flops {pins * 1e3:>8.3f} {tree * 1e3:>8.3f}")

    # Register groups: a word's bits under one name, and the share of cycles in which each bit changes
    groups = collections.defaultdict(list)
    for inst, (cell, clock_rate, output_rate) in flops.items():
        word = re.sub(r"\[\d+\](?=\$|$)", "", inst)
        word = re.sub(r"\$_[A-Z_]+_$", "", word)
        enable = "$_DFFE_" in inst
        groups[word].append((output_rate / cycles_per_s, clock_rate / (2 * cycles_per_s),
                             energy[cell] * clock_rate, enable))
    buckets = collections.Counter()
    bucket_power = collections.Counter()
    candidates = 0
    candidate_power = 0.0
    candidate_bound = 0.0
    for word, bits in groups.items():
        for share, clock_share, clock_power, enable in bits:
            bucket = ("under 2%" if share < LOW_SHARE else "2 to 10%" if share < 0.1
                      else "10 to 50%" if share < 0.5 else "50% and over")
            buckets[bucket] += 1
            bucket_power[bucket] += clock_power
            if enable or share < LOW_SHARE:
                candidates += 1
                candidate_power += clock_power
                candidate_bound += clock_power * (1 - share / max(clock_share, 1e-12))
    print("\nFlops by the share of cycles in which they change (clock-pin power, mW)")
    for bucket in ("under 2%", "2 to 10%", "10 to 50%", "50% and over"):
        print(f"{bucket:<13} {buckets[bucket]:>6} flops {bucket_power[bucket] * 1e3:>8.3f}")
    print(f"enable flops or under 2%: {candidates} flops, clock pins {candidate_power * 1e3:.3f} mW; "
          f"clock edges on them without a change cost {candidate_bound * 1e3:.3f} mW, the most that gating saves "
          f"before the gates' own power")

    print(f"\nRegister groups with the most clock-pin power on edges that change nothing (first {args.groups})")
    print(f"{'group':<50} {'bits':>5} {'enable':>6} {'clocked':>8} {'change max':>10} {'mean':>7} {'clock mW':>9} {'idle mW':>8}")
    rows = []
    for word, bits in groups.items():
        clock_power = sum(bit[2] for bit in bits)
        wasted = sum(bit[2] * (1 - bit[0] / max(bit[1], 1e-12)) for bit in bits)
        rows.append((wasted, word, bits, clock_power))
    for wasted, word, bits, clock_power in sorted(rows, reverse=True)[:args.groups]:
        shares = [bit[0] for bit in bits]
        print(f"{word:<50} {len(bits):>5} {'yes' if any(bit[3] for bit in bits) else 'no':>6} "
              f"{100 * max(bit[1] for bit in bits):>7.1f}% {100 * max(shares):>9.2f}% "
              f"{100 * sum(shares) / len(shares):>6.2f}% {clock_power * 1e3:>9.3f} {wasted * 1e3:>8.3f}")


if __name__ == "__main__":
    main()
