#!/usr/bin/env python3
# ============================================================================
# integration_tables.py: tables of the integration notes
# ============================================================================
"""Prints the placement, pin, supply pin, M6 band, scan chain, clock gate
and spare group tables of the integration notes as reStructuredText, read
from the routed DEF, the stitch list and the clock gate report of both
levels and the partition's abstract. The notes carry its output, so run it
again after a new layout and paste the tables."""

import argparse
import re
import sys
from collections import Counter, defaultdict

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

SPARE_NAME = re.compile(r"^spare_(?P<group>\d+)_(?P<cell>[A-Za-z0-9]+?)(?:_(?P<copy>\d+))?$")
SPARE_TIE_NET = re.compile(r"^- (spare_(\d+)_tie_low)\b")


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
        self.spares = []
        self.tie_nets = set()
        self.clock_sinks = defaultdict(list)
        self.tracks = {}
        self.wires = []
        self.read()

    def read(self):
        section = None
        pin = None
        net = None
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
                    net = self.read_connections(text, net)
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
        if not match:
            return
        name, master, x, y, orientation = match.groups()
        component = {"name": name.replace("\\", ""), "master": master,
                     "at": (int(x) / self.dbu, int(y) / self.dbu), "orientation": orientation}
        if master in MACRO_MASTERS:
            self.components.append(component)
        elif component["name"].startswith("spare_"):
            self.spares.append(component)

    def read_connections(self, text, net):
        """Clock pins of every net and the spare groups' tie nets. A net's
        connections run until its first option."""
        start = re.match(r"^- (\S+)", text)
        if start:
            net = start.group(1)
            tie = SPARE_TIE_NET.match(text)
            if tie:
                self.tie_nets.add(int(tie.group(2)))
        if net is None:
            return None
        listed = re.split(r"(?:^|\s)\+\s", text, maxsplit=1)
        for inst, pin in re.findall(r"\( (\S+) (\S+) \)", listed[0]):
            if pin == "CLK" and inst != "PIN":
                self.clock_sinks[net].append(inst.replace("\\", ""))
        return net if len(listed) == 1 and not text.endswith(";") else None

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
    stitch list, with the place of each spare flop counted in flops from
    the scan input."""
    chains = defaultdict(lambda: {"flops": 0, "spares": 0, "latches": 0, "lanes": [], "spare_places": {}})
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
                chain["spare_places"][name] = chain["flops"]
            lane = re.match(r"^u_lane(\d+)\.", name)
            if lane and int(lane.group(1)) not in chain["lanes"]:
                chain["lanes"].append(int(lane.group(1)))
    if not chains:
        raise ValueError(f"{path}: no chain")
    return chains


def chain_rows(partition, top):
    rows = []
    for index, chain in sorted(partition.items()):
        top_chains = ", ".join(str(2 * p + index) for p in range(4))
        lanes = " ".join(str(lane) for lane in chain["lanes"]) if chain["latches"] else "-"
        rows.append([f"partition {index}", top_chains, f"{chain['flops']:,}", chain["spares"], chain["latches"], lanes,
                     "yes" if chain["flops"] % 2 else "no"])
    for index, chain in sorted(top.items()):
        rows.append([f"top {index}", str(index), f"{chain['flops']:,}", chain["spares"], chain["latches"], "-",
                     "yes" if chain["flops"] % 2 else "no"])
    total = 4 * sum(chain["flops"] for chain in partition.values()) + sum(chain["flops"] for chain in top.values())
    return rows, total


def natural(name):
    return [int(piece) if piece.isdigit() else piece for piece in re.split(r"(\d+)", name)]


def read_gate_report(path):
    """Clock gates of a level with their registers' arrivals at SS, and the
    free registers, from the flow's report of gated and free registers."""
    gates = []
    free = None
    totals = None
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words or words[0] == "group":
                continue
            if words[0] == "gates":
                totals = [int(value) for value in re.findall(r"\d+", line)]
                continue
            if words[0] == "arrival":
                continue
            if len(words) < 6:
                raise ValueError(f"{path}: unreadable line {line.strip()!r}")
            entry = {"sinks": int(words[2]), "low": float(words[3]), "high": float(words[4])}
            if words[0] == "free":
                free = entry
                continue
            icg = words[0].replace("\\", "")
            entry["instance"] = icg.rsplit(".", 1)[0]
            entry["cell"] = words[1]
            gates.append(entry)
    if free is None or totals is None or not gates:
        raise ValueError(f"{path}: no free registers, no gate or no summary line")
    gated = sum(gate["sinks"] for gate in gates)
    if totals[:3] != [len(gates), gated, free["sinks"]]:
        raise ValueError(f"{path}: summary {totals[:3]} against {len(gates)} gates over {gated} registers")
    return sorted(gates, key=lambda gate: natural(gate["instance"])), free


def gate_rows(gates, free):
    rows = [[f"``{gate['instance']}``", gate["cell"], f"{gate['sinks']:,}",
             f"{gate['low']:.1f} to {gate['high']:.1f}"] for gate in gates]
    rows.append(["free registers", "-", f"{free['sinks']:,}", f"{free['low']:.1f} to {free['high']:.1f}"])
    return rows


def gate_summary(level, gates, free):
    gated = sum(gate["sinks"] for gate in gates)
    low = min([gate["low"] for gate in gates] + [free["low"]])
    high = max([gate["high"] for gate in gates] + [free["high"]])
    return (f"Clock gates of the {level}: {len(gates)} over {gated:,} registers, {free['sinks']:,} free, "
            f"every register {low:.1f} to {high:.1f} ps at SS (skew {high - low:.1f} ps)")


