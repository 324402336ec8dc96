#!/usr/bin/env python3
# ============================================================================
# record_run.py: one row of runs/runs.csv from a stage's figures
# ============================================================================
"""Appends a run to runs/runs.csv from the figures file that the timing
report writes. Setup and hold are the worst slacks, signed, so that a row
shows the margin as well as a miss. Figures of stages that the run did not
reach (global route overflow, DRC count) are written as n/a."""

import argparse
import csv
import os
import subprocess
import sys

COLUMNS = ["run", "commit", "level", "stage", "setup_ps", "tns_ps", "hold_ps",
           "overflow", "drc", "cells", "area_um2"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--stage", required=True)
    parser.add_argument("--figures", required=True)
    parser.add_argument("--table", default="runs/runs.csv")
    parser.add_argument("--commit", help="commit of the flow that made the run; default HEAD")
    args = parser.parse_args()

    figures = {}
    with open(args.figures) as source:
        for line in source:
            words = line.split()
            if len(words) == 2:
                figures[words[0]] = words[1]
    missing = [key for key in ("worst_slack_ps", "tns_ps", "hold_ps", "cells", "area_um2") if key not in figures]
    if missing:
        print(f"{args.figures} lacks {', '.join(missing)}")
        return 1

    commit = args.commit or subprocess.run(["git", "rev-parse", "--short", "HEAD"],
                                           capture_output=True, text=True, check=True).stdout.strip()
    row = {"run": args.run, "commit": commit, "level": args.level, "stage": args.stage,
           "overflow": figures.get("overflow", "n/a"), "drc": figures.get("drc", "n/a")}
    row["setup_ps"] = figures["worst_slack_ps"]
    for key in ("tns_ps", "hold_ps", "cells", "area_um2"):
        row[key] = figures[key]

    new_table = not os.path.exists(args.table)
    with open(args.table, "a", newline="") as table:
        writer = csv.DictWriter(table, fieldnames=COLUMNS)
        if new_table:
            writer.writeheader()
        writer.writerow(row)
    print(",".join(row[c] for c in COLUMNS))
    return 0


if __name__ == "__main__":
    sys.exit(main())
