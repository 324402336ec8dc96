#!/usr/bin/env python3
# ============================================================================
# netlist_registers.py: registers added and removed between two netlists
# ============================================================================
"""List the registers of a new netlist that a start netlist lacks, and the
reverse, by instance name. Synthesis keeps register names, so the lists are
the register difference of a functional change."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
REGISTER_CELL = re.compile(r"^(DFF|SDF|DHL|DLL)")


def registers(path):
    found = set()
    with open(path) as file:
        for line in file:
            match = INSTANCE.match(line)
            if match and REGISTER_CELL.match(match.group(1)):
                found.add(match.group(2).lstrip("\\"))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    start = registers(args.start)
    new = registers(args.new)
    if not start or not new:
        print("FAIL: a netlist holds no register", file=sys.stderr)
        return 1
    with open(args.out, "w") as file:
        for name in sorted(new - start):
            file.write(f"added {name}\n")
        for name in sorted(start - new):
            file.write(f"removed {name}\n")
    print(f"registers: {len(start)} in the start netlist, {len(new)} in the new one, "
          f"{len(new - start)} added, {len(start - new)} removed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
