#!/usr/bin/env python3
# ============================================================================
# simulation.py: file lists and verdicts of the netlist simulations
# ============================================================================
"""prepare: writes the file list of a netlist simulation, with the kit's
cell models, run-time copies of them for the LVT and SLVT cells, the macro
models, the netlists and the testbench. For a scan shift it also counts the
scan flops and traces each chain through the netlists.

judge: reads the simulator's log and the testbench's own verdict line, and
fails unless the simulator ended normally and the testbench said PASS. For
a scan shift each chain must shift through as many flops as the netlist
chain holds, and every spare flop must be on a chain."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from figures import Check, exit_with  # noqa: E402

MODEL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "empty.v",
]
VT_SUFFIXES = ["L", "SL"]


def model_files(platform, copy_dir):
    """The kit's RVT models, and copies with the cells renamed to each other
    threshold voltage. The copies share the kit's primitives, which its
    files guard against a second definition."""
    source_dir = os.path.join(platform, "verilog", "stdcell")
    files = []
    os.makedirs(copy_dir, exist_ok=True)
    for name in MODEL_FILES:
        source = os.path.join(source_dir, name)
        if not os.path.isfile(source):
            raise FileNotFoundError(f"cell model {source} does not exist")
        files.append(source)
        with open(source) as original:
            text = original.read()
        for suffix in VT_SUFFIXES:
            copy = os.path.join(copy_dir, name.replace("RVT", suffix + "VT").replace("empty", f"empty_{suffix}"))
            renamed = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", text)
            if not os.path.isfile(copy) or open(copy).read() != renamed:
                with open(copy, "w") as output:
                    output.write(renamed)
            files.append(os.path.abspath(copy))
    return files


SCAN_FLOP = re.compile(r"^\s*SDF[HL]x\d+_ASAP7_75t_[A-Z]+\s")
SCAN_INPUT = re.compile(r"\.SI\s*\(\s*([^)\s][^)]*?)\s*\)")
CONSTANT = re.compile(r"^\d*'[bBhHdD][0-9a-fA-F_xXzZ]+$")
SPARE_FLOP = re.compile(r"^\s*\S+\s+\\?spare_")


def scan_flops(netlists, module_copies):
    """Scan flops of the named modules, times their copies, how many of
    them have a scan input on a net, and how many are spares."""
    bodies = {}
    for path in netlists:
        with open(path) as netlist:
            text = netlist.read()
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\S+?)\s*[(;].*?\bendmodule\b", text, re.S):
            bodies[match.group(1)] = match.group(0)
    total = 0
    stitched = 0
    spares = 0
    for module, copies in module_copies.items():
        if module not in bodies:
            raise ValueError(f"no module {module} in the netlists")
        for statement in bodies[module].split(";"):
            statement = statement.replace("\n", " ")
            if not SCAN_FLOP.match(statement):
                continue
            total += copies
            if SPARE_FLOP.match(statement):
                spares += copies
            connection = SCAN_INPUT.search(statement)
            if connection and not CONSTANT.match(connection.group(1)):
                stitched += copies
    return total, stitched, spares


# ----------------------------------------------------------------------------
# Chains traced through the netlists
# ----------------------------------------------------------------------------
# output pins of the kit's cells
CELL_OUTPUTS = {"Y", "Q", "QN", "L", "H", "GCLK", "CON", "SN"}


def split_top(text, separator):
    """Pieces of text split at separators outside braces and parentheses,
    where an escaped name runs to the next white space."""
    pieces, depth, start, index = [], 0, 0, 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            while index < len(text) and not text[index].isspace():
                index += 1
            continue
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        elif char == separator and depth == 0:
            pieces.append(text[start:index])
            start = index + 1
        index += 1
    pieces.append(text[start:])
    return [piece.strip() for piece in pieces if piece.strip()]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.cells = {}

    def bits(self, expression):
        """Net names of an expression, most significant bit first."""
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            return [bit for part in split_top(expression[1:-1], ",") for bit in self.bits(part)]
        if CONSTANT.match(expression):
            return ["constant"]
        if expression.startswith("\\"):
            return [expression[1:].strip()]
        match = re.fullmatch(r"(\w+)\s*\[(\d+):(\d+)\]", expression)
        if match:
            return bit_range(match.group(1), int(match.group(2)), int(match.group(3)))
        return self.port_bits(expression.replace(" ", ""))

    def port_bits(self, name):
        if name in self.widths:
            return bit_range(name, *self.widths[name])
        return [name]


def bit_range(name, high, low):
    step = -1 if high >= low else 1
    return [f"{name}[{i}]" for i in range(high, low + step, step)]


def read_modules(netlists):
    modules = {}
    for path in netlists:
        with open(path) as netlist:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", netlist.read(), flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\S+?)\s*(?:\([^)]*\))?\s*;(.*?)\bendmodule\b", text, re.S):
            module = Module(match.group(1))
            for statement in split_top(match.group(2), ";"):
                statement = " ".join(statement.split())
                declaration = re.match(r"^(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(.*)$", statement)
                if declaration:
                    kind, high, low, names = declaration.groups()
                    for name in split_top(names, ","):
                        name = name.lstrip("\\").strip()
                        if high is not None:
                            module.widths[name] = (int(high), int(low))
                        if kind in ("input", "output"):
                            module.ports[name] = kind
                    continue
                assign = re.match(r"^assign\s+(.*?)\s*=\s*(.*)$", statement)
                if assign:
                    module.cells[f"assign {assign.group(1)}"] = ("assign", {"Y": assign.group(1), "A": assign.group(2)})
                    continue
                instance = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement)
                if instance:
                    connections = {}
                    for item in split_top(instance.group(3), ","):
                        pin = re.match(r"^\.(\w+)\s*\((.*)\)$", item, re.S)
                        if pin:
                            connections[pin.group(1)] = pin.group(2)
                    module.cells[instance.group(2).lstrip("\\").strip()] = (instance.group(1), connections)
            modules[module.name] = module
    return modules


class Chains:
    """Flops and spare flops of each scan chain of a module, traced back
    from each scan output through buffers, lockup latches and the chains of
    its submodules to a scan input."""

    def __init__(self, modules):
        self.modules = modules
        self.traced = {}

    def of(self, name):
        if name in self.traced:
            return self.traced[name]
        module = self.modules[name]
        drivers = {}
        pins = {}
        for cell, (master, connections) in module.cells.items():
            bits = {pin: module.bits(expression) for pin, expression in connections.items()}
            pins[cell] = bits
            sub = self.modules.get(master)
            for pin, nets in bits.items():
                if sub:
                    if sub.ports.get(pin) != "output":
                        continue
                    for bit, net in zip(sub.port_bits(pin), nets):
                        drivers[net] = (cell, bit)
                elif master == "assign":
                    if pin == "Y":
                        for index, net in enumerate(nets):
                            drivers[net] = (cell, index)
                elif pin in CELL_OUTPUTS and nets:
                    drivers[nets[0]] = (cell, pin)
        inputs = {bit for port, kind in module.ports.items() if kind == "input" for bit in module.port_bits(port)}

        chains = {}
        for port, kind in module.ports.items():
            if kind != "output" or not port.startswith("scan_out"):
                continue
            for bit in module.port_bits(port):
                chains[bit] = self.trace(module, drivers, pins, inputs, bit)
        self.traced[name] = chains
        return chains

    def trace(self, module, drivers, pins, inputs, net):
        flops, spares, seen = 0, 0, set()
        while net not in inputs:
            if net in seen or net not in drivers:
                return flops, spares, None
            seen.add(net)
            cell, pin = drivers[net]
            master = module.cells[cell][0]
            if master in self.modules:
                sub_flops, sub_spares, start = self.of(master)[pin]
                if start is None:
                    return flops + sub_flops, spares + sub_spares, None
                flops += sub_flops
                spares += sub_spares
                port = start.split("[")[0]
                nets = pins[cell].get(port, [])
                bits = self.modules[master].port_bits(port)
                net = nets[bits.index(start)] if start in bits and len(nets) == len(bits) else None
            elif master == "assign":
                nets = module.bits(module.cells[cell][1]["A"])
                net = nets[pin] if pin < len(nets) else None
            elif re.match(r"SDF", master):
                flops += 1
                spares += cell.startswith("spare_")
                net = (pins[cell].get("SI") or [None])[0]
            elif re.match(r"DLL|DHL", master):
                net = (pins[cell].get("D") or [None])[0]
            elif set(pins[cell]) == {"A", "Y"}:
                net = (pins[cell]["A"] or [None])[0]
            else:
                return flops, spares, None
            if net is None:
                return flops, spares, None
        return flops, spares, net


def prepare(args):
    for path in args.netlists + args.macros + args.testbench:
        if not os.path.isfile(path):
            print(f"FAIL: {path} does not exist")
            return 1
    try:
        files = model_files(args.platform, os.path.join(args.out, "cells"))
    except FileNotFoundError as error:
        print(f"FAIL: {error}")
        return 1
    files += [os.path.abspath(path) for path in args.macros + args.netlists + args.testbench]
    os.makedirs(args.out, exist_ok=True)

    plusargs = list(args.plusargs)
    if args.scan:
        copies = {}
        for entry in args.scan:
            module, _, count = entry.partition("=")
            copies[module] = int(count or 1)
        try:
            total, stitched, spares = scan_flops(args.netlists, copies)
            modules = read_modules(args.netlists)
        except (OSError, ValueError) as error:
            print(f"FAIL: {error}")
            return 1
        # the chains of the module that no other listed module instantiates
        used = {master for name in copies for master, _ in modules[name].cells.values()}
        top = [name for name in copies if name not in used]
        chains = Chains(modules).of(top[0]) if len(top) == 1 else {}
        with open(os.path.join(args.out, "scan.count"), "w") as count_file:
            count_file.write(f"{total} {stitched} {spares}\n")
            for port, (flops, chain_spares, start) in sorted(chains.items()):
                count_file.write(f"chain {port} {flops} {chain_spares} {start or 'open'}\n")
        print(f"scan flops: {total}, with a scan input: {stitched}, spares: {spares}")
        for port, (flops, chain_spares, start) in sorted(chains.items()):
            print(f"netlist chain to {port}: {flops} flops, {chain_spares} spare, from {start or 'an open input'}")
        if total == 0:
            print("FAIL: the netlists hold no scan flop")
            return 1
        if stitched == 0:
            print(f"FAIL: no scan chain is stitched: none of the {total} scan flops has a scan input")
            return 1
        plusargs += ["+scan", f"+scan_cycles={total + 256}"]
    with open(os.path.join(args.out, "files.f"), "w") as listing:
        for path in files:
            listing.write(path + "\n")
        for plusarg in plusargs:
            listing.write(plusarg + "\n")
    print(f"wrote {os.path.join(args.out, 'files.f')}: {len(files)} files")
    return 0


def judge(args):
    check = Check(args.name, args.figures, args.stage)
    lines = []
    for path in args.log:
        if not os.path.isfile(path):
            check.fail(f"log {path} was not written")
            continue
        with open(path, errors="replace") as log:
            lines += log.readlines()
    verdict = None
    for line in lines:
        line = line.rstrip()
        match = re.match(r"^FIGURE (\S+) (\S+)$", line)
        if match:
            check.figure(match.group(1), match.group(2))
        match = re.match(rf"^{re.escape(args.verdict)} (PASS|FAIL)\b(.*)$", line)
        if match:
            verdict = match.group(1)
            if verdict == "FAIL":
                check.fail(f"testbench: {match.group(2).strip() or 'failed'}")
        elif line.startswith("FAIL: "):
            check.fail(line[len("FAIL: "):])
    if args.scan_count and os.path.isfile(args.scan_count):
        figures = dict(check.figures)
        flops = figures.get("scan_chain_flops")
        with open(args.scan_count) as count_file:
            lines = count_file.read().splitlines()
        total, stitched, spares = (int(word) for word in lines[0].split())
        if total != stitched:
            check.fail(f"{total - stitched} of {total} scan flops have no scan input")
        if verdict == "PASS" and flops is not None and int(flops) != total:
            check.fail(f"the chains hold {flops} flops, and the netlists {total} scan flops")

        # each chain's shift length against the chain traced in the netlist
        spares_on_chains = 0
        for line in lines[1:]:
            _, port, chain_flops, chain_spares, start = line.split()
            index = re.search(r"\[(\d+)\]", port).group(1)
            spares_on_chains += int(chain_spares)
            check.figure(f"scan_chain{index}_spares", int(chain_spares))
            if start == "open":
                check.fail(f"chain {index}: the netlist chain to {port} is open {chain_flops} flops before it")
                continue
            length = figures.get(f"scan_chain{index}_length")
            if length is not None and int(length) != int(chain_flops):
                check.fail(f"chain {index}: shifts through {length} flops, the netlist chain holds {chain_flops}")
        check.figure("scan_spare_flops", spares)
        if spares_on_chains != spares:
            check.fail(f"{spares - spares_on_chains} of {spares} spare flops are on no chain")
    if verdict is None:
        check.fail(f"the testbench gave no verdict line ({args.verdict})")
    if args.status != 0:
        check.fail(f"the simulator exited with status {args.status}")
    exit_with(check)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    make_list = commands.add_parser("prepare")
    make_list.add_argument("--platform", required=True)
    make_list.add_argument("--out", required=True)
    make_list.add_argument("--netlists", nargs="+", required=True)
    make_list.add_argument("--macros", nargs="*", default=[])
    make_list.add_argument("--testbench", nargs="+", required=True)
    make_list.add_argument("--plusargs", nargs="*", default=[])
    make_list.add_argument("--scan", nargs="*", default=[],
                           help="MODULE=COPIES: count its scan flops and flush the chains")

    verdict = commands.add_parser("judge")
    verdict.add_argument("--log", nargs="+", required=True, help="logs of prepare and of the simulator")
    verdict.add_argument("--status", type=int, required=True, help="exit status of the simulator")
    verdict.add_argument("--verdict", required=True, help="label of the testbench's verdict line")
    verdict.add_argument("--name", required=True)
    verdict.add_argument("--figures", required=True)
    verdict.add_argument("--stage")
    verdict.add_argument("--scan-count", help="scan.count written by prepare")

    args = parser.parse_args()
    if args.command == "prepare":
        sys.exit(prepare(args))
    judge(args)


if __name__ == "__main__":
    main()
