#!/usr/bin/env python3
# ============================================================================
# views_check.py: partition timing views against flat timing
# ============================================================================

import argparse
import csv
import os
import sys


def read_rows(path, faults):
    if not os.path.isfile(path):
        reasons = []
        log = os.path.splitext(path)[0] + ".log"
        if os.path.isfile(log):
            with open(log, errors="replace") as session:
                reasons = [line[6:].strip() for line in session if line.startswith("FAIL: ")]
        faults.append(f"no table {path}" + (f" ({'; '.join(reasons)})" if reasons else ""))
        return {}
    with open(path, newline="") as table:
        return {(row["path"], row["side"]): row for row in csv.DictReader(table, delimiter="\t")}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, help="folder of flat_CORNER.tsv and view_CORNER.tsv")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--optimism", type=float, required=True,
                        help="ps by which the view may give more slack than flat timing")
    parser.add_argument("--pessimism", type=float, required=True,
                        help="ps by which the view may give less slack than flat timing")
    parser.add_argument("--views", required=True, help="view file names, CORNER standing for the corner")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    faults = []
    lines = []
    paths = {}
    for corner in args.corners:
        flat = read_rows(os.path.join(args.dir, f"flat_{corner}.tsv"), faults)
        view = read_rows(os.path.join(args.dir, f"view_{corner}.tsv"), faults)
        if not flat or not view:
            continue
        for key, flat_row in flat.items():
            name, side = key
            paths.setdefault(name, flat_row)
            if key not in view:
                faults.append(f"{name} {side} at {corner}: not timed with the view")
                continue
            flat_slack = float(flat_row["slack_ps"])
            view_slack = float(view[key]["slack_ps"])
            difference = view_slack - flat_slack
            result = "pass" if -args.pessimism <= difference <= args.optimism else "FAIL"
            if result == "FAIL":
                faults.append(f"{name} {side} at {corner}: the view gives {view_slack:.1f} ps, "
                              f"flat timing {flat_slack:.1f} ps, {difference:+.1f} ps apart")
            lines.append(f"{name:<15}  {side:<5}  {corner:<6}  {flat_slack:10.1f}  {view_slack:10.1f}"
                         f"  {difference:+10.1f}  {result}")
        for key in view:
            if key not in flat:
                faults.append(f"{key[0]} {key[1]} at {corner}: not timed flat")

    with open(args.out, "w") as output:
        output.write(f"Partition timing views against flat timing of {args.top}, functional mode\n\n")
        output.write(f"Views: {args.views}\n")
        output.write(f"Tolerance: the view at most {args.optimism:.1f} ps optimistic and "
                     f"{args.pessimism:.1f} ps pessimistic\n\n")
        output.write("Path             Check  Corner  Flat slack  View slack  Difference  Result\n")
        output.write("                                (ps)        (ps)        (ps)\n")
        output.write("---------------  -----  ------  ----------  ----------  ----------  ------\n")
        output.write("\n".join(lines) + "\n\n")
        output.write("Worst setup path of each name, flat:\n\n")
        for name, row in paths.items():
            output.write(f"  {name:<15}  {row['startpoint']} to {row['endpoint']}\n")
        if faults:
            output.write("\n")
        for fault in faults:
            output.write(f"FAIL: {fault}\n")
        output.write(f"\nRESULT {'FAIL' if faults else 'PASS'}\n")

    with open(args.out) as written:
        sys.stdout.write(written.read())
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
