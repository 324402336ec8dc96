#!/usr/bin/env python3
# ============================================================================
# cell_mix.py: cell count and threshold-voltage mix of a netlist
# ============================================================================
"""Counts the standard cells of a flat Verilog netlist by threshold voltage
and kind, and fails when SLVT cells exceed the given share."""

import argparse
import re
import sys
from collections import Counter

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
ASAP7_CELL = re.compile(r"^(?P<base>[A-Za-z0-9]+)_ASAP7_75t_(?P<vt>R|L|SL)$")
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def count_cells(path):
    by_vt = Counter()
    by_kind = Counter()
    others = Counter()
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if not match or match.group(1) in KEYWORDS:
                continue
            cell = ASAP7_CELL.match(match.group(1))
            if not cell:
                others[match.group(1)] += 1
                continue
            if cell.group("base").startswith("TAPCELL"):
                continue
            by_vt[VT_NAMES[cell.group("vt")]] += 1
            base = cell.group("base")
            if re.match(r"(DFF|SDF|DHL|DLL)", base):
                by_kind["flops and latches"] += 1
            elif base.startswith("ICG"):
                by_kind["clock gates"] += 1
            elif re.match(r"(BUF|HB|INV)", base):
                by_kind["buffers and inverters"] += 1
            else:
                by_kind["logic"] += 1
    return by_vt, by_kind, others


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--max-slvt", type=float, default=28.0,
                        help="largest SLVT share in percent of the standard cells")
    args = parser.parse_args()

    by_vt, by_kind, others = count_cells(args.netlist)
    total = sum(by_vt.values())
    if total == 0:
        print(f"{args.netlist}: no standard cells found")
        return 1

    print(f"Cells of {args.top}: {total} standard cells")
    for vt in ("LVT", "RVT", "SLVT"):
        print(f"  {vt:<22} {by_vt[vt]:>7}  {100.0 * by_vt[vt] / total:5.1f}%")
    for kind, count in sorted(by_kind.items()):
        print(f"  {kind:<22} {count:>7}")
    for cell, count in sorted(others.items()):
        print(f"  {cell:<22} {count:>7}  (macro or block)")

    share = 100.0 * by_vt["SLVT"] / total
    if share > args.max_slvt:
        print(f"FAIL: SLVT share {share:.1f}% is over {args.max_slvt:.0f}%")
        return 1
    print(f"SLVT share {share:.1f}% within {args.max_slvt:.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
