#!/usr/bin/env python3
# ============================================================================
# ir_sum.py: static IR drop of the partition and the top, added per rail
# ============================================================================
"""Adds the static IR drop that the sign-off reports of the partition and
of the top give for each rail, since the partition's grid is fed from the
top's, and fails when a rail's sum exceeds the limit. A report that was not
made by a whole run, or lacks the figure, fails the check."""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from figures import Check, exit_with, print_table  # noqa: E402

RAIL_LIMIT_PCT = 3.0
FIGURE = "ir_drop_pct"
PERCENT = re.compile(r"([0-9]+(?:\.[0-9]+)?)\s*%")


def level_drops(path, check):
    """Drop of each rail in percent, or of the worst rail under '*'."""
    if not os.path.isfile(path):
        check.fail(f"sign-off report {path} does not exist")
        return None
    try:
        with open(path) as source:
            report = json.load(source)
    except (OSError, ValueError) as error:
        check.fail(f"sign-off report {path} is unreadable: {error}")
        return None
    if report.get("early"):
        check.fail(f"{path} is from an early run, which measures no IR drop")
        return None

    ir = report.get("checks", {}).get("ir")
    if not isinstance(ir, dict):
        check.fail(f"{path} has no ir check")
        return None
    figures = dict(report.get("figures", {}))
    figures.update(ir.get("figures", {}))

    rails = {}
    for key, value in figures.items():
        if key.startswith(FIGURE + "_") and isinstance(value, (int, float)):
            rails[key[len(FIGURE) + 1:]] = float(value)
    if not rails:
        for item in ir.get("items", []):
            match = PERCENT.search(str(item.get("text", "")))
            if match and item.get("name"):
                rails[item["name"]] = float(match.group(1))
    if FIGURE in figures and isinstance(figures[FIGURE], (int, float)):
        rails["*"] = float(figures[FIGURE])
    if not rails:
        check.fail(f"{path} gives no {FIGURE} (ir check {ir.get('status', 'without status')})")
        return None
    return rails


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition", required=True, help="report.json of the partition's sign-off run")
    parser.add_argument("--top", required=True, help="report.json of the top's sign-off run")
    parser.add_argument("--figures", required=True)
    parser.add_argument("--name", required=True)
    args = parser.parse_args()

    check = Check(args.name, args.figures)
    partition = level_drops(args.partition, check)
    top = level_drops(args.top, check)
    if partition is None or top is None:
        exit_with(check)

    # A level that gives only its worst rail is taken at that figure on
    # every rail that the other level names
    names = sorted((set(partition) | set(top)) - {"*"}) or ["*"]
    rows = []
    for rail in names:
        partition_drop = partition.get(rail, partition.get("*"))
        top_drop = top.get(rail, top.get("*"))
        if partition_drop is None or top_drop is None:
            check.fail(f"rail {rail} has no drop in both reports")
            continue
        total = partition_drop + top_drop
        label = "worst" if rail == "*" else rail
        rows.append([label, f"{partition_drop:.2f}", f"{top_drop:.2f}", f"{total:.2f}", f"{RAIL_LIMIT_PCT:.1f}"])
        check.figure(f"ir_drop_sum_{label}_pct", f"{total:.2f}")
        if total > RAIL_LIMIT_PCT + 1e-9:
            check.fail(f"rail {label}: {partition_drop:.2f}% in the partition and {top_drop:.2f}% at the top "
                       f"add to {total:.2f}%, over {RAIL_LIMIT_PCT:.1f}%")

    print("Static IR drop per rail, partition and top added")
    print_table(["rail", "partition_pct", "top_pct", "sum_pct", "limit_pct"], rows)
    exit_with(check)


if __name__ == "__main__":
    main()
