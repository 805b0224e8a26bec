#!/usr/bin/env python3
"""Sequential equivalence of the RTL against a frozen revision, with eqcheck from reset."""
import argparse
import hashlib
import json
import os
import shutil
import subprocess
import sys
import time

EXIT_MEANINGS = {
    0: "equivalent",
    1: "not equivalent",
    2: "no answer",
    3: "candidate refused",
    4: "job, library or golden refused",
    5: "eqcheck could not run",
    124: "killed by the outer time limit",
}

HARNESS = "tests/seq_equiv"
SRAM_WRAPPER = "rtl/dce_sram.sv"


def fail(message):
    print(f"seq-equiv: ERROR {message}", file=sys.stderr)
    sys.exit(3)


def run_logged(command, log_path, env=None):
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=env)
    if result.returncode != 0:
        with open(log_path) as log:
            sys.stderr.writelines(log.readlines()[-20:])
        fail(f"{command[0]} exited {result.returncode}, see {log_path}")


def sha256(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def git_show(repo, revision, path):
    result = subprocess.run(["git", "-C", repo, "show", f"{revision}:{path}"], capture_output=True)
    if result.returncode != 0:
        fail(f"git show {revision}:{path} failed: {result.stderr.decode().strip()}")
    return result.stdout


def design_files(design_json):
    design = json.loads(design_json)
    return design["top"], design["files"]


def stage_design(files, read, folder, wrapper):
    # Both designs take the harness SRAM wrapper in place of their own.
    staged = []
    for path in files:
        target = os.path.join(folder, path)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        if path == SRAM_WRAPPER:
            shutil.copyfile(wrapper, target)
        else:
            with open(target, "wb") as handle:
                handle.write(read(path))
        staged.append(target)
    if SRAM_WRAPPER not in files:
        fail(f"{SRAM_WRAPPER} is not in the design's file list")
    return staged


def liberty_files(platform):
    library_dir = os.path.join(platform, "lib", "NLDM")
    # The RTL instantiates the RVT clock gate, and the SRAM macro stays a box.
    files = [
        f"{library_dir}/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib",
        f"{library_dir}/fakeram_256x128.lib",
    ]
    for path in files:
        if not os.path.isfile(path):
            fail(f"missing library {path}")
    return [os.path.realpath(path) for path in files]


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


WATCHED = ["rst_n", "in_valid", "in_ready", "out_valid", "out_ready", "out_first", "out_last"]


def read_vcd(path, wanted):
    """Changes of the wanted signals as {(scope, name): [(time, value)]}; the scopes are golden and candidate."""
    codes = {}
    changes = {}
    scope = None
    now = 0
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            first = words[0]
            if first == "$scope":
                scope = words[2]
            elif first == "$var":
                if words[4] in wanted:
                    codes.setdefault(words[3], []).append((scope, words[4]))
            elif first[0] == "#":
                now = int(first[1:])
            elif first[0] in "bBrR":
                if words[1] in codes:
                    for key in codes[words[1]]:
                        changes.setdefault(key, []).append((now, first[1:]))
            elif first[0] in "01xXzZ" and first[1:] in codes:
                for key in codes[first[1:]]:
                    changes.setdefault(key, []).append((now, first[0]))
    return changes


def value_at(history, time):
    value = "?"
    for when, level in history:
        if when > time:
            break
        value = level
    return value


def summarize_trace(path, differences):
    """A table of the ports and the differing points over the frames of the trace."""
    points = []
    for difference in differences:
        points.append(("golden", difference.get("golden", "")))
        points.append(("candidate", difference.get("candidate", "")))
    wanted = set(WATCHED) | {name for _, name in points}
    changes = read_vcd(path, wanted)
    end = max((time for history in changes.values() for time, _ in history), default=0)
    columns = [("golden", name) for name in WATCHED] + [point for point in points if point[1] not in WATCHED]
    columns += [("candidate", name) for name in WATCHED if ("candidate", name) in changes]
    labels = [f"{scope[0]}.{name}" for scope, name in columns]
    lines = [f"trace {path}, times 0 to {end} in half periods of clk, which rises at odd times "
             "(g. golden, c. candidate, inputs shared)",
             "  time " + " ".join(labels)]
    for time in range(end + 1):
        row = [value_at(changes.get(column, []), time).rjust(len(label)) for column, label in zip(columns, labels)]
        lines.append(f"  {time:4d} " + " ".join(row))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out_dir")
    parser.add_argument("--reference", default="5cca401", help="git revision of the golden RTL")
    parser.add_argument("--repo", default=".", help="repository holding the reference revision")
    parser.add_argument("--rtl-root", default=".", help="checkout whose design.json and RTL are proved")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=1800, help="eqcheck wall budget in seconds")
    parser.add_argument("--reset-cycles", type=int, default=8)
    args = parser.parse_args()

    if not 1 <= args.threads <= 4:
        fail("--threads must be 1 to 4")
    platform = os.environ.get("PLATFORM_DIR")
    if not platform:
        fail("PLATFORM_DIR is not set")
    libraries = liberty_files(platform)
    here = os.path.dirname(os.path.dirname(os.path.realpath(__file__)))
    wrapper = os.path.join(here, HARNESS, "dce_sram.sv")
    lower_script = os.path.join(here, HARNESS, "lower.tcl")

    # eqcheck refuses paths through links and inputs in its own folder
    work = os.path.realpath(args.out_dir)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)

    # Golden: the frozen revision
    top, golden_list = design_files(git_show(args.repo, args.reference, "design.json"))
    golden_files = stage_design(golden_list, lambda path: git_show(args.repo, args.reference, path),
                                os.path.join(inputs, "golden"), wrapper)

    # Candidate: the RTL as it is now in the checkout, copied so that an edit during the run is not read
    rtl_root = os.path.realpath(args.rtl_root)
    with open(os.path.join(rtl_root, "design.json")) as handle:
        candidate_top, candidate_list = design_files(handle.read())
    if candidate_top != top:
        fail(f"top {candidate_top} differs from the reference's {top}")

    def read_candidate(path):
        with open(os.path.join(rtl_root, path), "rb") as handle:
            return handle.read()

    candidate_files = stage_design(candidate_list, read_candidate, os.path.join(inputs, "candidate"), wrapper)
    with open(os.path.join(work, "inputs.sha256"), "w") as handle:
        for path in golden_files + candidate_files:
            handle.write(f"{sha256(path)}  {os.path.relpath(path, work)}\n")

    # Golden reference
    command = ["gatesyn", "ref", "--top", top, "--threads", str(args.threads)]
    for library in libraries:
        command += ["--lib", library]
    command += ["--remove-port", "scan_out", "--findings", os.path.join(inputs, "golden.findings"),
                "-o", os.path.join(inputs, "golden.v")] + golden_files
    run_logged(command, os.path.join(work, "golden_ref.log"))

    # Candidate elaborated to gate cells, because eqcheck reads only instances of cells on that side
    environment = dict(os.environ, SEQ_EQUIV_TOP=top, SEQ_EQUIV_FILES=" ".join(candidate_files),
                       SEQ_EQUIV_LIBERTY=" ".join(libraries),
                       SEQ_EQUIV_NETLIST=os.path.join(inputs, "candidate.v"))
    run_logged(["yosys", "-q", "-l", os.path.join(work, "lower.log"), "-c", lower_script],
               os.path.join(work, "lower.out"), env=environment)

    # Job
    job = [
        "input_paths:",
        "  - ['in/golden.v', 'in/golden.v.boxes']",
        "  - ['in/candidate.v', 'in/golden.v.boxes']",
        f"verilog_design1_top: '{top}'",
        f"verilog_design2_top: '{top}'",
        f"liberty_files: {quoted(libraries)}",
        "mode: reset",
        "coarse_cells: true",
        "fine_cells: both",
        "clock: ['clk']",
        "reset: {rst_n: 0}",
        f"reset_cycles: {args.reset_cycles}",
        "unset_registers: fixed",
        "constants: {scan_en: 0}",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
        "trace_vcd: 'difference.vcd'",
    ]
    with open(os.path.join(work, "job.yaml"), "w") as handle:
        handle.write("\n".join(job) + "\n")

    # Proof
    # The outer limit only catches a hang outside the search, such as while reading.
    start = time.monotonic()
    command = ["timeout", "--kill-after=10", str(args.budget + 120), "eqcheck", "--config", "job.yaml"]
    result = subprocess.run(command, cwd=work, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    elapsed = time.monotonic() - start
    with open(os.path.join(work, "eqcheck.out"), "w") as handle:
        handle.write(result.stdout)
    verdicts = [line.split("] ")[-1] for line in result.stdout.splitlines() if "Verdict:" in line]
    for line in verdicts:
        print(line)

    report = {}
    try:
        with open(os.path.join(work, "report.json")) as handle:
            report = json.load(handle)
    except (OSError, ValueError):
        pass
    wall = report.get("resources", {}).get("wall_s", elapsed)
    code = result.returncode
    meaning = EXIT_MEANINGS.get(code, "unexpected exit")

    if code == 0:
        if report.get("verdict") != "EQUIVALENT" or report.get("exit_code") != 0:
            print(f"seq-equiv: UNDECIDED eqcheck exited 0 but its report says {report.get('verdict')}")
            sys.exit(2)
        print(f"seq-equiv: EQUIVALENT from reset, {args.reference} against {rtl_root}, "
              f"in {wall:.0f} s (budget {args.budget} s)")
        sys.exit(0)

    if code == 1:
        comparison = report.get("comparison", {})
        print(f"seq-equiv: NOT EQUIVALENT {args.reference} against {rtl_root}, "
              f"{comparison.get('differences_found', '?')} differences, in {wall:.0f} s")
        differences = comparison.get("differences", [])
        for difference in differences[:16]:
            print(f"  difference at golden {difference.get('golden')}, candidate {difference.get('candidate')}, "
                  f"{difference.get('frames')} frames, witness complete: {difference.get('witness_complete')}")
        trace = os.path.join(work, "difference.vcd")
        if os.path.isfile(trace):
            print("\n".join(summarize_trace(trace, differences[:4])))
        else:
            print("  no trace was written")
        sys.exit(1)

    if code in (2, 124):
        print(f"seq-equiv: UNDECIDED eqcheck exited {code} ({meaning}) after {elapsed:.0f} s "
              f"(budget {args.budget} s), see {work}/eqcheck.out")
        sys.exit(2)

    if not verdicts:
        sys.stderr.write(result.stdout[-3000:])
    fail(f"eqcheck exited {code} ({meaning}), see {work}/eqcheck.out")


if __name__ == "__main__":
    main()
