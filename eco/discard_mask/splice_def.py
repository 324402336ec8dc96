#!/usr/bin/env python3
# ============================================================================
# splice_def.py: changed nets spliced into the start layout
# ============================================================================
"""Copy a DEF and replace the NETS entries of the named nets, adding new ones."""

import argparse
import re
import sys


def split_nets(text, path):
    start = re.search(r"^NETS (\d+) ;\n", text, re.M)
    end = re.search(r"^END NETS\n", text, re.M)
    if not start or not end:
        sys.exit(f"FAIL: {path} has no NETS section")
    entries = {}
    order = []
    current = None
    for line in text[start.end():end.start()].splitlines(keepends=True):
        found = re.match(r"\s*- (\S+)", line)
        if found and current is None:
            current = found.group(1)
            order.append(current)
            entries[current] = ""
        if current is None:
            sys.exit(f"FAIL: {path}: line outside a net entry: {line.strip()}")
        entries[current] += line
        if line.rstrip().endswith(";"):
            current = None
    if current is not None:
        sys.exit(f"FAIL: {path}: entry of {current} is not closed")
    if len(order) != int(start.group(1)):
        sys.exit(f"FAIL: {path} counts {start.group(1)} nets and holds {len(order)}")
    return text[:start.start()], entries, order, text[end.start():]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="layout that keeps every other net")
    parser.add_argument("--routed", required=True, help="layout whose changed nets are taken")
    parser.add_argument("--nets", required=True, help="file with one changed net a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.nets) as file:
        changed = [line.strip() for line in file if line.strip()]
    with open(args.start) as file:
        head, entries, order, tail = split_nets(file.read(), args.start)
    with open(args.routed) as file:
        _, routed, _, _ = split_nets(file.read(), args.routed)

    added = 0
    for name in changed:
        if name not in routed:
            sys.exit(f"FAIL: {args.routed} has no net {name}")
        if "+ ROUTED" not in routed[name]:
            sys.exit(f"FAIL: net {name} is not routed in {args.routed}")
        if name not in entries:
            order.append(name)
            added += 1
        entries[name] = routed[name]

    with open(args.out, "w") as file:
        file.write(head)
        file.write(f"NETS {len(order)} ;\n")
        for name in order:
            file.write(entries[name])
        file.write(tail)
    print(f"splice: {len(changed)} nets taken from {args.routed}, {added} of them new, "
          f"{len(order) - len(changed)} kept from {args.start}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
