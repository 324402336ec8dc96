#!/usr/bin/env python3
# ============================================================================
# feedback_flops.py: flops that hold their value through a gate
# ============================================================================
"""Counts the flops of a flat netlist whose data input is driven by a gate
that reads the flop's own output, directly or through one inverter or
buffer: registers that hold their value through a feedback gate."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
FLOP = re.compile(r"^(SDFH|DFFH|DFFL|ASYNC_DFFH|DFFASRHQN)")
OUTPUTS = ("Y", "Q", "QN", "GCLK", "CON", "SN")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    args = parser.parse_args()
    try:
        text = open(args.netlist).read()
    except OSError as error:
        sys.exit(f"FAIL feedback flops: {error}")

    cells = {}
    driver = {}
    for cell, name, body in INSTANCE.findall(text):
        if cell in ("module", "input", "output", "wire"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        cells[name] = (cell, pins)
        for pin in OUTPUTS:
            if pin in pins:
                driver[pins[pin]] = name

    def inputs_of(name):
        cell, pins = cells[name]
        return [net for pin, net in pins.items() if pin not in OUTPUTS]

    flops = [name for name, (cell, _) in cells.items() if FLOP.match(cell)]
    if not flops:
        sys.exit("FAIL feedback flops: no flop in the netlist")
    held = 0
    for name in flops:
        cell, pins = cells[name]
        own = {pins[pin] for pin in ("Q", "QN") if pin in pins}
        gate = driver.get(pins.get("D"))
        if gate is None:
            continue
        nets = set(inputs_of(gate))
        for net in list(nets):
            source = driver.get(net)
            if source and re.match(r"^(INV|BUF|HB)", cells[source][0]):
                nets.update(inputs_of(source))
        if nets & own:
            held += 1
    print(f"flops {len(flops)}, holding through a feedback gate {held}")


if __name__ == "__main__":
    main()
