#!/usr/bin/env python3
"""Count the cells that the layout flow added, by kind, by the stage that added them and by what they drive."""

import argparse
import gzip
import re
import sys
from collections import defaultdict

# Name prefixes that the repair and tree commands give to new cells
FAMILIES = {
    "hold": "hold",
    "rebuffer": "setup",
    "split": "setup",
    "clone": "setup",
    "gain": "electrical",
    "load": "electrical",
    "wire": "electrical",
    "max_cap": "electrical",
    "input": "port",
    "output": "port",
    "clkbuf": "clock",
    "sram_clock_driver": "clock",
    "sram_lead": "clock",
    "input_clock_driver": "clock",
}

LOAD_ORDER = ["sram", "port", "scan_si", "scan_enable", "register_d", "clock_gate",
              "logic_sram", "logic_port", "logic_scan_si", "logic_register_d", "logic_clock_gate", "logic_scan_enable", "logic"]


def family_of(name):
    for prefix in FAMILIES:
        if re.match(re.escape(prefix) + r"[_0-9]", name):
            return prefix
    return None


def read_components(path):
    """Instance name to master, from a DEF's COMPONENTS section."""
    components = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    components[match.group(1)] = match.group(2)
    if not components:
        sys.exit(f"buffer_census: no components in {path}")
    return components


