#!/usr/bin/env python3
# ============================================================================
# integration_tables.py: outline and pin tables of the integration notes
# ============================================================================
"""Prints the placement, pin, supply pin, M6 band and scan chain tables of
the integration notes as reStructuredText, read from the routed DEF and the
stitch list of both levels and the partition's abstract. The notes carry
its output, so run it again after a new layout and paste the tables."""

import argparse
import re
import sys
from collections import defaultdict

PARTITION_MASTER = "sre_channel"
MACRO_MASTERS = ("sre_channel", "fakeram_256x128", "fakeregfile_64x64")
BAND_LAYER = "M6"

TOP_GROUPS = [
    ("Lane {0}", re.compile(r"^lane(?P<index>\d+)_")),
    ("Command", re.compile(r"^cmd_")),
    ("Status", re.compile(r"^sts_")),
    ("Core reset", re.compile(r"^core_rst_n$")),
    ("Core clock", re.compile(r"^core_clk$")),
    ("Drain", re.compile(r"^m_axis_")),
    ("Test", re.compile(r"^(scan_|test_mode$)")),
]

PARTITION_GROUPS = [
    ("Lane {0}", re.compile(r"^lane(?P<index>\d+)_")),
    ("Core reset", re.compile(r"^core_rst_n$")),
    ("Slot state, seed", re.compile(r"^(slot_|cfg_seed)")),
    ("Core clock", re.compile(r"^core_clk$")),
    ("Write port, credit", re.compile(r"^wr_")),
    ("Test", re.compile(r"^(scan_|test_mode$)")),
]

EDGE_ORDER = {"south": 0, "north": 1, "west": 2, "east": 3}


