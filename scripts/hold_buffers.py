#!/usr/bin/env python3
# ============================================================================
# hold_buffers.py: hold buffers of a routed netlist by what they feed
# ============================================================================
"""Counts the hold buffers of a flat netlist (instances named hold*) and
the chains of them, and splits both by whether a chain ends on a scan
input (SI) or elsewhere. It also counts the chains by the kind of pin
that they end on: a flop's scan or data input, a macro's pin (SRAM or
partition), an output port (a net that no cell reads), or a logic gate.
A chain that ends on pins of several kinds is counted under each."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def pin_kind(master, pin):
    """Kind of a load pin: flop scan input, flop data input, macro pin or
    logic gate input. Standard cells carry the kit's _ASAP7 suffix; any
    other master is a macro."""
    if "_ASAP7" not in master:
        return "macro pins"
    if master.startswith(("SDF", "DFF")):
        return "flop scan inputs" if pin == "SI" else "flop data inputs"
    return "logic gates"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    args = parser.parse_args()
    try:
        text = open(args.netlist).read()
    except OSError as error:
        sys.exit(f"FAIL hold buffers: {error}")

    loads = {}
    buffers = {}
    masters = {}
    for cell, name, body in INSTANCE.findall(text):
        if cell in ("module", "input", "output", "wire"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        masters[name] = cell
        if name.startswith("hold"):
            if "A" not in pins or "Y" not in pins:
                sys.exit(f"FAIL hold buffers: {name} ({cell}) has no A and Y pins")
            buffers[name] = (pins["A"], pins["Y"])
        for pin, net in pins.items():
            if pin not in ("Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"):
                loads.setdefault(net, []).append((name, pin))
    if not buffers:
        sys.exit("FAIL hold buffers: no instance named hold* in the netlist")

    # A chain starts at a buffer whose input no other hold buffer drives
    driven_by_buffer = {output: name for name, (_, output) in buffers.items()}
    starts = [name for name, (net, _) in buffers.items() if net not in driven_by_buffer]
    on_scan = 0
    chains_on_scan = 0
    chains = 0
    kinds = {}
    for start in starts:
        chain = [start]
        ends = set()
        stack = [start]
        seen = {start}
        chain_kinds = set()
        while stack:
            name = stack.pop()
            if not loads.get(buffers[name][1]):
                chain_kinds.add("output port")
            for load, pin in loads.get(buffers[name][1], []):
                if load in buffers and load not in seen:
                    seen.add(load)
                    chain.append(load)
                    stack.append(load)
                elif load not in buffers:
                    ends.add(pin)
                    chain_kinds.add(pin_kind(masters[load], pin))
        for kind in chain_kinds:
            kinds[kind] = kinds.get(kind, 0) + 1
        chains += 1
        if ends == {"SI"}:
            chains_on_scan += 1
            on_scan += len(chain)
    print(f"hold buffers {len(buffers)}, in {chains} chains")
    print(f"chains ending on scan inputs only {chains_on_scan}, with {on_scan} buffers")
    for kind in sorted(kinds):
        print(f"chains ending on {kind} {kinds[kind]}")


if __name__ == "__main__":
    main()