def read_nets(path):
    """Net name to its pins, each (instance, pin) or ('PIN', port)."""
    nets = {}
    inside = False
    current = None
    pins = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS"):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            match = re.match(r"\s*-\s+(\S+)(.*)", line)
            if match:
                if current is not None:
                    nets[current] = pins
                current = match.group(1)
                pins = []
                rest = match.group(2)
            else:
                rest = line
            if current is not None and "+ ROUTED" not in rest and not rest.lstrip().startswith(("NEW", "+")):
                pins.extend(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest))
            elif current is not None and "+" in rest:
                head = rest.split("+", 1)[0]
                pins.extend(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
    if current is not None:
        nets[current] = pins
    if not nets:
        sys.exit(f"buffer_census: no nets in {path}")
    return nets


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = float(words[1]) * float(words[3])
    return sizes


def read_leakage(paths):
    """Mean leakage over the listed input states of each cell, in nW."""
    leakage = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        unit = re.search(r'leakage_power_unit\s*:\s*"?1(\w+)"?', text)
        scale = {"pW": 1e-3, "nW": 1.0, "uW": 1e3, "mW": 1e6}[unit.group(1)]
        for match in re.finditer(r"\n\s*cell\s*\((\w+)\)", text):
            start = match.end()
            end = text.find("\n  cell (", start)
            body = text[start:end if end > 0 else len(text)]
            values = [float(value) for value in re.findall(r"leakage_power\s*\(\s*\)\s*\{[^}]*?value\s*:\s*\"?([-0-9.eE+]+)", body)]
            if values:
                leakage[match.group(1)] = scale * sum(values) / len(values)
    return leakage


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", action="append", required=True, metavar="NAME=DEF",
                        help="stage databases in flow order; a cell belongs to the first that holds it")
    parser.add_argument("--final", required=True, help="DEF of the layout to count")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True, help="typical-corner Liberty for leakage")
    arguments = parser.parse_args()

    stages = []
    for item in arguments.stage:
        name, path = item.split("=", 1)
        stages.append((name, set(read_components(path))))
    final = read_components(arguments.final)
    nets = read_nets(arguments.final)
    sizes = read_lef_sizes(arguments.lef)
    leakage = read_leakage(arguments.liberty)

    # Loads of each instance's output
    output_pins = {"Y", "QN", "Q", "GCLK", "CON", "SN"}
    loads_of = {}
    for pins in nets.values():
        drivers = [inst for inst, pin in pins if inst != "PIN" and pin in output_pins]
        loads = [(inst, pin) for inst, pin in pins if not (inst != "PIN" and pin in output_pins)]
        for driver in drivers:
            loads_of[driver] = loads

    def load_kind(inst, pin):
        if inst == "PIN":
            return "port"
        master = final.get(inst, "")
        if master.startswith("fakeram"):
            return "sram"
        if master.startswith("SDF") or master.startswith("DFF") or master.startswith("DHL"):
            if pin == "SI":
                return "scan_si"
            if pin == "SE":
                return "scan_enable"
            if pin == "CLK":
                return "clock"
            return "register_d"
        if master.startswith("ICG"):
            return "scan_enable" if pin == "SE" else ("clock" if pin == "CLK" else "clock_gate")
        return "logic"

    def cone_kinds(inst, depth=8):
        # Timing ends behind a gate, through combinational cells only
        kinds = set()
        frontier = [inst]
        visited = {inst}
        for _ in range(depth):
            following = []
            for gate in frontier:
                for load, pin in loads_of.get(gate, []):
                    kind = load_kind(load, pin)
                    if kind != "logic":
                        kinds.add(kind)
                    elif load not in visited:
                        visited.add(load)
                        following.append(load)
            frontier = following
        return {f"logic_{kind}" for kind in kinds} or {"logic"}

    def end_kinds(inst, family, seen):
        kinds = set()
        for load, pin in loads_of.get(inst, []):
            if load != "PIN" and family_of(load) == family and load not in seen:
                seen.add(load)
                kinds |= end_kinds(load, family, seen)
            elif load_kind(load, pin) == "logic":
                kinds |= cone_kinds(load)
            else:
                kinds.add(load_kind(load, pin))
        return kinds

    rows = defaultdict(lambda: [0, 0.0, 0.0])
    missing = set()
    for inst, master in final.items():
        family = family_of(inst)
        if family is None:
            continue
        stage = next((name for name, names in stages if inst in names), "final")
        kinds = end_kinds(inst, family, {inst})
        if FAMILIES[family] == "clock":
            kind = "clock"
        else:
            kind = next((item for item in LOAD_ORDER if item in kinds), "none")
        if master not in sizes or master not in leakage:
            missing.add(master)
            continue
        row = rows[(FAMILIES[family], stage, kind)]
        row[0] += 1
        row[1] += sizes[master]
        row[2] += leakage[master]
    if missing:
        sys.exit(f"buffer_census: no size or leakage for {sorted(missing)}")

    print(f"{'kind':<11} {'stage':<8} {'drives':<12} {'cells':>6} {'area_um2':>9} {'leakage_nW':>10}")
    totals = defaultdict(lambda: [0, 0.0, 0.0])
    for (kind, stage, drives), (count, area, power) in sorted(rows.items()):
        print(f"{kind:<11} {stage:<8} {drives:<12} {count:6d} {area:9.1f} {power:10.1f}")
        for key in (kind, "all"):
            totals[key][0] += count
            totals[key][1] += area
            totals[key][2] += power
    for kind, (count, area, power) in sorted(totals.items()):
        print(f"{kind:<11} {'total':<8} {'':<12} {count:6d} {area:9.1f} {power:10.1f}")

    # Hold cells on the input ports' paths, found by walking back through port and hold buffers
    driver_of = {}
    input_net = {}
    port_of = {}
    for name, pins in nets.items():
        for inst, pin in pins:
            if inst == "PIN":
                port_of[name] = pin
            elif pin in output_pins:
                driver_of[name] = inst
            elif pin == "A":
                input_net[inst] = name
    inputs = defaultdict(int)
    for inst in final:
        if family_of(inst) != "hold":
            continue
        current = inst
        for _ in range(32):
            net = input_net.get(current)
            if net is None:
                break
            if net in port_of and net not in driver_of:
                stage = next((name for name, names in stages if inst in names), "final")
                inputs[(re.sub(r"\[\d+\]", "", port_of[net]), stage)] += 1
                break
            current = driver_of.get(net)
            if current is None or family_of(current) not in ("hold", "input"):
                break
    print("hold cells on input port paths: " + (", ".join(f"{port} {count} ({stage})" for (port, stage), count in sorted(inputs.items())) or "none"))


if __name__ == "__main__":
    main()
