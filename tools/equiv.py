#!/usr/bin/env python3
"""Prove a netlist equal to the RTL with eqcheck, in functional mode."""
import argparse
import hashlib
import glob
import json
import os
import shutil
import subprocess
import sys

EXIT_MEANINGS = {
    0: "equivalent",
    1: "not equivalent",
    2: "no answer",
    3: "candidate refused",
    4: "job, library or golden refused",
    5: "eqcheck could not run",
    124: "killed by the outer time limit",
}


def fail(message):
    print(f"equiv: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def run_logged(command, log_path):
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        with open(log_path) as log:
            sys.stderr.writelines(log.readlines()[-20:])
        fail(f"{command[0]} {command[1]} exited {result.returncode}, see {log_path}")


def liberty_files(platform, vt_list, macros):
    # Same corner and order as tools/synth.tcl, macros last
    library_dir = os.path.join(platform, "lib", "NLDM")
    files = []
    for vt in vt_list:
        for group in ("AO", "INVBUF", "OA", "SIMPLE"):
            found = sorted(glob.glob(f"{library_dir}/asap7sc7p5t_{group}_{vt}VT_SS_nldm_*.lib.gz"))
            if not found:
                fail(f"no {group} {vt}VT library in {library_dir}")
            files += found
        files.append(f"{library_dir}/asap7sc7p5t_SEQ_{vt}VT_SS_nldm_220123.lib")
    files += [f"{library_dir}/{macro}.lib" for macro in macros]
    for path in files:
        if not os.path.isfile(path):
            fail(f"missing library {path}")
    return [os.path.realpath(path) for path in files]


def levels(items):
    pairs = []
    for item in items:
        name, _, value = item.partition("=")
        if not name or value not in ("0", "1"):
            fail(f"{item} is not NAME=0 or NAME=1")
        pairs.append(f"{name}: {value}")
    return "{" + ", ".join(pairs) + "}" if pairs else ""


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("top")
    parser.add_argument("file_list", help="RTL file list, as synthesis reads it")
    parser.add_argument("synth_netlist", help="netlist of the flow's synthesis")
    parser.add_argument("hints", help="stages and gating hints of that synthesis run")
    parser.add_argument("netlist", help="netlist to prove, without the removed ports")
    parser.add_argument("out_dir")
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--constant", action="append", default=[], help="NAME=0|1")
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--macro", action="append", default=[])
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--budget", type=int, default=240, help="eqcheck wall budget in seconds")
    args = parser.parse_args()

    platform = os.environ.get("PLATFORM_DIR")
    if not platform:
        fail("PLATFORM_DIR is not set")
    # The layout may hold threshold voltages that synthesis was not given (SLVT from setup repair).
    vt_list = os.environ.get("LAYOUT_VT", os.environ.get("SYNTH_VT", "L R")).split()
    libraries = liberty_files(platform, vt_list, args.macro)

    # eqcheck refuses paths through links and inputs in its own folder
    work = os.path.realpath(args.out_dir)
    inputs = os.path.join(work, "in")
    shutil.rmtree(inputs, ignore_errors=True)
    os.makedirs(inputs)
    for name in ("job.yaml", "report.json", "eqcheck.log", "eqcheck.out"):
        if os.path.exists(os.path.join(work, name)):
            os.remove(os.path.join(work, name))

    # The flow's synthesis wrote its stages and gating hints beside its netlist, and the make recipe stamped
    # them with that netlist's hash, so hints from another run are refused.
    stamp = os.path.join(args.hints, "netlist.sha256")
    try:
        with open(stamp) as handle:
            stamped = handle.read().split()[0]
    except (OSError, IndexError):
        fail(f"no netlist hash in {stamp}")
    with open(args.synth_netlist, "rb") as handle:
        actual = hashlib.sha256(handle.read()).hexdigest()
    if stamped != actual:
        fail(f"the hints in {args.hints} belong to another netlist than {args.synth_netlist}: rerun synthesis")
    needed = []
    with open(os.path.join(args.hints, "hints.lec")) as handle:
        for line in handle:
            if line.startswith("# the job needs "):
                needed.append(line[len("# the job needs "):].strip())
    hints = os.path.join(inputs, "hints")
    shutil.copytree(args.hints, hints, symlinks=False)

    # Reference
    command = ["gatesyn", "ref", "--top", args.top, "--threads", str(args.threads)]
    for library in libraries:
        command += ["--lib", library]
    for port in args.remove_port:
        command += ["--remove-port", port]
    command += ["--findings", os.path.join(inputs, "ref.findings"), "-o", os.path.join(inputs, "ref.v")]
    command += ["-f", args.file_list]
    run_logged(command, os.path.join(work, "ref.log"))

    shutil.copyfile(args.netlist, os.path.join(inputs, "net.v"))

    # Job
    constants = levels(args.constant)
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(libraries)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(args.clock)}",
        f"constants: {constants}" if constants else None,
        "hints: ['in/hints']",
        *needed,
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    with open(os.path.join(work, "job.yaml"), "w") as handle:
        handle.write("\n".join(line for line in job if line) + "\n")

    # Proof
    # The outer limit only catches a hang outside the search, such as while reading.
    command = ["timeout", "--kill-after=10", str(args.budget + 30), "eqcheck", "--config", "job.yaml"]
    result = subprocess.run(command, cwd=work, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(os.path.join(work, "eqcheck.out"), "w") as handle:
        handle.write(result.stdout)
    verdict_lines = [line for line in result.stdout.splitlines() if "Verdict:" in line]
    for line in verdict_lines:
        print(line.split("] ")[-1])

    code = result.returncode
    meaning = EXIT_MEANINGS.get(code, "unexpected exit")
    if code != 0:
        if not verdict_lines:
            sys.stderr.write(result.stdout[-3000:])
        fail(f"eqcheck exited {code} ({meaning}), see {work}/eqcheck.out")

    # A pass needs the report to agree with the exit code
    try:
        with open(os.path.join(work, "report.json")) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"eqcheck exited 0 but its report is unreadable: {error}")
    if report.get("verdict") != "EQUIVALENT" or report.get("exit_code") != 0:
        fail(f"eqcheck exited 0 but its report says {report.get('verdict')}")
    wall = report.get("resources", {}).get("wall_s", 0.0)
    stores = report.get("counted", {}).get("stores")
    print(f"equiv: PASS {args.netlist} equals the RTL in {wall:.1f} s, stores RTL/netlist {stores}")


if __name__ == "__main__":
    main()
