#!/usr/bin/env python3
# ============================================================================
# compare_sdc.py: hand-off constraints against the project's, by slack
# ============================================================================

import argparse
import collections
import os
import re
import sys

TOLERANCE_PS = 0.1
CORNERS = ("SS", "FF")
SIDES = ("setup", "hold")


def session_reasons(table):
    """FAIL lines of the session that should have written a table."""
    log = os.path.splitext(table)[0] + ".log"
    if not os.path.isfile(log):
        return ["no session log"]
    with open(log, errors="replace") as session:
        reasons = [line[len("FAIL: "):].strip() for line in session if line.startswith("FAIL: ")]
    return reasons or ["the session stopped, see " + log]


def read_slacks(table, faults, name):
    """{corner: {side: ps}} of one session, or None with the fault noted."""
    if not os.path.isfile(table):
        faults.append(f"{name}: no table ({'; '.join(session_reasons(table))})")
        return None
    slacks = {}
    with open(table) as rows:
        header = rows.readline().rstrip("\n").split("\t")
        for number, line in enumerate(rows, start=2):
            fields = dict(zip(header, line.rstrip("\n").split("\t")))
            try:
                slacks[fields["corner"]] = {side: float(fields[f"{side}_ps"]) for side in SIDES}
            except (KeyError, ValueError):
                faults.append(f"{name}: line {number} of {table} can't be read")
    for corner in CORNERS:
        if corner not in slacks:
            faults.append(f"{name}: no {corner} row in {table}")
    return slacks


def read_lines(path, faults, name):
    if not os.path.isfile(path):
        faults.append(f"{name}: {path} is missing")
        return None
    with open(path, errors="replace") as text:
        return [line.rstrip("\n") for line in text]


def timer_lines(path, faults, name):
    """Constraints as the timer wrote them back, comments left out."""
    lines = read_lines(path, faults, name)
    if lines is None:
        return None
    return collections.Counter(line for line in lines if line.strip() and not line.startswith("#"))


def warning_lines(path, faults, name):
    lines = read_lines(path, faults, name)
    if lines is None:
        return None
    return collections.Counter(re.sub(r"\s+", " ", line).strip() for line in lines if line.strip())


def cell(value):
    return "-" if value is None else f"{value:.2f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pair", nargs=4, action="append", required=True,
                        metavar=("LEVEL", "MODE", "PROJECT_TABLE", "HANDOFF_TABLE"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rows = []
    faults = []
    notes = []
    for level, mode, project_table, handoff_table in args.pair:
        name = f"{level} {mode}"
        pair_faults = []
        project = read_slacks(project_table, pair_faults, f"{name} project")
        handoff = read_slacks(handoff_table, pair_faults, f"{name} hand-off")

        for corner in CORNERS:
            row = [level, mode, corner]
            verdict = "PASS"
            for side in SIDES:
                before = (project or {}).get(corner, {}).get(side)
                after = (handoff or {}).get(corner, {}).get(side)
                difference = None if before is None or after is None else after - before
                row += [cell(before), cell(after), cell(difference)]
                if difference is None:
                    verdict = "FAIL"
                elif abs(difference) > TOLERANCE_PS:
                    verdict = "FAIL"
                    pair_faults.append(f"{name} {corner}: {side} slack {after:.2f} ps against "
                                       f"{before:.2f} ps, {difference:+.2f} ps")
            rows.append(row + [verdict])

        project_base = os.path.splitext(project_table)[0]
        handoff_base = os.path.splitext(handoff_table)[0]
        if project is not None and handoff is not None:
            read_back = timer_lines(project_base + ".timer.sdc", pair_faults, name)
            written = timer_lines(handoff_base + ".timer.sdc", pair_faults, name)
            if read_back is not None and written is not None:
                only_project = sum((read_back - written).values())
                only_handoff = sum((written - read_back).values())
                if only_project or only_handoff:
                    pair_faults.append(f"{name}: constraints as read differ, {only_project} lines only "
                                       f"with the project's, {only_handoff} only with the hand-off's")
                else:
                    notes.append(f"{name}: constraints as read are the same "
                                 f"{sum(read_back.values())} lines")
            project_warnings = warning_lines(project_base + ".warnings", pair_faults, name)
            handoff_warnings = warning_lines(handoff_base + ".warnings", pair_faults, name)
            if project_warnings is not None and handoff_warnings is not None:
                for line in (handoff_warnings - project_warnings).elements():
                    pair_faults.append(f"{name}: hand-off warning {line}")

        if pair_faults:
            for row in rows[-len(CORNERS):]:
                row[-1] = "FAIL"
        faults += pair_faults

    header = ["level", "mode", "corner", "setup_project_ps", "setup_handoff_ps", "setup_diff_ps",
              "hold_project_ps", "hold_handoff_ps", "hold_diff_ps", "result"]
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    lines = ["  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip()
             for row in [header] + rows]
    lines.append("")
    lines += [f"note: {note}" for note in notes]
    lines += [f"FAIL: {fault}" for fault in faults]
    lines.append(f"handoff-sdc: {'FAIL' if faults else 'PASS'} (tolerance {TOLERANCE_PS} ps)")

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as output:
        output.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
