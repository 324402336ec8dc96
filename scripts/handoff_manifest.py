#!/usr/bin/env python3
# ============================================================================
# handoff_manifest.py: manifest of the hand-off folder
# ============================================================================

import argparse
import datetime
import hashlib
import json
import os
import re
import subprocess
import sys


def expected_files(level, grades):
    """(name, kind, corner, mode, grade) of every file in a level's folder."""
    files = [
        ("final.gds", "GDS", "-", "-", "-"),
        ("final.def", "DEF", "-", "-", "-"),
        ("final.v", "netlist", "-", "-", "-"),
        ("final.spef", "SPEF", "all", "-", "-"),
        (f"{level}.lef", "LEF", "-", "-", "-"),
    ]
    for corner in ("SS", "FF", "TT"):
        files.append((f"{level}_{corner}.lib", "Liberty", corner, "func", "all"))
    for corner in ("SS", "FF"):
        files.append((f"{level}_shift_{corner}.lib", "Liberty", corner, "shift", "all"))
    for grade in grades:
        for mode in ("func", "shift"):
            files.append((f"{level}_{mode}_{grade}.sdc", "SDC", "all", mode, grade))
    return files


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def utc(seconds):
    return datetime.datetime.fromtimestamp(seconds, datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")


def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True)
    if head.returncode != 0:
        return None
    changed = subprocess.run(["git", "diff", "--quiet", "HEAD", "--"]).returncode != 0
    return head.stdout.strip() + ("-dirty" if changed else "")


def signoff_line(level, report_path, layout_folder, handoff_dir):
    """Verdict and time of the level's sign-off run, and whether it saw the handed-off layout."""
    if not os.path.isfile(report_path):
        return f"no sign-off report {report_path}"
    with open(report_path) as source:
        report = json.load(source)
    verdict = report.get("verdict", "no verdict")
    text = f"{verdict}, report written {utc(os.path.getmtime(report_path))}"
    failed = [name for name, check in report.get("checks", {}).items()
              if isinstance(check, dict) and check.get("status") in ("fail", "error")]
    if failed:
        text += f", checks failed: {', '.join(failed)}"
    inputs = report.get("inputs", {})
    compared = []
    for name in ("final.def", "final.gds"):
        signed = inputs.get(f"{layout_folder}/{name}")
        handed = os.path.join(handoff_dir, level, name)
        if signed is None or not os.path.isfile(handed):
            compared.append(f"{name} not compared")
        elif signed == sha256(handed):
            compared.append(f"{name} the same")
        else:
            compared.append(f"{name} differs")
    return text + f"; against the hand-off: {', '.join(compared)}"