def spare_groups(layout):
    groups = defaultdict(list)
    for spare in layout.spares:
        match = SPARE_NAME.match(spare["name"])
        if not match:
            raise ValueError(f"{layout.path}: spare {spare['name']} is not named spare_<group>_<cell>")
        groups[int(match.group("group"))].append(dict(spare, cell=match.group("cell")))
    if not groups:
        raise ValueError(f"{layout.path}: no spare cell")
    untied = sorted(set(groups) - layout.tie_nets)
    if untied:
        raise ValueError(f"{layout.path}: groups {untied} have no tie net")
    return groups


def content_rows(groups):
    """The cells of the most common group, with their masters and instance
    names."""
    contents = Counter(tuple(sorted(spare["name"].split("_", 2)[2] for spare in spares))
                       for spares in groups.values())
    names = contents.most_common(1)[0][0]
    cells = defaultdict(list)
    masters = {}
    for spares in groups.values():
        for spare in spares:
            masters[spare["cell"]] = spare["master"]
    for name in names:
        cell, _, copy = name.partition("_")
        cells[cell].append(copy)
    rows = []
    for cell, copies in sorted(cells.items(), key=lambda item: (item[0] != "TIELOx1", item[0])):
        pattern = f"``spare_<g>_{cell}``"
        if copies[0]:
            pattern = ", ".join(f"``spare_<g>_{cell}_{copy}``" for copy in sorted(copies))
        rows.append([masters.get(cell, cell), len(copies), pattern])
    return rows, names


def spare_rows(layout, groups, names, chains):
    """One row for each group: the lower-left cell (lowest row, then west),
    the cells held, the chain and place of its spare flop, and the other
    clock sinks on the flop's leaf net."""
    places = {}
    for index, chain in chains.items():
        for flop, place in chain["spare_places"].items():
            places[flop] = (index, place)
    leaves = {}
    alone = set()
    for net, sinks in layout.clock_sinks.items():
        core = sum(1 for sink in sinks if not sink.startswith("spare_"))
        for sink in sinks:
            if sink.startswith("spare_"):
                leaves[sink] = core
                if core == 0:
                    alone.add(net)
    rows = []
    spread = [0.0, 0.0]
    for group, spares in sorted(groups.items()):
        corner = min(spares, key=lambda spare: (spare["at"][1], spare["at"][0]))
        xs = [spare["at"][0] for spare in spares]
        ys = [spare["at"][1] for spare in spares]
        spread = [max(spread[0], max(xs) - min(xs)), max(spread[1], max(ys) - min(ys))]
        held = sorted(spare["name"].split("_", 2)[2] for spare in spares)
        cells = str(len(spares)) if tuple(held) == names else " ".join(held)
        flops = [spare["name"] for spare in spares if spare["cell"].startswith("SDF")]
        chain, place = places.get(flops[0], ("none", "-")) if flops else ("-", "-")
        if flops and flops[0] not in leaves:
            raise ValueError(f"{layout.path}: {flops[0]} has its clock pin on no net")
        rows.append([group, number(corner["at"][0]), number(corner["at"][1]), cells,
                     f"``{flops[0]}``" if flops else "-", chain, place, leaves[flops[0]] if flops else "-"])
    return rows, spread, len(alone)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-def", default="build/sre_top/final.def")
    parser.add_argument("--partition-def", default="build/sre_channel/final.def")
    parser.add_argument("--partition-lef", default="build/sre_channel/abstract/sre_channel.lef")
    parser.add_argument("--top-chains", default="build/sre_top/stitch/chains.txt")
    parser.add_argument("--partition-chains", default="build/sre_channel/stitch/chains.txt")
    parser.add_argument("--top-gates", default="build/sre_top/final/clock_gates.rpt")
    parser.add_argument("--partition-gates", default="build/sre_channel/final/clock_gates.rpt")
    args = parser.parse_args()

    try:
        top = Layout(args.top_def)
        partition = Layout(args.partition_def)
        bands, share = band_rows(top, partition, args.partition_lef)
        partition_chains = read_chains(args.partition_chains)
        top_chains = read_chains(args.top_chains)
        chains, scan_flops = chain_rows(partition_chains, top_chains)
        partition_gates = read_gate_report(args.partition_gates)
        top_gates = read_gate_report(args.top_gates)
        partition_spares = spare_groups(partition)
        top_spares = spare_groups(top)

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
        for level, gates in (("partition", partition_gates), ("top", top_gates)):
            print()
            print(gate_summary(level, *gates))
            print(table(["Gate instance", "Cell", "Registers", "Arrival at SS (ps)"], gate_rows(*gates)))
        contents, names = content_rows(partition_spares)
        print()
        print("Cells of a spare group")
        print(table(["Master", "Count", "Instance names"], contents))
        for level, layout, groups, level_chains in (("partition", partition, partition_spares, partition_chains),
                                                     ("top", top, top_spares, top_chains)):
            rows, spread, leaves = spare_rows(layout, groups, names, level_chains)
            alone = sum(1 for row in rows if row[-1] == 0)
            print()
            print(f"Spare groups of the {level}: {len(groups)}, {len(layout.spares):,} cells, "
                  f"each group's cell origins within {spread[0]:.3f} x {spread[1]:.3f} um, "
                  f"{alone} spare flops on {leaves} leaves that clock only spare flops")
            print(table(["Group", "x (um)", "y (um)", "Cells", "Spare flop", "Chain", "Flop in chain",
                         "Other sinks on its leaf"], rows))
    except (OSError, ValueError, KeyError) as error:
        print(f"integration_tables: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
