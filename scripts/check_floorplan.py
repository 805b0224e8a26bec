#!/usr/bin/env python3
"""Hold a placed DEF and the flow settings to the floorplan and scan targets."""

import argparse
import fnmatch
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SIGNAL_LAYERS = {f"M{n}" for n in range(1, 8)}
# Starting utilization of the specification's outline, counted as cells, taps and macros over the core
UTILIZATION = 0.54
MACRO_ORDER = ["a0", "b0", "a1", "b1", "a2", "b2", "a3", "b3"]
ORIENTATIONS = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}


# Input stream, clock, reset and scan inputs face west; output stream and scan outputs face east
WEST_PORTS = r"(clk|rst_n|in_valid|in_ready|in_data\[\d+\]|scan_en|scan_in\[\d+\])$"
EAST_PORTS = r"(out_valid|out_ready|out_data\[\d+\]|out_first|out_last|scan_out\[\d+\])$"


def read_settings(path):
    settings = {}
    for line in path.read_text().splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)\s*$", line)
        if match:
            value = match.group(2).strip("{}")
            try:
                settings[match.group(1)] = float(value)
            except ValueError:
                settings[match.group(1)] = value
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in path.read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
                name = None
    return sizes


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.S | re.M)
    if not match:
        raise ValueError(f"no {name} section")
    return [item.strip() for item in match.group(1).split(";") if item.strip()]


