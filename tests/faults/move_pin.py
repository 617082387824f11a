#!/usr/bin/env python3
"""Deliberate test bug: joins one input of a cell in a routed DEF to the net of another.

    python3 tests/faults/move_pin.py DEF INSTANCE PIN OTHER_PIN

The pin leaves its net and joins the net of OTHER_PIN of the same instance, so that an
OR cell passes only its other input. A fault of a sign-off configuration runs it on its
copy of the build, so that the bench on the final netlist meets one wrong bit. It stops
unless each of the two nets names its pin exactly once.
"""
import re
import sys


def main(path, instance, pin, other):
    with open(path) as handle:
        text = handle.read()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    nets = text[start:end]

    def net_of(name):
        found = [m for m in re.finditer(rf"\n    - (\S+) [^;+]*\( {re.escape(instance)} {name} \)", nets)]
        if len(found) != 1:
            sys.exit(f"move_pin: {len(found)} nets name {instance}/{name} in {path}")
        return found[0]

    moved = net_of(pin)
    target = net_of(other)
    if moved.group(1) == target.group(1):
        sys.exit(f"move_pin: {instance}/{pin} and /{other} share the net {moved.group(1)}")
    connection = f" ( {instance} {pin} )"
    head_end = target.start() + len(f"\n    - {target.group(1)}")
    edits = [(moved.end() - len(connection), moved.end(), ""), (head_end, head_end, connection)]
    for begin, finish, replacement in sorted(edits, reverse=True):
        nets = nets[:begin] + replacement + nets[finish:]
    with open(path, "w") as handle:
        handle.write(text[:start] + nets + text[end:])
    print(f"move_pin: {instance}/{pin} moved from {moved.group(1)} to {target.group(1)} in {path}")


if __name__ == "__main__":
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    main(*sys.argv[1:])
