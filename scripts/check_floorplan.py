#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py: placed design against the floorplan and scan rules
# ============================================================================
"""Checks a placed DEF against the floorplan and scan rules of its level."""

import argparse
import math
import re
import sys
from collections import defaultdict

# ----------------------------------------------------------------------------
# LEF and DEF reading
# ----------------------------------------------------------------------------


class Macro:
    def __init__(self, name):
        self.name = name
        self.width = 0.0
        self.height = 0.0
        self.kind = ""
        self.pins = {}
        self.directions = {}


def read_lef(paths):
    layers = []
    macros = {}
    for path in paths:
        macro = None
        pin = None
        layer_block = False
        with open(path) as lef:
            for raw in lef:
                line = raw.split("#")[0].strip()
                if not line:
                    continue
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "LAYER" and macro is None and len(words) == 2:
                    layer_block = True
                    current_layer = words[1]
                    continue
                if layer_block and words[0] == "TYPE" and macro is None:
                    if words[1] == "ROUTING":
                        layers.append(current_layer)
                    layer_block = False
                    continue
                if words[0] == "MACRO":
                    macro = Macro(words[1])
                    macros[macro.name] = macro
                elif macro and words[0] == "SIZE":
                    macro.width = float(words[1])
                    macro.height = float(words[3])
                elif macro and words[0] == "CLASS" and pin is None:
                    macro.kind = " ".join(words[1:])
                elif macro and words[0] == "PIN":
                    pin = words[1]
                    macro.pins[pin] = []
                elif macro and pin and words[0] == "DIRECTION":
                    macro.directions[pin] = words[1]
                elif macro and pin and words[0] == "RECT":
                    macro.pins[pin].append(tuple(float(w) for w in words[1:5]))
                elif macro and words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro.name:
                        macro = None
    return layers, macros


class Design:
    def __init__(self):
        self.units = 1000.0
        self.die = (0, 0, 0, 0)
        self.rows = []
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.nets = {}
        self.special_layers = set()
        self.wire_layers = set()


def read_def(path):
    design = Design()
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if units:
        design.units = float(units.group(1))
    scale = design.units
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not die:
        raise ValueError("no DIEAREA")
    design.die = tuple(int(v) / scale for v in die.groups())

    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, orient, count, _, step, _ = match.groups()
        design.rows.append((int(x) / scale, int(y) / scale, (int(x) + int(count) * int(step)) / scale))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if section:
        for entry in section.group(1).split(";"):
            match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
            if not match:
                continue
            name, master, rest = match.groups()
            name = name.replace("\\", "")
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
            if place:
                status, x, y, orient = place.groups()
                design.components[name] = (master, status, int(x) / scale, int(y) / scale, orient)
            else:
                design.components[name] = (master, "UNPLACED", 0.0, 0.0, "N")

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if section:
        for entry in section.group(1).split(";\n"):
            match = re.search(r"-\s+(\S+)\s+\+ NET", entry)
            if not match or "+ SPECIAL" in entry:
                continue
            name = match.group(1).replace("\\", "")
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
            place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", entry)
            if not layer or not place:
                design.pins[name] = None
                continue
            x = int(place.group(2)) / scale
            y = int(place.group(3)) / scale
            design.pins[name] = (layer.group(1), x, y)

    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if section:
        for match in re.finditer(r"- (LAYER (\S+)|PLACEMENT)[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section.group(1)):
            layer = match.group(2) or "PLACEMENT"
            rect = tuple(int(v) / scale for v in match.groups()[2:6])
            design.blockages.append((layer, rect))

    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if section:
        design.special_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+|Pad) ", section.group(1)))

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if section:
        for entry in section.group(1).split(";\n"):
            match = re.search(r"-\s+(\S+)", entry)
            if not match:
                continue
            connections = re.findall(r"\( (\S+) (\S+) \)", entry.split("+ ROUTED")[0])
            design.nets[match.group(1)] = [(inst.replace("\\", ""), pin.replace("\\", "")) for inst, pin in connections]
            design.wire_layers.update(re.findall(r"(?:ROUTED|NEW) (M\d+) ", entry))
    return design


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