# ----------------------------------------------------------------------------
# DEF and LEF reading
# ----------------------------------------------------------------------------
class Layout:
    def __init__(self, path):
        self.path = path
        self.dbu = 1000
        self.die = None
        self.pins = []
        self.components = []
        self.tracks = {}
        self.wires = []
        self.read()

    def read(self):
        section = None
        pin = None
        with open(self.path) as source:
            for line in source:
                text = line.strip()
                if text.startswith("UNITS DISTANCE MICRONS"):
                    self.dbu = int(text.split()[3])
                elif text.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", text)]
                    self.die = (numbers[2] / self.dbu, numbers[3] / self.dbu)
                elif text.startswith("TRACKS"):
                    self.read_tracks(text)
                elif re.match(r"^(PINS|COMPONENTS|NETS) ", text):
                    section = text.split()[0]
                elif text.startswith("END "):
                    section = None
                elif section == "PINS":
                    pin = self.read_pin_line(text, pin)
                elif section == "COMPONENTS":
                    self.read_component(text)
                elif section == "NETS":
                    self.read_wire(text)
        if self.die is None or not self.pins:
            raise ValueError(f"{self.path}: no DIEAREA or no PINS")

    def read_tracks(self, text):
        match = re.match(r"TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text)
        if match:
            axis, start, count, step, layer = match.groups()
            self.tracks[(layer, axis)] = (int(start) / self.dbu, int(count), int(step) / self.dbu)

    def read_pin_line(self, text, pin):
        match = re.match(r"- (\S+) \+ NET \S+", text)
        if match:
            pin = {"name": match.group(1), "use": "SIGNAL", "shapes": [], "at": None}
            self.pins.append(pin)
        if pin is None:
            return pin
        use = re.search(r"\+ USE (\w+)", text)
        if use:
            pin["use"] = use.group(1)
        shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        if shape:
            box = tuple(int(value) / self.dbu for value in shape.groups()[1:])
            pin["shapes"].append((shape.group(1), box))
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", text)
        if place:
            pin["at"] = (int(place.group(1)) / self.dbu, int(place.group(2)) / self.dbu)
        return pin

    def read_component(self, text):
        match = re.match(r"- (\S+) (\S+) .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", text)
        if match and match.group(2) in MACRO_MASTERS:
            name, master, x, y, orientation = match.groups()
            self.components.append({"name": name.replace("\\", ""), "master": master,
                                    "at": (int(x) / self.dbu, int(y) / self.dbu),
                                    "orientation": orientation})

    def read_wire(self, text):
        # horizontal M6 segments only, for the top's use of the bands
        match = re.search(r"(?:ROUTED|NEW) " + BAND_LAYER + r" (.*)", text)
        if not match:
            return
        points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", match.group(1))
        previous = None
        for x, y in points:
            if previous is None:
                previous = (int(x), int(y))
                continue
            current = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
            if current[1] == previous[1] and current[0] != previous[0]:
                low, high = sorted((current[0], previous[0]))
                self.wires.append((low / self.dbu, high / self.dbu, current[1] / self.dbu))
            previous = current

    def edge_of(self, x, y):
        width, height = self.die
        distances = {"west": x, "east": width - x, "south": y, "north": height - y}
        return min(distances, key=distances.get)


def read_obstructions(path, macro, layer):
    """Obstruction rectangles of one layer of a LEF macro."""
    boxes = []
    in_macro = in_obs = False
    current = None
    with open(path) as source:
        for line in source:
            text = line.strip()
            if text == f"MACRO {macro}":
                in_macro = True
            elif in_macro and text == "OBS":
                in_obs = True
            elif in_obs and text.startswith("END"):
                break
            elif in_obs and text.startswith("LAYER"):
                current = text.split()[1]
            elif in_obs and current == layer and text.startswith("RECT"):
                boxes.append(tuple(float(value) for value in text.split()[1:5]))
    if not boxes:
        raise ValueError(f"{path}: no {layer} obstruction in {macro}")
    return boxes


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def number(value):
    return f"{value:,.3f}"


def pin_rows(layout, groups):
    grouped = defaultdict(list)
    for pin in layout.pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["at"] is None or not pin["shapes"]:
            raise ValueError(f"{layout.path}: pin {pin['name']} has no placement")
        for label, pattern in groups:
            match = pattern.match(pin["name"])
            if match:
                grouped[label.format(match.groupdict().get("index"))].append(pin)
                break
        else:
            raise ValueError(f"{layout.path}: pin {pin['name']} belongs to no group")

    rows = []
    for key, pins in grouped.items():
        edges = {layout.edge_of(*pin["at"]) for pin in pins}
        layers = {pin["shapes"][0][0] for pin in pins}
        if len(edges) != 1 or len(layers) != 1:
            raise ValueError(f"{layout.path}: group {key} spans {edges} on {layers}")
        edge = edges.pop()
        along = 1 if edge in ("west", "east") else 0
        places = sorted(pin["at"][along] for pin in pins)
        steps = [round(high - low, 3) for low, high in zip(places, places[1:])]
        pitch = number(min(steps)) if steps else "-"
        clocks = [pin for pin in pins if pin["name"].endswith("_clk") and pin["name"].startswith("lane")]
        note = f"clock at {number(clocks[0]['at'][along])}" if clocks else ""
        rows.append(((EDGE_ORDER[edge], places[0]),
                     [key, len(pins), edge, layers.pop(), number(places[0]), number(places[-1]), pitch, note]))
    return [row for _, row in sorted(rows)]


def supply_rows(layout, level):
    """One row for each level: strap layer, count per net, width and the
    pitch between straps of one net."""
    nets = {}
    for pin in layout.pins:
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        layers = {shape[0] for shape in pin["shapes"]}
        if len(layers) != 1:
            raise ValueError(f"{layout.path}: supply {pin['name']} on {layers}")
        boxes = [shape[1] for shape in pin["shapes"]]
        upright = boxes[0][3] - boxes[0][1] > boxes[0][2] - boxes[0][0]
        centres = sorted(round((box[0] + box[2]) / 2 if upright else (box[1] + box[3]) / 2, 3) for box in boxes)
        widths = {round(min(box[2] - box[0], box[3] - box[1]), 3) for box in boxes}
        pitch = min(high - low for low, high in zip(centres, centres[1:]))
        nets[pin["name"]] = (layers.pop(), len(boxes), "upright" if upright else "level",
                             ", ".join(number(width) for width in sorted(widths)), number(pitch))
    if len(set(nets.values())) != 1:
        raise ValueError(f"{layout.path}: supply nets differ in their straps: {nets}")
    layer, count, direction, width, pitch = next(iter(nets.values()))
    return [[level, ", ".join(sorted(nets)), layer, count, direction, width, pitch]]


def placement_rows(layout):
    rows = []
    for component in sorted(layout.components, key=lambda c: (c["master"] != PARTITION_MASTER, c["at"][0], c["at"][1])):
        x, y = component["at"]
        rows.append([component["name"], component["master"], number(x), number(y), component["orientation"]])
    return rows


def band_rows(top, partition, lef_path):
    obstructed = sorted(read_obstructions(lef_path, PARTITION_MASTER, BAND_LAYER), key=lambda box: box[1])
    height = partition.die[1]
    open_bands = []
    floor = 0.0
    for box in obstructed:
        if box[1] > floor:
            open_bands.append((floor, box[1]))
        floor = max(floor, box[3])
    if floor < height:
        open_bands.append((floor, height))

    start, count, step = partition.tracks[(BAND_LAYER, "Y")]
    positions = [start + index * step for index in range(count)]
    partitions = [c for c in top.components if c["master"] == PARTITION_MASTER]
    width = partition.die[0]

    rows = []
    total_tracks = 0
    for low, high in open_bands:
        tracks = sum(1 for y in positions if low <= y <= high)
        total_tracks += tracks
        used = 0.0
        for component in partitions:
            origin_x, origin_y = component["at"]
            for wire_low, wire_high, y in top.wires:
                if origin_y + low <= y <= origin_y + high:
                    overlap = min(wire_high, origin_x + width) - max(wire_low, origin_x)
                    if overlap > 0:
                        used += overlap
        offered = tracks * width * len(partitions)
        origin_y = partitions[0]["at"][1] if partitions else 0.0
        rows.append([f"{number(low)} to {number(high)}", f"{number(origin_y + low)} to {number(origin_y + high)}",
                     tracks, f"{used:,.0f}", f"{100.0 * used / offered:.1f}%"])
    share = f"{total_tracks} of {count} tracks ({100.0 * total_tracks / count:.1f}%)"
    return rows, share


def read_chains(path):
    """Flops, spare flops among them, and lockup latches of each chain in a
    stitch list."""
    chains = defaultdict(lambda: {"flops": 0, "spares": 0, "latches": 0, "lanes": []})
    with open(path) as source:
        for line in source:
            words = line.split()
            if len(words) != 2:
                raise ValueError(f"{path}: unreadable line {line.strip()!r}")
            index, name = int(words[0]), words[1].replace("\\", "")
            chain = chains[index]
            if re.match(r"^scan_(in|out)\[", name):
                continue
            if name.startswith("scan_lockup_"):
                chain["latches"] += 1
                continue
            chain["flops"] += 1
            if name.startswith("spare_"):
                chain["spares"] += 1
            lane = re.match(r"^u_lane(\d+)\.", name)
            if lane and int(lane.group(1)) not in chain["lanes"]:
                chain["lanes"].append(int(lane.group(1)))
    if not chains:
        raise ValueError(f"{path}: no chain")
    return chains


def chain_rows(top_path, partition_path):
    rows = []
    partition = read_chains(partition_path)
    for index, chain in sorted(partition.items()):
        top_chains = ", ".join(str(2 * p + index) for p in range(4))
        lanes = " ".join(str(lane) for lane in chain["lanes"]) if chain["latches"] else "-"
        rows.append([f"partition {index}", top_chains, f"{chain['flops']:,}", chain["spares"], chain["latches"], lanes,
                     "yes" if chain["flops"] % 2 else "no"])
    top = read_chains(top_path)
    for index, chain in sorted(top.items()):
        rows.append([f"top {index}", str(index), f"{chain['flops']:,}", chain["spares"], chain["latches"], "-",
                     "yes" if chain["flops"] % 2 else "no"])
    total = 4 * sum(chain["flops"] for chain in partition.values()) + sum(chain["flops"] for chain in top.values())
    return rows, total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-def", default="build/sre_top/final.def")
    parser.add_argument("--partition-def", default="build/sre_channel/final.def")
    parser.add_argument("--partition-lef", default="build/sre_channel/abstract/sre_channel.lef")
    parser.add_argument("--top-chains", default="build/sre_top/stitch/chains.txt")
    parser.add_argument("--partition-chains", default="build/sre_channel/stitch/chains.txt")
    args = parser.parse_args()

    try:
        top = Layout(args.top_def)
        partition = Layout(args.partition_def)
        bands, share = band_rows(top, partition, args.partition_lef)
        chains, scan_flops = chain_rows(args.top_chains, args.partition_chains)

        print(f"Die: top {number(top.die[0])} x {number(top.die[1])}, "
              f"partition {number(partition.die[0])} x {number(partition.die[1])}\n")
        print(table(["Instance", "Master", "x (um)", "y (um)", "Orientation"], placement_rows(top)))
        print()
        print(table(["Pins", "Count", "Edge", "Layer", "From (um)", "To (um)", "Pitch (um)", "Note"],
                    pin_rows(top, TOP_GROUPS)))
        print()
        print(table(["Pins", "Count", "Edge", "Layer", "From (um)", "To (um)", "Pitch (um)", "Note"],
                    pin_rows(partition, PARTITION_GROUPS)))
        print()
        print(table(["Level", "Nets", "Layer", "Straps per net", "Direction", "Width (um)", "Least pitch (um)"],
                    supply_rows(top, "top") + supply_rows(partition, "partition")))
        print()
        print(f"Open {BAND_LAYER} bands: {share}")
        print(table(["Partition y (um)", "Top y (um)", "Tracks", f"Top {BAND_LAYER} wire (um)", "Track use"], bands))
        print()
        print(f"Scan flops at the top: {scan_flops:,}")
        print(table(["Stitch list chain", "Top chains", "Flops", "Spare flops", "Lockup latches", "Lanes in order",
                     "Inverted"], chains))
    except (OSError, ValueError, KeyError) as error:
        print(f"integration_tables: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