def read_def(path):
    text = path.read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / scale for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+) \d+ ;", text, re.M):
        site, x, y, count, step = match.groups()
        rows.append((int(x) / scale, int(y) / scale, int(x) / scale + int(count) * int(step) / scale, site))
    components = {}
    for item in section(text, "COMPONENTS"):
        match = re.match(r"- (\S+) (\S+).*?\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item, re.S)
        if not match:
            if "UNPLACED" in item or "PLACED" not in item:
                raise ValueError(f"unplaced component: {item.split()[1]}")
            raise ValueError(f"unparsed component: {item[:80]}")
        name, master, status, x, y, orient = match.groups()
        components[name] = (master, int(x) / scale, int(y) / scale, orient, status)
    pins = {}
    for item in section(text, "PINS"):
        name = item.split()[1]
        direction = re.search(r"\+ DIRECTION (\w+)", item).group(1)
        use = re.search(r"\+ USE (\w+)", item)
        layers = set(re.findall(r"\+ LAYER (\S+)", item))
        places = re.findall(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", item)
        pins[name] = {"direction": direction, "use": use.group(1) if use else "SIGNAL", "layers": layers,
                      "places": [(int(x) / scale, int(y) / scale) for x, y in places]}
    nets = {}
    for item in section(text, "NETS"):
        name = item.split()[1]
        connections = re.findall(r"\( (\S+) (\S+) \)", item.split("+")[0])
        routed = set(re.findall(r"(?:ROUTED|NEW) (\S+)", item))
        nets[name] = {"pins": connections, "layers": routed}
    return die, rows, components, pins, nets


def trace_chains(components, nets):
    # Repair may put buffers or inverter pairs into a chain, so each link is followed through them.
    driven_by_qn = {}
    output_net = {}
    loads_on = {}
    for name, net in nets.items():
        for inst, pin in net["pins"]:
            if pin == "QN":
                driven_by_qn[inst] = name
            if inst != "PIN" and pin == "Y":
                output_net[inst] = name
            loads_on.setdefault(name, []).append((inst, pin))

    def reach(net_name):
        scan_inputs, ports, seen, queue = [], [], set(), [net_name]
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in loads_on.get(current, []):
                if inst == "PIN":
                    ports.append(pin)
                elif pin == "SI":
                    scan_inputs.append(inst)
                elif re.match(r"(BUF|INV|HB)", components.get(inst, ("",))[0]) and inst in output_net:
                    queue.append(output_net[inst])
        return scan_inputs, ports

    chains = {}
    for name, net in nets.items():
        for inst, pin in net["pins"]:
            match = re.fullmatch(r"scan_in\[(\d+)\]", pin) if inst == "PIN" else None
            if not match:
                continue
            flops = []
            scan_inputs, ports = reach(name)
            while scan_inputs:
                if len(scan_inputs) != 1:
                    raise ValueError(f"chain {match.group(1)} forks into {len(scan_inputs)} scan inputs")
                flop = scan_inputs[0]
                if flop in flops:
                    raise ValueError(f"chain {match.group(1)} loops at {flop}")
                flops.append(flop)
                scan_inputs, ports = reach(driven_by_qn.get(flop, ""))
            ends = [port for port in ports if port.startswith("scan_out")]
            chains[int(match.group(1))] = (flops, ends)
    return chains


def gate_above(flop, components, nets):
    # The clock gate between a flop and the clk port, if any, found by walking its clock net to the driver
    driver_of = {}
    for name, net in nets.items():
        for inst, pin in net["pins"]:
            if inst != "PIN" and pin in ("Y", "GCLK"):
                driver_of[name] = inst
    net_of = {}
    for name, net in nets.items():
        for inst, pin in net["pins"]:
            net_of[(inst, pin)] = name
    current = net_of.get((flop, "CLK"))
    seen = set()
    while current and current not in seen:
        seen.add(current)
        driver = driver_of.get(current)
        if driver is None:
            return None
        if components.get(driver, ("",))[0].startswith("ICG"):
            return driver
        current = net_of.get((driver, "A"))
    return None


def check(def_path, settings_path, lef_paths, with_chains):
    settings = read_settings(settings_path)
    sizes = read_lef_sizes(lef_paths)
    die, rows, components, pins, nets = read_def(def_path)
    failures = []
    notes = []

    def expect(condition, message):
        if not condition:
            failures.append(message)

    # Core and utilization
    row_height = sizes.get(settings["site_name"], (0, 0.27))[1]
    core_lx = min(row[0] for row in rows)
    core_ux = max(row[2] for row in rows)
    core_ly = min(row[1] for row in rows)
    core_uy = max(row[1] for row in rows) + row_height
    length = core_ux - core_lx
    height = core_uy - core_ly
    missing = sorted({master for master, *_ in components.values() if master not in sizes})
    if missing:
        raise ValueError(f"no LEF size for {', '.join(missing[:5])}")
    # Fill is not counted, so a routed DEF is judged as the placed one is
    used = sum(sizes[master][0] * sizes[master][1] for master, *_ in components.values()
               if not master.startswith(("FILLER", "DECAP")))
    utilization = used / (length * height)
    aspect = length / height
    notes.append(f"core {length:.2f} x {height:.2f} um, aspect {aspect:.2f}, utilization {100 * utilization:.1f}%")
    # Fixed outline
    die_length, die_height = die[2] - die[0], die[3] - die[1]
    notes.append(f"die {die_length:.2f} x {die_height:.2f} um")
    for name, value, setting in (("die length", die_length, "die_length"), ("die height", die_height, "die_height"),
                                 ("core length", length, "core_length"), ("core height", height, "core_height")):
        expect(abs(value - settings[setting]) <= 0.001, f"{name} {value:.3f} um, not the fixed {settings[setting]}")
    expect(abs(core_lx - die[0] - settings["core_margin_x"]) <= 0.001 and abs(core_ly - die[1] - settings["core_margin_y"]) <= 0.001,
           f"core origin ({core_lx:.3f}, {core_ly:.3f}) is not at the margins")
    expect(abs(utilization - UTILIZATION) <= 0.02,
           f"utilization {100 * utilization:.1f}% is not within 2 points of {100 * UTILIZATION:.0f}%")
    expect(3.5 <= aspect <= 4.5, f"aspect ratio {aspect:.2f} is not about 4:1")

    # Macros
    macros = {}
    for name, (master, x, y, orient, status) in components.items():
        if master != settings["macro_master"]:
            continue
        label = next((part for part in re.split(r"[./\\]+", name) if part in MACRO_ORDER), None)
        expect(label is not None and label not in macros, f"macro {name} has no unique bank name")
        width, macro_height = sizes[master]
        macros[label] = (name, x, y, x + width, y + macro_height, ORIENTATIONS.get(orient, orient), status)
    expect(sorted(macros) == sorted(MACRO_ORDER), f"macros found: {sorted(macros)}")
    for label, (name, lx, ly, ux, uy, orient, status) in macros.items():
        expect(status in ("FIXED", "COVER"), f"{name} is {status}, not fixed")
        expect(orient in ("R0", "MY"), f"{name} is placed {orient}")
        expect(orient == ("MY" if label.startswith("a") else "R0"), f"{name} faces the wrong way ({orient})")
        expect(abs(ly - core_ly) < 0.001, f"{name} is not flush with the south core edge")
    if sorted(macros) == sorted(MACRO_ORDER):
        order = sorted(macros, key=lambda label: macros[label][1])
        expect(order == MACRO_ORDER, f"macro order west to east is {order}")
        for bank in range(4):
            channel = macros[f"b{bank}"][1] - macros[f"a{bank}"][3]
            notes.append(f"bank {bank} channel {channel:.2f} um")
            expect(channel >= 14.0, f"bank {bank} channel is {channel:.2f} um")

    # Keep-outs
    halo = settings["macro_halo"]
    intruders = []
    for name, (master, x, y, orient, status) in components.items():
        if master not in sizes or master == settings["macro_master"]:
            continue
        width, cell_height = sizes[master]
        for label, (_, lx, ly, ux, uy, _, _) in macros.items():
            if x < ux + halo - 0.001 and x + width > lx - halo + 0.001 and y < uy + halo - 0.001 and y + cell_height > ly - halo + 0.001:
                intruders.append(name)
    expect(not intruders, f"{len(intruders)} cells in macro halos, such as {intruders[:3]}")

    # Pins
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            expect(pin["layers"] <= {"M9"}, f"supply pin {name} on {sorted(pin['layers'])}")
            continue
        expect(pin["layers"] and pin["layers"] <= SIGNAL_LAYERS, f"pin {name} on {sorted(pin['layers'])}")
        for x, y in pin["places"]:
            west = abs(x - die[0]) < 1.0
            east = abs(x - die[2]) < 1.0
            expect(not (abs(y - die[1]) < 1.0 or abs(y - die[3]) < 1.0) or west or east, f"pin {name} on a long edge")
            if re.match(WEST_PORTS, name):
                expect(west, f"{name} is not on the west edge")
            elif re.match(EAST_PORTS, name):
                expect(east, f"{name} is not on the east edge")
            else:
                expect(False, f"{name} belongs to neither edge")
        expect(bool(pin["places"]), f"pin {name} is not placed")

    # Routing layers
    expect(settings["signal_layer_high"] in SIGNAL_LAYERS and settings["signal_layer_low"] in SIGNAL_LAYERS,
           "signal layers of the settings reach beyond M1 to M7")
    high_nets = [name for name, net in nets.items() if net["layers"] - SIGNAL_LAYERS]
    expect(not high_nets, f"{len(high_nets)} signal nets routed above M7, such as {high_nets[:3]}")

    # Scan chains
    flops = {name for name, (master, *_) in components.items() if master.startswith("SDF")}
    plain = [name for name, (master, *_) in components.items() if re.match(r"(DFF|ASYNC_DFF|DHL|DLL)", master)]
    synchronizer = re.compile(fnmatch.translate(settings["reset_sync_instance"])[:-2] + r"[./\\]")
    expect(all(synchronizer.match(name) for name in plain) and len(plain) == 2,
           f"plain flops besides the two synchronizer flops: {plain[:4]}")
    if with_chains:
        chains = trace_chains(components, nets)
        count = int(settings["scan_chains"])
        expect(sorted(chains) == list(range(count)), f"chains from scan_in: {sorted(chains)}, not {count}")
        chained = [flop for flops_in_chain, _ in chains.values() for flop in flops_in_chain]
        expect(len(chained) == len(set(chained)) and set(chained) == flops,
               f"{len(flops - set(chained))} scan flops outside the chains, {len(chained) - len(set(chained))} twice")
        for index, (members, ends) in sorted(chains.items()):
            expect(ends == [f"scan_out[{index}]"], f"chain {index} ends at {ends or 'no port'}")
            expect(not any(synchronizer.match(flop) for flop in members), f"chain {index} holds a synchronizer flop")
            if members:
                gate = gate_above(members[0], components, nets)
                expect(gate is None, f"chain {index} starts at {members[0]}, behind the clock gate {gate}")
        lengths = [len(members) for members, _ in chains.values()]
        if lengths:
            notes.append(f"{len(lengths)} chains of {min(lengths)} to {max(lengths)} flops")
            expect(max(lengths) - min(lengths) <= 1, f"chain lengths {min(lengths)} to {max(lengths)}")
    return notes, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--settings", type=Path, default=ROOT / "flow" / "settings.tcl")
    parser.add_argument("--chains", action="store_true", help="the scan chains must be stitched")
    args = parser.parse_args()
    platform = Path(os.environ.get("PLATFORM_DIR", Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"))
    lef_paths = sorted((platform / "lef").glob("asap7sc7p5t_28_*_1x_220121a.lef")) + [platform / "lef" / "fakeram_256x128.lef"]
    try:
        notes, failures = check(args.def_file, args.settings, lef_paths, args.chains)
    except (OSError, ValueError, KeyError, AttributeError) as error:
        print(f"FLOORPLAN CHECK ERROR: {error}")
        return 2
    for note in notes:
        print(note)
    for failure in failures:
        print(f"FAIL: {failure}")
    print("FLOORPLAN CHECK " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
