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
# Core clock
# ----------------------------------------------------------------------------
def core_clock(args, check):
    rows = tables_by_corner(args.tables, check)
    clocks_ideal = ideal(rows)
    if clocks_ideal:
        check.fail("clocks are ideal: no core clock tree is built, so insertion and skew are not measured")
    groups = {row["group"]: row for row in rows}
    if "all" not in groups:
        check.fail("no row for the whole hierarchy")
    partitions = sorted(group for group in groups if group.startswith("u_channel"))
    if len(partitions) != args.partitions:
        check.fail(f"{len(partitions)} partitions timed, {args.partitions} expected")

    printed = []
    for group, row in sorted(groups.items(), key=lambda item: (item[0] == "all", item[0])):
        path = row["_path"]
        values = {key: number(row, key, path, check) for key in
                  ("sinks", "insertion_ps", "insertion_min_ps", "skew_ps", "sinks_off_tree")}
        if None in values.values():
            continue
        if clocks_ideal:
            printed.append([group, f"{values['sinks']:.0f}", "ideal", "ideal", "ideal",
                            f"{values['sinks_off_tree']:.0f}"])
            continue
        printed.append([group, f"{values['sinks']:.0f}", f"{values['insertion_ps']:.1f}",
                        f"{values['insertion_min_ps']:.1f}", f"{values['skew_ps']:.1f}",
                        f"{values['sinks_off_tree']:.0f}"])
        if values["sinks_off_tree"] > 0:
            check.fail(f"{group}: {values['sinks_off_tree']:.0f} of {values['sinks']:.0f} registers are "
                       "reached with no clock buffer, so no core tree is built there")
        if group == "all":
            check.figure("core_insertion_ss_ps", values["insertion_ps"])
            check.figure("core_skew_hierarchy_ss_ps", values["skew_ps"])
            if values["insertion_ps"] > CORE_INSERTION_PS:
                check.fail(f"core insertion {values['insertion_ps']:.1f} ps at SS, over {CORE_INSERTION_PS:.0f} ps")
            if values["skew_ps"] > CORE_HIERARCHY_SKEW_PS:
                check.fail(f"core skew across the hierarchy {values['skew_ps']:.1f} ps at SS, "
                           f"over {CORE_HIERARCHY_SKEW_PS:.0f} ps")
        elif group.startswith("u_channel"):
            check.figure(f"core_skew_{group}_ss_ps", values["skew_ps"])
            if values["skew_ps"] > CORE_PARTITION_SKEW_PS:
                check.fail(f"core skew in {group} {values['skew_ps']:.1f} ps at SS, "
                           f"over {CORE_PARTITION_SKEW_PS:.0f} ps")
        else:
            check.figure(f"core_skew_{group}_ss_ps", values["skew_ps"])

    print(f"Core clock of {args.level} at SS, from the core_clk port to every register")
    print_table(["group", "sinks", "insertion_ps", "earliest_ps", "skew_ps", "off_tree"], printed)


# ----------------------------------------------------------------------------
# Gray pointer buses
# ----------------------------------------------------------------------------
def gray_buses(args, check):
    rows = tables_by_corner(args.tables, check)
    buses = {(int(row["lane"]), row["bus"]): row for row in rows}
    for lane in range(args.lanes):
        for bus in ("write", "read"):
            if (lane, bus) not in buses:
                check.fail(f"lane {lane}: no {bus} pointer bus measured")

    printed = []
    worst_bit = 0.0
    worst_spread = 0.0
    for (lane, bus), row in sorted(buses.items()):
        path = row["_path"]
        if row.get("bits") == "0":
            check.fail(f"lane {lane}: no register of the {bus} pointer bus found")
            continue
        values = {key: number(row, key, path, check) for key in ("bits", "slowest_ps", "fastest_ps", "spread_ps")}
        if None in values.values():
            continue
        printed.append([lane, bus, f"{values['bits']:.0f}", f"{values['slowest_ps']:.1f}",
                        f"{values['fastest_ps']:.1f}", f"{values['spread_ps']:.1f}", row["slowest_bit"]])
        check.figure(f"lane{lane}_{bus}_gray_spread_ss_ps", values["spread_ps"])
        check.figure(f"lane{lane}_{bus}_gray_slowest_ss_ps", values["slowest_ps"])
        worst_bit = max(worst_bit, values["slowest_ps"])
        worst_spread = max(worst_spread, values["spread_ps"])
        if values["bits"] != args.bits:
            check.fail(f"lane {lane}: {bus} pointer bus has {values['bits']:.0f} bits, {args.bits} expected")
        if values["slowest_ps"] > GRAY_BIT_PS:
            check.fail(f"lane {lane}: {bus} pointer bit {row['slowest_bit']} takes {values['slowest_ps']:.1f} ps, "
                       f"over {GRAY_BIT_PS:.0f} ps")
        if values["spread_ps"] > GRAY_SPREAD_PS:
            check.fail(f"lane {lane}: {bus} pointer bits spread over {values['spread_ps']:.1f} ps, "
                       f"over {GRAY_SPREAD_PS:.0f} ps")

    if ideal(rows):
        check.note("clocks are ideal: the launching flops see ideal clock edges")
    print(f"Gray pointer buses of {args.level} at SS, from the launching clock pin to the first synchronizer stage")
    print_table(["lane", "bus", "bits", "slowest_ps", "fastest_ps", "spread_ps", "slowest_bit"], printed)
    if printed:
        check.figure("largest_gray_bit_ss_ps", worst_bit)
        check.figure("largest_gray_spread_ss_ps", worst_spread)


# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------
def flat_timing(args, check):
    rows = tables_by_corner(args.tables, check)
    seen = {(row["mode"], row["corner"]) for row in rows}
    for mode in ("func", "shift"):
        for corner in ("SS", "FF"):
            if (mode, corner) not in seen:
                check.fail(f"no timing of mode {mode} at {corner}")
    if ideal(rows):
        check.note("clocks are ideal: the slacks leave out the clock trees")

    printed = []
    for row in sorted(rows, key=lambda r: (r["mode"], r["corner"] != "SS")):
        path = row["_path"]
        values = {key: number(row, key, path, check) for key in
                  ("setup_wns_ps", "setup_worst_ps", "setup_tns_ps", "setup_violations",
                   "hold_wns_ps", "hold_worst_ps", "hold_tns_ps", "hold_violations")}
        if None in values.values():
            continue
        mode, corner = row["mode"], row["corner"]
        printed.append([mode, corner, f"{values['setup_worst_ps']:.1f}", f"{values['setup_tns_ps']:.1f}",
                        f"{values['setup_violations']:.0f}", f"{values['hold_worst_ps']:.1f}",
                        f"{values['hold_tns_ps']:.1f}", f"{values['hold_violations']:.0f}"])
        low = f"{mode}_{corner.lower()}"
        for side in ("setup", "hold"):
            check.figure(f"flat_{side}_wns_{low}_ps", values[f"{side}_wns_ps"])
            check.figure(f"flat_{side}_tns_{low}_ps", values[f"{side}_tns_ps"])
            if values[f"{side}_worst_ps"] < 0.0:
                check.fail(f"{side} slack {values[f'{side}_worst_ps']:.1f} ps in mode {mode} at {corner}, "
                           f"{values[f'{side}_violations']:.0f} endpoints negative")

    print(f"Flat timing of {args.level} across the hierarchy")
    print_table(["mode", "corner", "setup_worst_ps", "setup_tns_ps", "setup_fails",
                 "hold_worst_ps", "hold_tns_ps", "hold_fails"], printed)


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------
CHECKS = {
    "lane-window": lane_window,
    "core-clock": core_clock,
    "gray-buses": gray_buses,
    "flat-timing": flat_timing,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("check", choices=sorted(CHECKS))
    parser.add_argument("--name", required=True, help="name of the check and of its figures file")
    parser.add_argument("--level", required=True)
    parser.add_argument("--figures", required=True)
    parser.add_argument("--stage", help="stage of the inputs, recorded with the figures")
    parser.add_argument("--tables", nargs="+", required=True)
    parser.add_argument("--partitions", type=int, default=4, help="partition instances in flat timing")
    parser.add_argument("--lanes", type=int, default=4, help="lanes with Gray pointer buses")
    parser.add_argument("--bits", type=int, default=7, help="bits of each Gray pointer")
    args = parser.parse_args()

    check = Check(args.name, args.figures, args.stage)
    if args.stage == "place":
        check.note("inputs are placed stand-ins, with parasitics estimated from the placement")
    CHECKS[args.check](args, check)
    exit_with(check)


if __name__ == "__main__":
    main()
