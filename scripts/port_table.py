#!/usr/bin/env python3
"""Port table of the Liberty views against the port budgets, reconciled with the sign-off's port slack."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from view_ports import groups, lookup, read_table, read_text, numbers  # noqa: E402

FAMILIES = ("in_data", "in_valid", "out_ready", "scan_en", "scan_in",
            "out_data", "out_valid", "out_first", "out_last", "in_ready", "scan_out")


def family(port):
    base = port.split("[")[0]
    if base not in FAMILIES:
        raise ValueError(f"port {port} belongs to no known family")
    return base


def view_arcs(path, point):
    """Worst setup and hold of each input, and latest and earliest clock-to-output of each output, in ps."""
    text = read_text(path)
    templates = {}
    for name, body in groups(text, "lu_table_template"):
        variables = re.findall(r"variable_\d\s*:\s*(\w+)\s*;", body)
        indices = [numbers(value) for value in re.findall(r"index_\d\s*\(\s*\"([^\"]*)\"\s*\)", body)]
        templates[name] = (variables, indices)
    arcs = {"setup": {}, "hold": {}, "late": {}, "early": {}}
    for pin, body in groups(text, "pin"):
        for _, timing in groups(body, "timing"):
            kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", timing)
            related = re.search(r"related_pin\s*:\s*\"(\w+)\"\s*;", timing)
            if not kind or not related or related.group(1) != "clk":
                continue
            kind = kind.group(1)
            if kind in ("setup_rising", "hold_rising"):
                names, buckets = ("rise_constraint", "fall_constraint"), ("setup" if kind == "setup_rising" else "hold",)
            elif kind == "rising_edge":
                names, buckets = ("cell_rise", "cell_fall"), ("late", "early")
            else:
                continue
            for name in names:
                for template, table_body in groups(timing, name):
                    if template not in templates:
                        raise ValueError(f"{path}: pin {pin} uses unknown template {template}")
                    value = lookup(read_table(table_body), templates[template], point)
                    for bucket in buckets:
                        chosen = arcs[bucket].get(pin)
                        worse = min if bucket == "early" else max
                        arcs[bucket][pin] = value if chosen is None else worse(chosen, value)
    for bucket, found in arcs.items():
        if not found:
            raise ValueError(f"{path}: no {bucket} arc on any port")
    return arcs


def mean_arrivals(path):
    """Mean register clock arrival at each corner, midway, early and late, from a clock report, and its basis."""
    basis, means = None, {}
    for line in read_text(path).splitlines():
        if line.startswith("basis:"):
            basis = line.split()[1]
        fields = line.split()
        if len(fields) == 8 and fields[0] in ("ss", "ff"):
            means[fields[0].upper()] = {"mid": float(fields[4]), "early": float(fields[6]), "late": float(fields[7])}
    if basis is None or set(means) != {"SS", "FF"}:
        raise ValueError(f"{path}: no basis line or no mean arrival at SS and FF")
    if "clock report passed" not in read_text(path):
        raise ValueError(f"{path}: the clock report did not pass")
    return basis, means


def signoff_table(path):
    """Constraints and port slack of one mode and corner from the sign-off's timing table, in ps."""
    period = None
    uncertainty = {}
    delays = {"input": {}, "output": {}}
    slack = {}
    reference = None
    for line in read_text(path).splitlines():
        fields = line.split("\t")
        if fields[0] == "sdc" and fields[1] == "create_clock" and fields[-1] == "ports:clk":
            period = 1000 * float(fields[fields.index("-period") + 1])
        elif fields[0] == "sdc" and fields[1] == "set_clock_uncertainty":
            uncertainty[fields[2].lstrip("-")] = 1000 * float(fields[3])
        elif fields[0] == "sdc" and fields[1] in ("set_input_delay", "set_output_delay") and fields[-1].startswith("ports:"):
            port = fields[-1][len("ports:"):]
            bound = "max" if "-max" in fields else "min" if "-min" in fields else None
            if bound:
                delays[fields[1][4:-6]].setdefault(port, {})[bound] = 1000 * float(fields[2])
        elif fields[0] == "reference" and fields[1] == "clk":
            reference = 1000 * float(fields[3])
        elif fields[0] == "slack":
            check, value, end, start = fields[2], 1000 * float(fields[4]), fields[5], fields[6]
            if check in ("setup", "hold"):
                port = start
            elif check in ("output setup", "output hold"):
                port = end
            else:
                continue
            key = (check.split()[-1], port)
            slack[key] = min(slack.get(key, value), value)
    if period is None or set(uncertainty) != {"setup", "hold"} or reference is None:
        raise ValueError(f"{path}: no clock period, uncertainty or reference arrival")
    return period, uncertainty, delays, slack, reference


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", type=Path, required=True, help="folder of the Liberty views")
    parser.add_argument("--top", required=True)
    parser.add_argument("--clock-views", type=Path, required=True, help="clock report without port drivers")
    parser.add_argument("--signoff", action="append", required=True, metavar="BIN=DIR",
                        help="sign-off run folder of a bin, such as 909=build/signoff/softshell_dce_full")
    parser.add_argument("--clock-slew", type=float, default=20.0, help="ps at the clk pin")
    parser.add_argument("--data-slew", type=float, default=20.0, help="ps at an input pin")
    parser.add_argument("--load", type=float, default=10.0, help="fF on an output pin")
    parser.add_argument("--asynchronous", action="append", default=[])
    parser.add_argument("--reconcile", action="append", required=True, metavar="FAMILY",
                        help="input ends whose worst setup at SS and hold at FF must agree within the uncertainty")
    args = parser.parse_args()
    point = {"related_pin_transition": args.clock_slew, "constrained_pin_transition": args.data_slew,
             "input_net_transition": args.clock_slew, "total_output_net_capacitance": args.load}
    failures = []
    reconciled = set()
    try:
        basis, means = mean_arrivals(args.clock_views)
        if basis != "views":
            raise ValueError(f"{args.clock_views}: basis {basis}, not the views' basis")
        runs = {}
        for entry in args.signoff:
            name, _, folder = entry.partition("=")
            if not folder:
                raise ValueError(f"--signoff {entry}: expected BIN=DIR")
            runs[name] = Path(folder)
        print(f"Views at {args.clock_slew:g} ps of clock and input slew and {args.load:g} fF. Budgets count from the mean")
        print("register arrival without port drivers, early for input hold and output setup, late for input setup and")
        print("output hold, as the timer takes a reference pin's arrival:")
        for corner in ("SS", "FF"):
            print(f"  {corner}: midway {means[corner]['mid']:.1f} ps, early {means[corner]['early']:.1f} ps, "
                  f"late {means[corner]['late']:.1f} ps")
        print("Margins are the views' against the budgets less the uncertainty. Sign-off is the block's own worst slack")
        print("on the sign-off's extraction, with its input drivers. worst_diff is views less sign-off on the family's")
        print("worst figures, port_diff the largest difference on one port. Rows marked * must agree within the bound.")
        header = (f"{'bin':>5} {'mode':6} {'corner':6} {'check':6} {'family':10} {'ports':>5} "
                  f"{'views_ps':>9} {'signoff_ps':>10} {'worst_diff':>10} {'port_diff':>9} {'bound_ps':>8}")
        print(header)
        for bin_name, folder in runs.items():
            for mode in ("func", "shift"):
                for corner in ("SS", "FF"):
                    table = folder / "timing" / mode / corner / "sta.tsv"
                    period, uncertainty, delays, slack, reference = signoff_table(table)
                    arcs = view_arcs(args.views / f"{args.top}_{mode}_{corner.lower()}.lib", point)
                    mean = means[corner]
                    rows = {}
                    for port, bounds in delays["input"].items():
                        if port in args.asynchronous:
                            continue
                        timed = (("setup", port) in slack) or (("hold", port) in slack)
                        if port not in arcs["setup"] or port not in arcs["hold"]:
                            if timed:
                                raise ValueError(f"{mode} {corner}: input {port} has sign-off slack but no arc in the view")
                            continue
                        views = {"setup": period - arcs["setup"][port] - (mean["late"] + bounds["max"]) - uncertainty["setup"],
                                 "hold": mean["early"] + bounds["min"] - arcs["hold"][port] - uncertainty["hold"]}
                        for check in ("setup", "hold"):
                            if (check, port) not in slack:
                                continue
                            rows.setdefault((check, family(port)), []).append((views[check], slack[(check, port)]))
                    for port, bounds in delays["output"].items():
                        if port not in arcs["late"]:
                            raise ValueError(f"{mode} {corner}: output {port} has no clock-to-output arc in the view")
                        views = {"setup": mean["early"] + period - bounds["max"] - arcs["late"][port] - uncertainty["setup"],
                                 "hold": arcs["early"][port] - (mean["late"] - bounds["min"]) - uncertainty["hold"]}
                        for check in ("setup", "hold"):
                            if (check, port) not in slack:
                                raise ValueError(f"{mode} {corner}: no sign-off {check} slack at output {port}")
                            rows.setdefault((check, family(port)), []).append((views[check], slack[(check, port)]))
                    if not rows:
                        raise ValueError(f"{mode} {corner}: no port paths")
                    for (check, name), pairs in sorted(rows.items()):
                        worst_view = min(view for view, _ in pairs)
                        worst_signoff = min(signoff for _, signoff in pairs)
                        worst_difference = worst_view - worst_signoff
                        port_difference = max((view - signoff for view, signoff in pairs), key=abs)
                        bound = uncertainty[check]
                        binding = name in args.reconcile and (check, corner) in (("setup", "SS"), ("hold", "FF"))
                        print(f"{bin_name:>5} {mode:6} {corner:6} {check:6} {name:10} {len(pairs):5d} "
                              f"{worst_view:9.1f} {worst_signoff:10.1f} {worst_difference:10.1f} "
                              f"{port_difference:9.1f} {bound:8.1f}{' *' if binding else ''}")
                        if binding:
                            reconciled.add(name)
                            if abs(worst_difference) > bound:
                                failures.append(f"{bin_name} {mode} {corner} {check} {name}: the worst figures differ "
                                                f"by {worst_difference:.1f} ps, over the {bound:g} ps uncertainty")
                    print(f"{bin_name:>5} {mode:6} {corner:6} sign-off reference arrival {reference:.1f} ps "
                          f"(with port drivers), views' mean {mean['mid']:.1f} ps")
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"port_table: {error}", file=sys.stderr)
        sys.exit(1)
    for name in sorted(set(args.reconcile) - reconciled):
        failures.append(f"{name}: no setup at SS or hold at FF to reconcile")
    for failure in failures:
        print(f"FAIL: {failure}")
    print("port table FAILED" if failures else "port table passed: the marked ends agree within the uncertainty")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
