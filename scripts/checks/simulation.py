#!/usr/bin/env python3
# ============================================================================
# simulation.py: file lists and verdicts of the netlist simulations
# ============================================================================
"""prepare: writes the file list of a netlist simulation, with the kit's
cell models, run-time copies of them for the LVT and SLVT cells, the macro
models, the netlists and the testbench.

judge: reads the simulator's log and the testbench's own verdict line, and
fails unless the simulator ended normally and the testbench said PASS."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from figures import Check, exit_with  # noqa: E402

MODEL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "empty.v",
]
VT_SUFFIXES = ["L", "SL"]


def model_files(platform, copy_dir):
    """The kit's RVT models, and copies with the cells renamed to each other
    threshold voltage. The copies share the kit's primitives, which its
    files guard against a second definition."""
    source_dir = os.path.join(platform, "verilog", "stdcell")
    files = []
    os.makedirs(copy_dir, exist_ok=True)
    for name in MODEL_FILES:
        source = os.path.join(source_dir, name)
        if not os.path.isfile(source):
            raise FileNotFoundError(f"cell model {source} does not exist")
        files.append(source)
        with open(source) as original:
            text = original.read()
        for suffix in VT_SUFFIXES:
            copy = os.path.join(copy_dir, name.replace("RVT", suffix + "VT").replace("empty", f"empty_{suffix}"))
            renamed = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", text)
            if not os.path.isfile(copy) or open(copy).read() != renamed:
                with open(copy, "w") as output:
                    output.write(renamed)
            files.append(os.path.abspath(copy))
    return files


SCAN_FLOP = re.compile(r"^\s*SDF[HL]x\d+_ASAP7_75t_[A-Z]+\s")
SCAN_INPUT = re.compile(r"\.SI\s*\(\s*([^)\s][^)]*?)\s*\)")
CONSTANT = re.compile(r"^\d*'[bBhHdD][0-9a-fA-F_xXzZ]+$")


def scan_flops(netlists, module_copies):
    """Scan flops of the named modules, times their copies, and how many of
    them have a scan input on a net."""
    bodies = {}
    for path in netlists:
        with open(path) as netlist:
            text = netlist.read()
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\S+?)\s*[(;].*?\bendmodule\b", text, re.S):
            bodies[match.group(1)] = match.group(0)
    total = 0
    stitched = 0
    for module, copies in module_copies.items():
        if module not in bodies:
            raise ValueError(f"no module {module} in the netlists")
        for statement in bodies[module].split(";"):
            if not SCAN_FLOP.match(statement.replace("\n", " ")):
                continue
            total += copies
            connection = SCAN_INPUT.search(statement)
            if connection and not CONSTANT.match(connection.group(1)):
                stitched += copies
    return total, stitched


def prepare(args):
    for path in args.netlists + args.macros + args.testbench:
        if not os.path.isfile(path):
            print(f"FAIL: {path} does not exist")
            return 1
    try:
        files = model_files(args.platform, os.path.join(args.out, "cells"))
    except FileNotFoundError as error:
        print(f"FAIL: {error}")
        return 1
    files += [os.path.abspath(path) for path in args.macros + args.netlists + args.testbench]
    os.makedirs(args.out, exist_ok=True)

    plusargs = list(args.plusargs)
    if args.scan:
        copies = {}
        for entry in args.scan:
            module, _, count = entry.partition("=")
            copies[module] = int(count or 1)
        try:
            total, stitched = scan_flops(args.netlists, copies)
        except ValueError as error:
            print(f"FAIL: {error}")
            return 1
        with open(os.path.join(args.out, "scan.count"), "w") as count_file:
            count_file.write(f"{total} {stitched}\n")
        print(f"scan flops: {total}, with a scan input: {stitched}")
        if total == 0:
            print("FAIL: the netlists hold no scan flop")
            return 1
        if stitched == 0:
            print(f"FAIL: no scan chain is stitched: none of the {total} scan flops has a scan input")
            return 1
        plusargs += ["+scan", f"+scan_cycles={total + 256}"]
    with open(os.path.join(args.out, "files.f"), "w") as listing:
        for path in files:
            listing.write(path + "\n")
        for plusarg in plusargs:
            listing.write(plusarg + "\n")
    print(f"wrote {os.path.join(args.out, 'files.f')}: {len(files)} files")
    return 0


def judge(args):
    check = Check(args.name, args.figures, args.stage)
    lines = []
    for path in args.log:
        if not os.path.isfile(path):
            check.fail(f"log {path} was not written")
            continue
        with open(path, errors="replace") as log:
            lines += log.readlines()
    verdict = None
    for line in lines:
        line = line.rstrip()
        match = re.match(r"^FIGURE (\S+) (\S+)$", line)
        if match:
            check.figure(match.group(1), match.group(2))
        match = re.match(rf"^{re.escape(args.verdict)} (PASS|FAIL)\b(.*)$", line)
        if match:
            verdict = match.group(1)
            if verdict == "FAIL":
                check.fail(f"testbench: {match.group(2).strip() or 'failed'}")
        elif line.startswith("FAIL: "):
            check.fail(line[len("FAIL: "):])
    if args.scan_count and os.path.isfile(args.scan_count):
        flops = dict(check.figures).get("scan_chain_flops")
        with open(args.scan_count) as count_file:
            total, stitched = (int(word) for word in count_file.read().split())
        if total != stitched:
            check.fail(f"{total - stitched} of {total} scan flops have no scan input")
        if verdict == "PASS" and flops is not None and int(flops) != total:
            check.fail(f"the chains hold {flops} flops, and the netlists {total} scan flops")
    if verdict is None:
        check.fail(f"the testbench gave no verdict line ({args.verdict})")
    if args.status != 0:
        check.fail(f"the simulator exited with status {args.status}")
    exit_with(check)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    make_list = commands.add_parser("prepare")
    make_list.add_argument("--platform", required=True)
    make_list.add_argument("--out", required=True)
    make_list.add_argument("--netlists", nargs="+", required=True)
    make_list.add_argument("--macros", nargs="*", default=[])
    make_list.add_argument("--testbench", nargs="+", required=True)
    make_list.add_argument("--plusargs", nargs="*", default=[])
    make_list.add_argument("--scan", nargs="*", default=[],
                           help="MODULE=COPIES: count its scan flops and flush the chains")

    verdict = commands.add_parser("judge")
    verdict.add_argument("--log", nargs="+", required=True, help="logs of prepare and of the simulator")
    verdict.add_argument("--status", type=int, required=True, help="exit status of the simulator")
    verdict.add_argument("--verdict", required=True, help="label of the testbench's verdict line")
    verdict.add_argument("--name", required=True)
    verdict.add_argument("--figures", required=True)
    verdict.add_argument("--stage")
    verdict.add_argument("--scan-count", help="scan.count written by prepare")

    args = parser.parse_args()
    if args.command == "prepare":
        sys.exit(prepare(args))
    judge(args)


if __name__ == "__main__":
    main()
