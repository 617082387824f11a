#!/usr/bin/env python3
"""Deliberate test bug: joins one input of a cell in a routed netlist to the net of another.

    python3 tests/faults/move_pin.py NETLIST.v INSTANCE PIN OTHER_PIN

The pin leaves its net and takes the net of OTHER_PIN of the same instance, so that an
OR cell passes only its other input. A fault of a sign-off configuration runs it on its
copy of the build, so that a bench on the final netlist meets one wrong bit. It stops
unless the instance appears once with both pins on different nets.
"""
import re
import sys


def main(path, instance, pin, other):
    with open(path) as handle:
        text = handle.read()
    cells = list(re.finditer(rf"\n\s*\S+ {re.escape(instance)} \((.*?)\);", text, re.S))
    if len(cells) != 1:
        sys.exit(f"move_pin: {len(cells)} instances named {instance} in {path}")
    body = cells[0].group(1)
    connections = dict(re.findall(r"\.(\w+)\((.*?)\)(?=,|\s*$)", body, re.S))
    if pin not in connections or other not in connections:
        sys.exit(f"move_pin: {instance} has no pin {pin} or {other} in {path}")
    if connections[pin].strip() == connections[other].strip():
        sys.exit(f"move_pin: {instance}/{pin} and /{other} share the net {connections[pin].strip()}")
    new_body = re.sub(rf"\.{pin}\((.*?)\)(?=,|\s*$)", lambda m: f".{pin}({connections[other]})", body, count=1, flags=re.S)
    start, end = cells[0].span(1)
    with open(path, "w") as handle:
        handle.write(text[:start] + new_body + text[end:])
    print(f"move_pin: {instance}/{pin} moved from {connections[pin].strip()} to {connections[other].strip()} in {path}")


if __name__ == "__main__":
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    main(*sys.argv[1:])
