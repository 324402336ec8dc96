#!/usr/bin/env python3
# ============================================================================
# timing_judge.py: targets of the timing checks
# ============================================================================
"""Reads the tables that the timing scripts write for each corner, prints
the per-lane, per-bus or per-mode tables, the figures and the verdict, and
exits 1 when a target is missed or a table is missing."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from figures import Check, exit_with, number, print_table, read_table  # noqa: E402

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
WINDOW_MARGIN_PS = 100.0
LANE_INSERTION_PS = 350.0
LANE_INSERTION_AIM_PS = 250.0
LANE_SKEW_PS = 80.0

CORE_INSERTION_PS = 595.0
CORE_PARTITION_SKEW_PS = 80.0
CORE_HIERARCHY_SKEW_PS = 100.0

GRAY_SPREAD_PS = 150.0
GRAY_BIT_PS = 900.0


def tables_by_corner(paths, check):
    rows = []
    for path in paths:
        for row in read_table(path, check):
            row["_path"] = path
            rows.append(row)
    return rows


def ideal(rows):
    return any(row.get("clocks") == "ideal" for row in rows)


# ----------------------------------------------------------------------------
# Lane window
# ----------------------------------------------------------------------------
def lane_window(args, check):
    rows = tables_by_corner(args.tables, check)
    corners = sorted({row["corner"] for row in rows})
    for corner in ("SS", "FF"):
        if corner not in corners:
            check.fail(f"no table for corner {corner}")
    clocks_ideal = ideal(rows)
    if clocks_ideal:
        check.fail("clocks are ideal: no lane clock tree is built, so insertion and skew are not measured")

    printed = []
    worst = {}
    for row in sorted(rows, key=lambda r: (int(r["lane"]), r["corner"] != "SS")):
        lane, corner, path = int(row["lane"]), row["corner"], row["_path"]
        values = {key: number(row, key, path, check) for key in
                  ("setup_ps", "hold_ps", "insertion_ps", "skew_ps", "capture_registers", "sinks",
                   "sinks_off_tree")}
        if None in values.values():
            continue
        low = corner.lower()
        check.figure(f"lane{lane}_hold_margin_{low}_ps", values["hold_ps"])
        if values["hold_ps"] < WINDOW_MARGIN_PS:
            check.fail(f"lane {lane}: hold margin {values['hold_ps']:.1f} ps at {corner}, "
                       f"under {WINDOW_MARGIN_PS:.0f} ps")
        worst[f"hold_margin_{low}_ps"] = min(worst.get(f"hold_margin_{low}_ps", 1e9), values["hold_ps"])

        if corner == "SS":
            check.figure(f"lane{lane}_setup_margin_ss_ps", values["setup_ps"])
            worst["setup_margin_ss_ps"] = min(worst.get("setup_margin_ss_ps", 1e9), values["setup_ps"])
            if values["setup_ps"] < WINDOW_MARGIN_PS:
                check.fail(f"lane {lane}: setup margin {values['setup_ps']:.1f} ps at SS, "
                           f"under {WINDOW_MARGIN_PS:.0f} ps")
            if not clocks_ideal:
                check.figure(f"lane{lane}_insertion_ss_ps", values["insertion_ps"])
                check.figure(f"lane{lane}_skew_ss_ps", values["skew_ps"])
                worst["insertion_ss_ps"] = max(worst.get("insertion_ss_ps", -1e9), values["insertion_ps"])
                worst["skew_ss_ps"] = max(worst.get("skew_ss_ps", -1e9), values["skew_ps"])
                if values["insertion_ps"] > LANE_INSERTION_PS:
                    check.fail(f"lane {lane}: clock insertion {values['insertion_ps']:.1f} ps at SS, "
                               f"over {LANE_INSERTION_PS:.0f} ps")
                if values["skew_ps"] > LANE_SKEW_PS:
                    check.fail(f"lane {lane}: skew {values['skew_ps']:.1f} ps over its capture registers "
                               f"at SS, over {LANE_SKEW_PS:.0f} ps")
            if values["sinks_off_tree"] > 0 and not clocks_ideal:
                check.fail(f"lane {lane}: {values['sinks_off_tree']:.0f} of {values['sinks']:.0f} registers "
                           "are reached with no clock buffer, so no lane tree is built")

        tree = "ideal" if clocks_ideal else f"{values['insertion_ps']:.1f}"
        spread = "ideal" if clocks_ideal else f"{values['skew_ps']:.1f}"
        setup = f"{values['setup_ps']:.1f}" if corner == "SS" else "-"
        printed.append([lane, corner, setup, f"{values['hold_ps']:.1f}", tree, spread,
                        f"{values['capture_registers']:.0f}", f"{values['sinks_off_tree']:.0f}"])

    print(f"Lane capture window of {args.level}, margins against the 400 ps window at the pin")
    print_table(["lane", "corner", "setup_ps", "hold_ps", "insertion_ps", "skew_ps", "capture", "off_tree"],
                printed)
    for key, value in sorted(worst.items()):
        check.figure(f"worst_{key}" if "margin" in key else f"largest_{key}", value)
    if "insertion_ss_ps" in worst and abs(worst["insertion_ss_ps"] - LANE_INSERTION_AIM_PS) > 50.0:
        check.note(f"largest lane insertion {worst['insertion_ss_ps']:.1f} ps is far from the aim of "
                   f"{LANE_INSERTION_AIM_PS:.0f} ps")


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("check", choices=["lane-window"])
    parser.add_argument("--name", required=True, help="name of the check and of its figures file")
    parser.add_argument("--level", required=True)
    parser.add_argument("--figures", required=True)
    parser.add_argument("--tables", nargs="+", required=True)
    args = parser.parse_args()

    check = Check(args.name, args.figures)
    {"lane-window": lane_window}[args.check](args, check)
    exit_with(check)


if __name__ == "__main__":
    main()
