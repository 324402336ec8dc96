#!/usr/bin/env python3
# ============================================================================
# power_groups.py: workload power by group from a sign-off run
# ============================================================================
"""Sums sign-off's per-instance power into registers, clock tree, hold
buffers, logic and macros, and counts the cells of each group."""

import argparse
import csv
import json
import re
import sys

MACRO = re.compile(r"^(fakeram|fakeregfile|sre_channel)")
REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"^ICG")
PHYSICAL = re.compile(r"^(DECAP|FILLER|TAPCELL)")


def group_of(name, cell):
    if MACRO.match(cell):
        return "macros"
    if REGISTER.match(cell):
        return "spares" if name.startswith("spare_") else "registers"
    if name.startswith("spare_"):
        return "spares"
    if CLOCK_GATE.match(cell) or name.startswith(("clkbuf", "clkload", "clknet")) or "scan_clk_delay" in name:
        return "clock tree"
    if name.startswith("hold"):
        return "hold buffers"
    if PHYSICAL.match(cell):
        return "physical"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="sign-off output folder of one level")
    parser.add_argument("--json", help="write the table as JSON too")
    args = parser.parse_args()

    groups = {}
    try:
        with open(f"{args.run}/power/instances.tsv") as table:
            rows = list(csv.DictReader(table, delimiter="\t"))
        report = json.load(open(f"{args.run}/report.json"))
    except OSError as error:
        sys.exit(f"FAIL power groups: {error}")
    if not rows:
        sys.exit("FAIL power groups: no instance rows")
    for row in rows:
        try:
            total = float(row["total_w"])
        except (KeyError, ValueError):
            sys.exit(f"FAIL power groups: unreadable row {row}")
        entry = groups.setdefault(group_of(row["instance"], row["cell"]), [0, 0.0])
        entry[0] += 1
        entry[1] += total * 1e3

    figures = report.get("figures", {})
    if "power_mw" not in figures or "macro_power_mw" not in figures:
        sys.exit("FAIL power groups: report.json has no power figures")
    # A hardened block is counted by sign-off from its own run, not per instance
    listed_macros = groups.get("macros", [0, 0.0])[1]
    blocks = figures["macro_power_mw"] - listed_macros
    print(f"{'group':<14} {'cells':>8} {'mW':>9}")
    for name in ("registers", "clock tree", "logic", "hold buffers", "spares", "macros", "physical"):
        cells, power = groups.get(name, [0, 0.0])
        if name == "macros":
            power += blocks
        print(f"{name:<14} {cells:>8} {power:>9.2f}")
        groups[name] = [cells, power]
    print(f"{'sign-off':<14} {'':>8} {figures['power_mw']:>9.2f}")
    if args.json:
        json.dump({name: {"cells": c, "mw": p} for name, (c, p) in groups.items()} |
                  {"power_mw": figures["power_mw"]}, open(args.json, "w"), indent=1)


if __name__ == "__main__":
    main()
