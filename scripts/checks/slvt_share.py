#!/usr/bin/env python3
# ============================================================================
# slvt_share.py: SLVT share of the cells of one level
# ============================================================================
"""Counts the standard cells of one level by threshold voltage, from its
netlist or DEF, and fails when SLVT cells exceed the cap. Taps, fillers and
decaps carry no logic and are not counted. Macros and partitions are listed
apart."""

import argparse
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from figures import Check, exit_with  # noqa: E402

SLVT_CAP_PCT = 28.0

ASAP7_CELL = re.compile(r"^(?P<base>[A-Za-z0-9]+)_ASAP7_75t_(?P<vt>[A-Z]+)$")
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


def masters_of_verilog(path, top):
    """Masters of the instances in the body of module top."""
    module = None
    masters = []
    with open(path) as netlist:
        for line in netlist:
            words = line.split()
            if words and words[0] == "module":
                module = re.split(r"[\s(;]", line.strip()[len("module"):].strip())[0]
                continue
            if words and words[0] == "endmodule":
                module = None
                continue
            if module != top:
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                masters.append(match.group(1))
    return masters


def masters_of_def(path):
    masters = []
    inside = False
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                inside = True
            elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                inside = False
            elif inside and words[0] == "-" and len(words) >= 3:
                masters.append(words[2])
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, help="module of the level, whose own cells are counted")
    parser.add_argument("--input", required=True, help="netlist (.v) or DEF (.def) of the level")
    parser.add_argument("--figures", required=True)
    parser.add_argument("--name", required=True)
    parser.add_argument("--stage")
    args = parser.parse_args()

    check = Check(args.name, args.figures, args.stage)
    if not os.path.isfile(args.input):
        check.fail(f"{args.input} does not exist")
        exit_with(check)

    if args.input.endswith(".def"):
        masters = masters_of_def(args.input)
    else:
        masters = masters_of_verilog(args.input, args.level)
    if not masters:
        check.fail(f"no instance of module {args.level} found in {args.input}")
        exit_with(check)

    by_vt = Counter()
    others = Counter()
    for master in masters:
        cell = ASAP7_CELL.match(master)
        if not cell:
            others[master] += 1
            continue
        if PHYSICAL_ONLY.match(cell.group("base")):
            continue
        if cell.group("vt") not in VT_NAMES:
            check.fail(f"cell {master} has no known threshold voltage")
            continue
        by_vt[VT_NAMES[cell.group("vt")]] += 1

    total = sum(by_vt.values())
    if total == 0:
        check.fail(f"no standard cell found in {args.input}")
        exit_with(check)

    print(f"Cells of {args.level} in {args.input}: {total} standard cells")
    for vt in ("LVT", "RVT", "SLVT"):
        print(f"  {vt:<20} {by_vt[vt]:>7}  {100.0 * by_vt[vt] / total:5.1f}%")
    for master, count in sorted(others.items()):
        print(f"  {master:<20} {count:>7}  macro or partition, not counted")

    share = 100.0 * by_vt["SLVT"] / total
    check.figure(f"{args.level}_cells", total)
    check.figure(f"{args.level}_slvt_pct", share)
    if share > SLVT_CAP_PCT:
        check.fail(f"SLVT cells are {share:.1f}% of the cells of {args.level}, over {SLVT_CAP_PCT:.0f}%")
    exit_with(check)


if __name__ == "__main__":
    main()