def placed_box(macro, x, y, orient):
    if orient in ("W", "E", "FW", "FE"):
        return (x, y, x + macro.height, y + macro.width)
    return (x, y, x + macro.width, y + macro.height)


def transform(macro, point, orient):
    px, py = point
    w, h = macro.width, macro.height
    return {
        "N": (px, py), "S": (w - px, h - py), "FN": (w - px, py), "FS": (px, h - py),
        "W": (h - py, px), "E": (py, w - px), "FW": (py, px), "FE": (h - py, w - px),
    }[orient]


def pin_edge(macro, orient):
    """Side of the placed macro that holds its signal pins."""
    xs, ys = [], []
    for name, rects in macro.pins.items():
        if name in ("VDD", "VSS") or not rects:
            continue
        x1, y1, x2, y2 = rects[0]
        tx, ty = transform(macro, ((x1 + x2) / 2, (y1 + y2) / 2), orient)
        xs.append(tx)
        ys.append(ty)
    box_w = macro.height if orient in ("W", "E", "FW", "FE") else macro.width
    box_h = macro.width if orient in ("W", "E", "FW", "FE") else macro.height
    mean_x = sum(xs) / len(xs)
    mean_y = sum(ys) / len(ys)
    distances = {"west": mean_x, "east": box_w - mean_x, "south": mean_y, "north": box_h - mean_y}
    return min(distances, key=distances.get)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def edge_of(design, x, y):
    llx, lly, urx, ury = design.die
    distances = {"west": abs(x - llx), "east": abs(urx - x), "south": abs(y - lly), "north": abs(ury - y)}
    return min(distances, key=distances.get)


# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
        if match:
            value = match.group(2)
            try:
                settings[match.group(1)] = float(value)
            except ValueError:
                settings[match.group(1)] = value
        match = re.match(r"\s*set\s+(spare_cells)\s+\{([^}]*)\}\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2).split()
    return settings


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.failed = 0

    def result(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failed += 1

    def skip(self, name, reason):
        print(f"SKIP {name}: {reason}")


def cell_boxes(design, macros, want_blocks):
    boxes = {}
    for name, (master, status, x, y, orient) in design.components.items():
        macro = macros.get(master)
        if macro is None:
            continue
        is_block = macro.kind.startswith("BLOCK")
        if is_block == want_blocks:
            boxes[name] = placed_box(macro, x, y, orient)
    return boxes


def check_common(report, design, macros, settings, layers):
    # every component known and placed
    unknown = sorted({c[0] for c in design.components.values() if c[0] not in macros})
    report.result("views", not unknown, f"{len(design.components)} components, "
                  + (f"no LEF for {', '.join(unknown[:5])}" if unknown else "all masters known"))
    unplaced = [n for n, c in design.components.items() if c[1] == "UNPLACED"]
    report.result("placed", not unplaced, f"{len(unplaced)} unplaced components" +
                  (f", such as {unplaced[0]}" if unplaced else ""))

    # macros inside the core area of rows, apart, fixed
    blocks = cell_boxes(design, macros, True)
    llx, lly, urx, ury = design.die
    faults = []
    names = sorted(blocks)
    for i, name in enumerate(names):
        box = blocks[name]
        if box[0] < llx or box[1] < lly or box[2] > urx or box[3] > ury:
            faults.append(f"{name} leaves the die")
        if design.components[name][1] not in ("FIXED", "FIRM"):
            faults.append(f"{name} is not fixed")
        for other in names[i + 1:]:
            if overlap(box, blocks[other]):
                faults.append(f"{name} overlaps {other}")
    report.result("macro placement", not faults, "; ".join(faults[:5]) or f"{len(blocks)} macros legal")

    # keep-outs: no standard cell and no row within the halo of a macro
    halo = settings.get("macro_halo", 0.0)
    cells = cell_boxes(design, macros, False)
    intruders = []
    for name, box in cells.items():
        for block, block_box in blocks.items():
            if overlap(box, grow(block_box, halo - 0.001)):
                intruders.append(f"{name} in the keep-out of {block}")
                break
    report.result("keep-outs", not intruders,
                  f"{len(intruders)} cells within {halo} um of a macro" + (f", such as {intruders[0]}" if intruders else ""))

    short_rows = []
    row_height = 0.27
    for x1, y, x2 in design.rows:
        row_box = (x1, y, x2, y + row_height)
        for block, block_box in blocks.items():
            if overlap(row_box, grow(block_box, halo - 0.001)):
                short_rows.append(f"row at y {y:.2f} under {block}")
                break
        if x2 - x1 < settings.get("min_row_width", 0.0) - 0.001:
            touches = any(abs(x1 - (b[2] + halo)) < 0.5 or abs(x2 - (b[0] - halo)) < 0.5 for b in blocks.values())
            if touches:
                short_rows.append(f"row piece of {x2 - x1:.2f} um at y {y:.2f} beside a macro")
    report.result("rows beside macros", not short_rows,
                  f"{len(short_rows)} faults" + (f", such as {short_rows[0]}" if short_rows else
                                                 f"; pieces at least {settings.get('min_row_width', 0):.0f} um or none"))

    # taps in every row piece
    taps = defaultdict(list)
    for name, (master, status, x, y, orient) in design.components.items():
        if master.startswith("TAPCELL"):
            taps[round(y, 3)].append(x)
    untapped = [r for r in design.rows if not any(r[0] - 0.001 <= x <= r[2] for x in taps.get(round(r[1], 3), []))]
    report.result("taps", not untapped and bool(taps),
                  f"{len(untapped)} of {len(design.rows)} row pieces without a tap")

    # routing layers
    top_signal = str(settings.get("signal_layers", "")).split("-")[-1]
    top_supply = str(settings.get("supply_top_layer", top_signal))
    if top_signal not in layers or top_supply not in layers:
        report.result("routing layers", False, f"settings name layers {top_signal} and {top_supply} that the LEF lacks")
    else:
        def above(layer, limit):
            return layer in layers and layers.index(layer) > layers.index(limit)
        high_wires = sorted(l for l in design.wire_layers if above(l, top_signal))
        high_supply = sorted(l for l in design.special_layers if above(l, top_supply))
        high_pins = sorted({p[0] for p in design.pins.values() if p and above(p[0], top_signal)})
        faults = high_wires + high_supply + high_pins
        report.result("routing layers", not faults,
                      f"signal wires and pins up to {top_signal}, supply up to {top_supply}"
                      + (f"; above them: {', '.join(faults)}" if faults else ""))

    # pins apart from each other along every edge
    by_edge = defaultdict(list)
    for name, pin in design.pins.items():
        if pin:
            edge = edge_of(design, pin[1], pin[2])
            by_edge[(edge, pin[0])].append((pin[1] if edge in ("north", "south") else pin[2], name))
    least = settings.get("min_pin_spacing", 0.096)
    crowded = []
    for (edge, layer), entries in by_edge.items():
        entries.sort()
        for (a, first), (b, second) in zip(entries, entries[1:]):
            if b - a < least - 0.001:
                crowded.append(f"{first} and {second} {b - a:.3f} um apart on the {edge} edge")
    report.result("pin spacing", not crowded, f"{len(crowded)} pairs closer than {least} um"
                  + (f", such as {crowded[0]}" if crowded else ""))

    # utilization of the core by cells and macros
    core = (min(r[0] for r in design.rows), min(r[1] for r in design.rows),
            max(r[2] for r in design.rows), max(r[1] for r in design.rows) + row_height) if design.rows else design.die
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = sum((b[2] - b[0]) * (b[3] - b[1]) for b in cells.values()) + \
        sum((b[2] - b[0]) * (b[3] - b[1]) for b in blocks.values())
    utilization = 100.0 * used / core_area if core_area else 0.0
    highest = settings.get("max_placed_utilization", 70.0)
    target = settings.get("target_utilization")
    if isinstance(target, float):
        lowest = 100.0 * target - 5.0
        report.result("utilization", lowest <= utilization <= highest,
                      f"{utilization:.1f}% placed, from a start of {100 * target:.0f}% (allowed {lowest:.0f} to {highest:.0f}%)")
    else:
        report.result("utilization", utilization <= highest, f"{utilization:.1f}% placed (at most {highest:.0f}%)")
    return blocks, cells


def pin_net_map(design):
    pin_nets = defaultdict(dict)
    for net, connections in design.nets.items():
        for inst, pin in connections:
            pin_nets[inst][pin] = net
    return pin_nets


def follow_to_register(design, pin_nets, net_name, depth=4):
    """Registers reached from a net through buffers and inverters."""
    found = []
    seen = set()
    frontier = [net_name]
    for _ in range(depth):
        next_frontier = []
        for net in frontier:
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in design.nets.get(net, []):
                if inst == "PIN" or inst not in design.components:
                    continue
                master = design.components[inst][0]
                if re.match(r"(DFF|SDF)", master):
                    found.append(inst)
                elif re.match(r"(BUF|INV|HB)", master):
                    for other_pin, other_net in pin_nets[inst].items():
                        if other_pin != pin and other_net not in ("VDD", "VSS"):
                            next_frontier.append(other_net)
        frontier = next_frontier
    return found


def port_nets(design):
    nets = {}
    for net, connections in design.nets.items():
        for inst, pin in connections:
            if inst == "PIN":
                nets[pin] = net
    return nets


def check_port_registers(report, design, macros, ports, reach, cells):
    far = []
    measured = 0
    pin_nets = pin_net_map(design)
    nets = port_nets(design)
    for port in ports:
        pin = design.pins.get(port)
        net = nets.get(port)
        if not pin or not net:
            continue
        registers = follow_to_register(design, pin_nets, net)
        if not registers:
            continue
        measured += 1
        nearest = min(math.hypot((cells[r][0] + cells[r][2]) / 2 - pin[1], (cells[r][1] + cells[r][3]) / 2 - pin[2])
                      for r in registers if r in cells)
        if nearest > reach:
            far.append(f"{port} {nearest:.1f} um")
    report.result("port registers", not far and measured > 0,
                  f"{measured} ports measured, {len(far)} with no register within {reach:.0f} um"
                  + (f": {', '.join(far[:6])}" if far else ""))


def check_scan(report, design, macros):
    scan_flops = [n for n, c in design.components.items() if c[0].startswith("SDFH")]
    if not scan_flops:
        report.result("scan flops", False, "no SDFH flops: the scan swap has not run")
        return
    pin_nets = pin_net_map(design)
    stitched = [f for f in scan_flops if "SI" in pin_nets[f]]
    no_enable = [f for f in scan_flops if "SE" not in pin_nets[f]]
    report.result("scan enable", not no_enable, f"{len(scan_flops)} scan flops, {len(no_enable)} without SE")
    if not stitched:
        report.skip("scan chains", f"none of the {len(scan_flops)} scan flops has SI connected yet: chains are stitched after placement")
        return
    # each SI net must be driven by one scan flop's QN, a lockup latch or a scan input
    drivers = {}
    for net, connections in design.nets.items():
        for inst, pin in connections:
            if pin == "QN" or (inst == "PIN" and pin.startswith("scan_in")) or pin == "Q":
                drivers[net] = (inst, pin)
    faults = [f for f in stitched if pin_nets[f]["SI"] not in drivers]
    unstitched = len(scan_flops) - len(stitched)
    report.result("scan chains", not faults and unstitched == 0,
                  f"{len(stitched)} of {len(scan_flops)} scan flops stitched, {len(faults)} SI pins with no chain driver")


# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
SPARE_NAME = re.compile(r"^spare_(\d+)_([A-Za-z0-9]+?)(?:_(\d+))?$")
NOT_LOGIC = re.compile(r"^(TAPCELL|FILLER|DECAP)")
TIE = re.compile(r"^TIE(LO|HI)x")


def pin_direction(macros, master, pin):
    macro = macros.get(master)
    return macro.directions.get(pin, "") if macro else ""


def pins_of(design, macros, inst, direction):
    macro = macros.get(design.components[inst][0])
    return [pin for pin, kind in macro.directions.items() if kind == direction] if macro else []


def check_spares(report, design, macros, settings, cells):
    expected = settings.get("spare_group_count")
    spares = sorted(n for n in design.components if n.startswith("spare_"))
    if not isinstance(expected, float) and not spares:
        report.skip("spare cells", "the settings give no spare groups")
        return
    pin_nets = pin_net_map(design)

    # nets driven by a tie cell, and loads on every net
    tie_nets = set()
    loads = defaultdict(int)
    for net, connections in design.nets.items():
        for inst, pin in connections:
            if inst == "PIN":
                loads[net] += 1
                continue
            master = design.components.get(inst, ("",))[0]
            if TIE.match(master):
                tie_nets.add(net)
            elif pin_direction(macros, master, pin) != "OUTPUT":
                loads[net] += 1

    # groups and their cells
    groups = defaultdict(list)
    bad_names = []
    for name in spares:
        match = SPARE_NAME.match(name)
        if not match:
            bad_names.append(name)
            continue
        groups[int(match.group(1))].append(name)
    wanted = sorted(settings.get("spare_cells", []) + [str(settings.get("spare_tie_cell", "TIELOx1"))])
    faults = []
    for group, names in sorted(groups.items()):
        held = sorted(re.sub(r"_ASAP7_75t_\w+$", "", design.components[n][0]) for n in names)
        if wanted and held != wanted:
            faults.append(f"group {group} holds {' '.join(held)}")
    if isinstance(expected, float) and len(groups) != int(expected):
        faults.insert(0, f"{len(groups)} groups placed, the settings give {int(expected)}")
    report.result("spare groups", not faults,
                  "; ".join(faults[:4]) or f"{len(groups)} groups of {len(wanted)} cells, {len(spares)} spare cells")

    # cells that drive nothing and whose inputs are all tied are spares by
    # function, and must be named as such
    unnamed = []
    for name, component in design.components.items():
        master = component[0]
        if name.startswith("spare_") or NOT_LOGIC.match(master) or TIE.match(master) or master not in macros:
            continue
        if macros[master].kind.startswith("BLOCK"):
            continue
        ins = pins_of(design, macros, name, "INPUT")
        outs = pins_of(design, macros, name, "OUTPUT")
        if ins and outs and all(pin_nets[name].get(p) in tie_nets for p in ins) and \
                all(loads.get(pin_nets[name].get(p), 0) == 0 for p in outs):
            unnamed.append(name)
    faults = [f"{n} is not named spare_<group>_<cell>" for n in bad_names] + \
        [f"{n} drives nothing from tied inputs but is not named spare_" for n in unnamed]
    report.result("spare names", not faults, "; ".join(faults[:4]) or
                  f"all {len(spares)} named spare_<group>_<cell>, and no other cell with tied inputs and no load")

    # gates: inputs tied, outputs open
    faults = []
    for name in spares:
        master = design.components[name][0]
        if master.startswith("SDF") or TIE.match(master):
            continue
        nets = pin_nets[name]
        untied = [p for p in pins_of(design, macros, name, "INPUT") if nets.get(p) not in tie_nets]
        driving = [p for p in pins_of(design, macros, name, "OUTPUT") if loads.get(nets.get(p), 0) > 0]
        if untied:
            faults.append(f"{name} has {', '.join(untied)} not tied")
        if driving:
            faults.append(f"{name} drives a load from {', '.join(driving)}")
    gates = [n for n in spares if not design.components[n][0].startswith("SDF") and not TIE.match(design.components[n][0])]
    report.result("spare gates", not faults, "; ".join(faults[:4]) or f"{len(gates)} gates, inputs tied and outputs open")

    # flops: scan enable, data tied, clock on a clock net
    def on_clock_net(name, net):
        for inst, pin in design.nets.get(net, []):
            if inst == "PIN" and "clk" in pin:
                return True
            if inst != name and not inst.startswith("spare_") and pin in ("CLK", "GCLK"):
                return True
        return False

    flops = [n for n in spares if design.components[n][0].startswith("SDF")]
    no_enable = [n for n in flops if pin_nets[n].get("SE") is None or pin_nets[n].get("SE") in tie_nets]
    untied = [n for n in flops if pin_nets[n].get("D") not in tie_nets]
    unclocked = [n for n in flops if not on_clock_net(n, pin_nets[n].get("CLK"))]
    faults = len(no_enable) + len(untied) + len(unclocked)
    names = (no_enable + untied + unclocked)[:3]
    report.result("spare flops", faults == 0 and len(flops) > 0,
                  f"{len(flops)} spare flops, {len(no_enable)} without scan enable, {len(untied)} with D not tied, "
                  f"{len(unclocked)} with CLK on no clock net" + (f", such as {', '.join(names)}" if names else ""))

    # every logic cell near a group
    reach = settings.get("spare_reach")
    centres = []
    for names in groups.values():
        boxes = [cells[n] for n in names if n in cells]
        if boxes:
            centres.append((sum((b[0] + b[2]) / 2 for b in boxes) / len(boxes),
                            sum((b[1] + b[3]) / 2 for b in boxes) / len(boxes)))
    if not isinstance(reach, float):
        report.skip("spare reach", "the settings give no spare_reach")
        return
    farthest = 0.0
    farthest_cell = ""
    for name, box in cells.items():
        if name.startswith("spare_") or NOT_LOGIC.match(design.components[name][0]):
            continue
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        nearest = min((math.hypot(x - cx, y - cy) for cx, cy in centres), default=math.inf)
        if nearest > farthest:
            farthest, farthest_cell = nearest, name
    report.result("spare reach", farthest <= reach,
                  f"every logic cell within {farthest:.1f} um of a spare group (at most {reach:.0f} um)"
                  + (f", farthest {farthest_cell}" if farthest > reach else ""))


def check_partition(report, design, macros, settings, blocks, cells):
    llx, lly, urx, ury = design.die
    width, height = urx - llx, ury - lly
    aspect = settings.get("aspect_ratio", 2.0)
    report.result("outline", abs(width / height - aspect) < 0.05 * aspect,
                  f"{width:.2f} x {height:.2f} um, ratio {width / height:.2f} against {aspect:.1f}")

    core_left = min(r[0] for r in design.rows)
    core_right = max(r[2] for r in design.rows)
    quarter = (core_right - core_left) / 4.0

    # lane pins in their quarter of the south edge, clock at the group centre
    faults = []
    for lane in range(4):
        names = [n for n in design.pins if re.match(rf"lane{lane}_", n)]
        if not names:
            faults.append(f"lane {lane} has no pins")
            continue
        low, high = core_left + lane * quarter, core_left + (lane + 1) * quarter
        for name in names:
            pin = design.pins[name]
            if pin is None or edge_of(design, pin[1], pin[2]) != "south" or not low <= pin[1] <= high:
                faults.append(f"{name} off the south edge of quarter {lane}")
        xs = [design.pins[n][1] for n in names if design.pins[n]]
        clock = design.pins.get(f"lane{lane}_clk")
        if clock and xs and abs(clock[1] - (min(xs) + max(xs)) / 2) > 1.0:
            faults.append(f"lane{lane}_clk {abs(clock[1] - (min(xs) + max(xs)) / 2):.1f} um off its group centre")
    north_ports = [n for n in design.pins if re.match(r"(core_clk|core_rst_n|wr_|slot_|cfg_seed)", n)]
    for name in north_ports:
        pin = design.pins[name]
        if pin is None or edge_of(design, pin[1], pin[2]) != "north":
            faults.append(f"{name} off the north edge")
    clock = design.pins.get("core_clk")
    if clock and abs(clock[1] - (llx + urx) / 2) > 0.01 * width:
        faults.append(f"core_clk {clock[1] - (llx + urx) / 2:.1f} um off the north centre")
    for name in [n for n in design.pins if re.match(r"(scan_|test_mode)", n)]:
        pin = design.pins[name]
        if pin is None or edge_of(design, pin[1], pin[2]) != "west":
            faults.append(f"{name} off the west edge")
    report.result("pin sides", not faults, "; ".join(faults[:6]) or
                  "lanes south in their quarters with the clock at the centre, core ports north, test west")

    # FIFO macros: one a lane in its quarter, pin edge towards the quarter's middle
    faults = []
    fifo = [n for n, c in design.components.items() if c[0] == "fakeregfile_64x64"]
    if len(fifo) != 4:
        faults.append(f"{len(fifo)} FIFO macros, not 4")
    for name in fifo:
        match = re.search(r"lane[^0-9/.]*([0-3])", name)
        if not match:
            faults.append(f"{name} names no lane")
            continue
        lane = int(match.group(1))
        master, status, x, y, orient = design.components[name]
        box = blocks[name]
        middle = core_left + (lane + 0.5) * quarter
        side = pin_edge(macros[master], orient)
        wanted = "west" if (box[0] + box[2]) / 2 > middle else "east"
        if side != wanted:
            faults.append(f"{name} ({orient}) has its pins {side}, away from the lane logic")
        if not core_left + lane * quarter - quarter / 2 <= (box[0] + box[2]) / 2 <= core_left + (lane + 1) * quarter + quarter / 2:
            faults.append(f"{name} stands outside lane {lane}")
    report.result("macro orientation", not faults, "; ".join(faults[:4]) or
                  "each FIFO macro in its lane, pin edge towards the lane logic")

    # M6 bands
    bands = [r for layer, r in design.blockages if layer == "M6" and r[2] - r[0] >= 0.99 * width]
    share = sum(r[3] - r[1] for r in bands) / height
    wanted = settings.get("m6_band_share", 1.0 / 3.0)
    if isinstance(wanted, str):
        wanted = 1.0 / 3.0
    report.result("M6 bands", len(bands) >= 1 and share >= wanted - 0.01,
                  f"{len(bands)} bands across the partition, {100 * share:.1f}% of M6 kept free (at least {100 * wanted:.1f}%)")

    ports = [n for n in design.pins if re.match(r"(lane\d_(data|valid|first|last|credit)|wr_|slot_|cfg_seed)", n)]
    check_port_registers(report, design, macros, ports, settings.get("port_register_reach", 20.0), cells)


def check_top(report, design, macros, settings, blocks, cells):
    llx, lly, urx, ury = design.die
    width = urx - llx
    partitions = sorted((n for n, c in design.components.items() if re.fullmatch(r"u_channel\d", n)),
                        key=lambda n: int(n[-1]))
    faults = []
    if len(partitions) != 4:
        faults.append(f"{len(partitions)} partitions, not 4")
    for index, name in enumerate(partitions):
        box = blocks.get(name)
        if box is None:
            faults.append(f"{name} is not a block")
            continue
        if box[1] - lly > settings.get("core_margin", 2.2) + settings.get("partition_south_gap", 0.0) + 1.5:
            faults.append(f"{name} is not on the south edge")
        if design.components[name][4] != "N":
            faults.append(f"{name} is turned ({design.components[name][4]})")
        if index and box[0] - blocks[partitions[index - 1]][2] > settings.get("partition_channel", 12.0) + 0.01:
            faults.append(f"channel before {name} is {box[0] - blocks[partitions[index - 1]][2]:.2f} um")
    report.result("partitions", not faults, "; ".join(faults[:4]) or "four in order on the south edge, channels within limit")

    # lane pins under their partition, in lane order
    faults = []
    for lane in range(16):
        names = [n for n in design.pins if re.match(rf"lane{lane}_", n)]
        partition = blocks.get(f"u_channel{lane // 4}")
        for name in names:
            pin = design.pins[name]
            if pin is None or edge_of(design, pin[1], pin[2]) != "south" or \
                    (partition and not partition[0] <= pin[1] <= partition[2]):
                faults.append(f"{name} not under u_channel{lane // 4}")
    centres = []
    for lane in range(16):
        xs = [design.pins[n][1] for n in design.pins if re.match(rf"lane{lane}_", n) and design.pins[n]]
        centres.append(sum(xs) / len(xs) if xs else 0)
    if centres != sorted(centres):
        faults.append("lane groups out of order from west to east")
    for name in [n for n in design.pins if re.match(r"(cmd_|sts_|m_axis_|core_clk|core_rst_n)", n)]:
        pin = design.pins[name]
        if pin is None or edge_of(design, pin[1], pin[2]) != "north":
            faults.append(f"{name} off the north edge")
    clock = design.pins.get("core_clk")
    if clock and abs(clock[1] - (llx + urx) / 2) > 0.01 * width:
        faults.append("core_clk off the north centre")
    for name in [n for n in design.pins if re.match(r"(scan_|test_mode)", n)]:
        pin = design.pins[name]
        if pin is None or edge_of(design, pin[1], pin[2]) != "west":
            faults.append(f"{name} off the west edge")
    report.result("pin sides", not faults, "; ".join(faults[:6]) or
                  "lanes south under their partitions in order, streams north, test west")

    # banks in pairs, pin edges facing each other
    faults = []
    banks = sorted((n for n, c in design.components.items() if c[0] == "fakeram_256x128"), key=lambda n: blocks[n][0])
    if len(banks) < 8 or len(banks) % 2:
        faults.append(f"{len(banks)} banks")
    for west, east in zip(banks[0::2], banks[1::2]):
        west_side = pin_edge(macros["fakeram_256x128"], design.components[west][4])
        east_side = pin_edge(macros["fakeram_256x128"], design.components[east][4])
        if west_side != "east" or east_side != "west":
            faults.append(f"{west} and {east} face {west_side} and {east_side}")
        if blocks[west][3] < blocks[partitions[0]][3] if partitions else False:
            faults.append(f"{west} is not behind the partitions")
    report.result("macro orientation", not faults, "; ".join(faults[:4]) or
                  f"{len(banks)} banks in {len(banks) // 2} mirrored pairs, pin edges facing the crossbar between them")
    report.skip("port registers", "the top's registers at partition pins are held by timing; the write port "
                "is the listed exception, with its top-side registers at the source queue and the allocator")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=["sre_channel", "sre_top"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", required=True)
    args = parser.parse_args()

    layers, macros = read_lef(args.lef)
    design = read_def(args.def_file)
    settings = read_settings(args.settings)
    report = Report()

    print(f"Floorplan check of {args.level}: {args.def_file}")
    blocks, cells = check_common(report, design, macros, settings, layers)
    if args.level == "sre_channel":
        check_partition(report, design, macros, settings, blocks, cells)
    else:
        check_top(report, design, macros, settings, blocks, cells)
    check_scan(report, design, macros)
    check_spares(report, design, macros, settings, cells)

    print(f"{report.failed} checks failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