def lane_rows(path, lanes):
    """Faults of the lane report: every lane at SS and FF."""
    found = set()
    with open(path) as report:
        for line in report:
            match = re.match(r"\s*(\d+)\s+\S+\s+(SS|FF)\s+-?\d", line)
            if match:
                found.add((int(match.group(1)), match.group(2)))
    return [f"lane report has no row of lane {lane} at {corner}"
            for lane in range(lanes) for corner in ("SS", "FF") if (lane, corner) not in found]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--release", required=True)
    parser.add_argument("--report", nargs="+", required=True, metavar="LEVEL=REPORT",
                        help="sign-off report of each level")
    parser.add_argument("--source", nargs="+", required=True, metavar="LEVEL=FOLDER",
                        help="folder of each level's signed-off layout, as sign-off names it")
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--grades", nargs="+", required=True, help="speed grades of the constraints")
    parser.add_argument("--partition", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lanes", type=int, required=True)
    parser.add_argument("--lane-figures", required=True)
    parser.add_argument("--change", help="record of a metal-only change in the hand-off folder: "
                        "spares used and left, layers changed and held")
    args = parser.parse_args()
    reports = dict(entry.split("=", 1) for entry in args.report)
    sources = dict(entry.split("=", 1) for entry in args.source)

    faults = []
    for level in args.levels:
        if level not in reports or level not in sources:
            faults.append(f"no sign-off report or layout folder is named for {level}")
    rows = []
    known = set()
    for level in args.levels:
        for name, kind, corner, mode, grade in expected_files(level, args.grades):
            relative = f"{level}/{name}"
            known.add(relative)
            rows.append((relative, level, kind, corner, mode, grade))
    rows.append(("sdc_check.txt", "both", "SDC check", "SS FF", "both", "all"))
    rows.append(("views_check.txt", "both", "view check", "SS FF TT", "both", "all"))
    rows.append(("lane_report.txt", args.top, "lane report", "SS FF", "func", "-"))
    known.update(("sdc_check.txt", "views_check.txt", "lane_report.txt", "MANIFEST"))
    change_text = None
    if args.change:
        relative = args.change
        rows.append((relative, args.top, "ECO record", "-", "-", "-"))
        known.add(relative)
        if os.path.isfile(os.path.join(args.handoff, relative)):
            with open(os.path.join(args.handoff, relative)) as record:
                change_text = record.read()
            for needed in ("Spare used:", "Spares left:", "Layers changed:", "Layers held:"):
                if needed not in change_text:
                    faults.append(f"{relative} has no line '{needed}'")

    listed = []
    for relative, level, kind, corner, mode, grade in rows:
        path = os.path.join(args.handoff, relative)
        if os.path.isfile(path):
            listed.append(f"{relative:<38}  {level:<11}  {kind:<11}  {corner:<8}  {mode:<5}  {grade:<5}"
                          f"  {os.path.getsize(path):>11}  {sha256(path)[:16]}")
        else:
            listed.append(f"{relative:<38}  {level:<11}  {kind:<11}  {corner:<8}  {mode:<5}  {grade:<5}"
                          f"  {'missing':>11}")
            faults.append(f"{relative} is missing")

    others = []
    for folder, _, names in os.walk(args.handoff):
        for name in names:
            relative = os.path.relpath(os.path.join(folder, name), args.handoff)
            if relative not in known:
                others.append(relative)

    lane_report = os.path.join(args.handoff, "lane_report.txt")
    if os.path.isfile(lane_report):
        faults.extend(lane_rows(lane_report, args.lanes))
    lane_verdict = "no verdict: the check wrote no figures"
    if os.path.isfile(args.lane_figures):
        with open(args.lane_figures) as figures:
            text = figures.read()
        result = re.search(r"^RESULT (\S+)", text, re.M)
        misses = re.findall(r"^FAIL (.*)$", text, re.M)
        if result:
            lane_verdict = result.group(1) + (f" ({'; '.join(misses)})" if misses else "")
    else:
        faults.append(f"no figures of the lane window check in {args.lane_figures}")

    views_verdict = "no verdict: the check wrote no table"
    views_check = os.path.join(args.handoff, "views_check.txt")
    if os.path.isfile(views_check):
        with open(views_check) as table:
            text = table.read()
        result = re.search(r"^RESULT (\S+)", text, re.M)
        misses = len(re.findall(r"^FAIL: ", text, re.M))
        if result:
            views_verdict = result.group(1) + (f" ({misses} path or port groups over the tolerance, "
                                               f"or untimed)" if misses else "")

    revision = commit()
    if revision is None:
        faults.append("the commit cannot be read: not a git checkout")

    manifest = os.path.join(args.handoff, "MANIFEST")
    with open(manifest, "w") as output:
        output.write(f"Dongying-SRE hand-off, release {args.release}\n\n")
        output.write(f"Commit: {revision or 'unknown'}\n")
        output.write(f"Written: {utc(datetime.datetime.now().timestamp())}\n\n")
        output.write("Sign-off run of each level:\n\n")
        for level in args.levels:
            report = reports.get(level, "")
            line = signoff_line(level, report, sources.get(level, ""), args.handoff)
            output.write(f"  {level:<11}  {os.path.dirname(report):<26}  {line}\n")
        output.write(f"\nTiming views of both levels against flat timing, grades {' and '.join(args.grades)}: "
                     f"{views_verdict}\n")
        output.write(f"Lane window check on the handed-off layout: {lane_verdict}\n\n")
        if change_text is not None:
            output.write(f"Metal-only change of release {args.release} on the top:\n\n")
            output.write("".join(f"  {line}\n" for line in change_text.splitlines()))
            output.write("\n")
        output.write("SPEF: one extraction of each level, for every corner.\n")
        output.write("SDC corner 'all': the constraints hold at every corner.\n")
        output.write("SDC grade: the core clock period that the file declares. Liberty grade 'all': the views "
                     "are written in the 1.2 GHz grade and checked against flat timing in every grade.\n\n")
        output.write("File                                    Level        Kind         Corner    Mode   Grade"
                     "        Bytes  SHA-256\n")
        output.write("--------------------------------------  -----------  -----------  --------  -----  -----"
                     "  -----------  ----------------\n")
        output.write("\n".join(listed) + "\n")
        if others:
            output.write("\nOther files in the folder:\n\n")
            output.write("".join(f"  {name}\n" for name in sorted(others)))
        if faults:
            output.write("\n" + "".join(f"FAIL: {fault}\n" for fault in faults))

    with open(manifest) as written:
        sys.stdout.write(written.read())
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
