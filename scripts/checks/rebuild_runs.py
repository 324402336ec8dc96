#!/usr/bin/env python3
# ============================================================================
# rebuild_runs.py: bench runs with the rebuild checker bound
# ============================================================================
"""prepare: writes a file list for each bench run, with the design and bench
files of design.json, the RTL taken from --rtl, and the rebuild checker.

judge: reads each run's log and exit status, and fails unless every run
ended normally with BENCH PASS as the bench's last line, the checker passed
and checked at least one rebuild."""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from figures import Check, exit_with, print_table  # noqa: E402

CHECKER_LINE = re.compile(r"^REBUILD ")
CHECKER_FIGURE = re.compile(r"^REBUILD FIGURE (\S+) (-?\d+)$")
CHECKER_FAULT = re.compile(r"^REBUILD FAIL: ([^:]+): (.*)$")
CHECKER_VERDICT = re.compile(r"^REBUILD CHECK (PASS|FAIL)\b")

# Worst case over the runs, or their sum
FIGURES = [
    ("rebuilds_checked", sum),
    ("rebuilds_queued", sum),
    ("rebuild_ties", sum),
    ("rebuild_time_max", max),
    ("rebuild_time_min", min),
    ("idle_start_delay_max", max),
    ("queued_start_delay_max", max),
]


def prepare(args):
    with open(args.design) as source:
        design = json.load(source)
    bench = design["bench"]
    runs = {plusarg.split("=", 1)[1] for plusarg in bench.get("plusargs", []) if plusarg.startswith("+test=")}

    design_files = []
    for path in design["files"]:
        if path.startswith("rtl/"):
            path = os.path.join(args.rtl, path[len("rtl/"):])
        design_files.append(path)
    files = args.cells + args.macros + design_files + bench["files"] + [args.checker]

    status = 0
    for path in files:
        if not os.path.isfile(path):
            print(f"FAIL: {path} does not exist")
            status = 1
    for run in args.runs:
        if run not in runs:
            print(f"FAIL: design.json lists no bench run {run}")
            status = 1
    if status:
        return status

    for run in args.runs:
        run_dir = os.path.join(args.out, run)
        os.makedirs(run_dir, exist_ok=True)
        with open(os.path.join(run_dir, "files.f"), "w") as listing:
            for path in files:
                listing.write(os.path.abspath(path) + "\n")
            listing.write(f"+test={run}\n")
    print(f"wrote file lists of {len(args.runs)} runs under {args.out}: {len(files)} files, RTL from {args.rtl}")
    return 0


def judge_run(run, run_dir, check):
    """Figures of one run, or None when it has no usable log."""
    log_path = os.path.join(run_dir, "simulation.log")
    status_path = os.path.join(run_dir, "status")
    if not os.path.isfile(log_path) or not os.path.isfile(status_path):
        check.fail(f"{run}: not simulated, no log or exit status in {run_dir}")
        return None
    with open(status_path) as status_file:
        status = status_file.read().strip()
    with open(log_path, errors="replace") as log:
        lines = [line.rstrip() for line in log]

    figures = {}
    faults = {}
    verdict = None
    bench_lines = []
    for line in lines:
        if line.startswith("FAIL: "):
            check.fail(f"{run}: {line[len('FAIL: '):]}")
        if not CHECKER_LINE.match(line):
            if line.strip():
                bench_lines.append(line)
            continue
        match = CHECKER_FIGURE.match(line)
        if match:
            figures[match.group(1)] = int(match.group(2))
        match = CHECKER_FAULT.match(line)
        if match:
            faults.setdefault(match.group(1), []).append(match.group(2))
        match = CHECKER_VERDICT.match(line)
        if match:
            verdict = match.group(1)

    for rule, texts in faults.items():
        more = f" ({len(texts) - 1} more)" if len(texts) > 1 else ""
        check.fail(f"{run}: {rule}: {texts[0]}{more}")
    if verdict is None:
        check.fail(f"{run}: the rebuild checker gave no verdict")
    elif verdict == "FAIL" and not faults:
        check.fail(f"{run}: the rebuild checker failed without naming a fault")
    if not bench_lines or bench_lines[-1] != "BENCH PASS":
        last = bench_lines[-1] if bench_lines else "nothing"
        check.fail(f"{run}: the bench's last line is {last!r}, not 'BENCH PASS'")
    if status != "0":
        check.fail(f"{run}: the simulator exited with status {status}")
    if verdict is not None and figures.get("rebuilds_checked", 0) == 0:
        check.fail(f"{run}: no rebuild checked")
    return figures


def judge(args):
    check = Check(args.name, args.figures)
    for path in args.log:
        if not os.path.isfile(path):
            check.fail(f"log {path} was not written")
            continue
        with open(path, errors="replace") as log:
            for line in log:
                if line.startswith("FAIL: "):
                    check.fail(line[len("FAIL: "):].strip())

    rows = []
    per_run = {}
    for run in args.runs:
        figures = judge_run(run, os.path.join(args.dir, run), check)
        if figures is None:
            continue
        per_run[run] = figures
        rows.append([run] + [figures.get(key, "-") for key, _ in FIGURES])
    if rows:
        print_table(["run"] + [key for key, _ in FIGURES], rows)

    for key, combine in FIGURES:
        values = [figures[key] for figures in per_run.values() if key in figures]
        if values:
            check.figure(key, combine(values))
    if per_run and sum(figures.get("rebuilds_checked", 0) for figures in per_run.values()) == 0:
        check.fail("no rebuild checked in any run")
    if per_run and sum(figures.get("rebuild_ties", 0) for figures in per_run.values()) == 0:
        check.note("no run has both slots entering rebuilding in the same cycle, so the order of a tie is not exercised")
    exit_with(check)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    make_lists = commands.add_parser("prepare")
    make_lists.add_argument("--design", required=True, help="design.json")
    make_lists.add_argument("--rtl", required=True, help="folder that stands in for rtl/")
    make_lists.add_argument("--cells", nargs="*", default=[], help="cell models that the RTL instantiates")
    make_lists.add_argument("--macros", nargs="*", default=[], help="SRAM models")
    make_lists.add_argument("--checker", required=True)
    make_lists.add_argument("--runs", nargs="+", required=True)
    make_lists.add_argument("--out", required=True)

    verdict = commands.add_parser("judge")
    verdict.add_argument("--name", required=True)
    verdict.add_argument("--dir", required=True, help="folder with one subfolder for each run")
    verdict.add_argument("--runs", nargs="+", required=True)
    verdict.add_argument("--log", nargs="*", default=[], help="log of prepare")
    verdict.add_argument("--figures", required=True)

    args = parser.parse_args()
    if args.command == "prepare":
        sys.exit(prepare(args))
    judge(args)


if __name__ == "__main__":
    main()
