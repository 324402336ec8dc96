#!/usr/bin/env python3
# ============================================================================
# views_check.py: timing views against flat timing
# ============================================================================

import argparse
import csv
import os
import re
import sys


def read_rows(path, faults, label):
    if not os.path.isfile(path):
        reasons = []
        log = os.path.splitext(path)[0] + ".log"
        if os.path.isfile(log):
            with open(log, errors="replace") as session:
                reasons = [line[6:].strip() for line in session if line.startswith("FAIL: ")]
        faults.append(f"{label}: no table {path}" + (f" ({'; '.join(reasons)})" if reasons else ""))
        return None
    with open(path, newline="") as table:
        return {(row["path"], row["side"]): row for row in csv.DictReader(table, delimiter="\t")}


# Ports of one bus, and the same port of every lane, form one group
def group_name(name, kind):
    if kind == "paths":
        return name
    return re.sub(r"^lane\d+_", "lane*_", re.sub(r"\[\d+\]$", "", name))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, help="folder of GRADE/PART/flat_CORNER.tsv and view_CORNER.tsv")
    parser.add_argument("--grades", nargs="+", required=True)
    parser.add_argument("--part", nargs="+", action="append", required=True,
                        metavar="NAME MODE KIND VIEWS CORNER",
                        help="one view of one mode: its name, func or shift, paths or ports, the view "
                             "files with CORNER for the corner, then the corners")
    parser.add_argument("--optimism", type=float, required=True,
                        help="ps by which the view may give more slack than flat timing")
    parser.add_argument("--pessimism", type=float, required=True,
                        help="ps by which the view may give less slack than flat timing")
    parser.add_argument("--top", required=True)
    parser.add_argument("--details", help="every compared row, as a table")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    faults = []
    summary = []
    groups = []
    details = []
    parts = []
    for entry in args.part:
        if len(entry) < 5 or entry[1] not in ("func", "shift") or entry[2] not in ("paths", "ports"):
            parser.error(f"--part {' '.join(entry)}: give NAME, func or shift, paths or ports, VIEWS, CORNER...")
        parts.append(entry)

    for name, mode, kind, views, *corners in parts:
        for grade in args.grades:
            for corner in corners:
                label = f"{name} {grade}"
                folder = os.path.join(args.dir, grade, name)
                flat = read_rows(os.path.join(folder, f"flat_{corner}.tsv"), faults, label)
                view = read_rows(os.path.join(folder, f"view_{corner}.tsv"), faults, label)
                if flat is None or view is None:
                    summary.append([name, mode, grade, corner, "-", "-", "-", "FAIL"])
                    continue

                found = {}
                untimed = {}
                for key, flat_row in flat.items():
                    group = (group_name(key[0], kind), key[1])
                    if key not in view:
                        untimed.setdefault(("with the view",) + group, []).append(key[0])
                        continue
                    flat_slack = float(flat_row["slack_ps"])
                    view_slack = float(view[key]["slack_ps"])
                    difference = view_slack - flat_slack
                    details.append([name, mode, grade, corner, key[0], key[1],
                                    f"{flat_slack:.1f}", f"{view_slack:.1f}", f"{difference:+.1f}"])
                    found.setdefault(group, []).append((difference, key[0], flat_slack, view_slack, flat_row))
                for key in view:
                    if key not in flat:
                        untimed.setdefault(("flat", group_name(key[0], kind), key[1]), []).append(key[0])
                missing = [f"{group} {side} at {corner}: {len(members)} not timed {where}, "
                           f"{', '.join(members[:3])}{' and more' if len(members) > 3 else ''}"
                           for (where, group, side), members in untimed.items()]
                if not flat:
                    missing.append(f"nothing timed flat at {corner}")
                faults.extend(f"{label}: {text}" for text in missing)

                differences = [item[0] for members in found.values() for item in members]
                part_result = "FAIL" if missing else "pass"
                for (group, side), members in found.items():
                    over = [item for item in members if not -args.pessimism <= item[0] <= args.optimism]
                    worst = max(members, key=lambda item: max(item[0] - args.optimism, -args.pessimism - item[0]))
                    difference, member, flat_slack, view_slack, flat_row = worst
                    result = "FAIL" if over else "pass"
                    if over:
                        part_result = "FAIL"
                        faults.append(f"{label}: {group} {side} at {corner}: {len(over)} of {len(members)} "
                                      f"over the bound, worst {member}, the view gives {view_slack:.1f} ps, "
                                      f"flat timing {flat_slack:.1f} ps, {difference:+.1f} ps apart")
                    groups.append([name, grade, corner, group, side, str(len(members)), f"{flat_slack:.1f}",
                                   f"{view_slack:.1f}", f"{difference:+.1f}", result,
                                   f"{flat_row['startpoint']} to {flat_row['endpoint']}"])
                summary.append([name, mode, grade, corner, str(len(differences)),
                                f"{max(differences):+.1f}" if differences else "-",
                                f"{min(differences):+.1f}" if differences else "-", part_result])

    def table(header, rows, units=None):
        widths = [max(len(row[index]) for row in [header] + ([units] if units else []) + rows)
                  for index in range(len(header))]
        lines = ["  ".join(value.ljust(width) for value, width in zip(header, widths)).rstrip()]
        if units:
            lines.append("  ".join(value.ljust(width) for value, width in zip(units, widths)).rstrip())
        lines.append("  ".join("-" * width for width in widths))
        lines += ["  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip() for row in rows]
        return "\n".join(lines) + "\n"

    with open(args.out, "w") as output:
        output.write(f"Timing views against flat timing of {args.top}\n\n")
        output.write("Views:\n\n")
        for name, mode, kind, views, *corners in parts:
            output.write(f"  {name:<14}  {mode:<5}  {views} at {', '.join(corners)}\n")
        output.write(f"\nGrades: {', '.join(args.grades)}, each session with its grade's constraints\n")
        output.write("Port budgets count from the clock edge on both sides, not from the mean clock arrival "
                     "as in sign-off,\nso slacks at the ports are not sign-off figures. Only the difference "
                     "is judged.\n")
        output.write(f"Tolerance: the view at most {args.optimism:.1f} ps optimistic and "
                     f"{args.pessimism:.1f} ps pessimistic\n\n")
        output.write("Worst differences, view slack less flat slack, by view, grade and corner:\n\n")
        output.write(table(["View", "Mode", "Grade", "Corner", "Checks", "Most optimistic", "Most pessimistic",
                            "Result"], summary,
                           ["", "", "", "", "", "(ps)", "(ps)", ""]))
        output.write("\nWorst difference of each path or port group:\n\n")
        output.write(table(["View", "Grade", "Corner", "Path or ports", "Check", "Count", "Flat slack",
                            "View slack", "Difference", "Result"], [row[:10] for row in groups],
                           ["", "", "", "", "", "", "(ps)", "(ps)", "(ps)", ""]))
        output.write("\nFlat path of each group's worst difference, at the first grade and corner:\n\n")
        shown = set()
        for row in groups:
            key = (row[0], row[3], row[4])
            if key not in shown:
                shown.add(key)
                output.write(f"  {row[0]:<14}  {row[3]:<16}  {row[4]:<5}  {row[10]}\n")
        if faults:
            output.write("\n")
        for fault in faults:
            output.write(f"FAIL: {fault}\n")
        output.write(f"\nRESULT {'FAIL' if faults else 'PASS'}\n")

    if args.details:
        with open(args.details, "w", newline="") as table_file:
            writer = csv.writer(table_file, delimiter="\t", lineterminator="\n")
            writer.writerow(["view", "mode", "grade", "corner", "path", "side", "flat_ps", "view_ps", "difference_ps"])
            writer.writerows(details)

    with open(args.out) as written:
        sys.stdout.write(written.read())
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
