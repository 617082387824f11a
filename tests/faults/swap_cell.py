#!/usr/bin/env python3
"""Deliberate test bug: gives one placed instance of a routed DEF another cell.

    python3 tests/faults/swap_cell.py DEF INSTANCE OLD_CELL NEW_CELL

The fault of a sign-off configuration runs it on its copy of the build, so that the
bench on the final netlist meets a correction cell with the wrong function. It stops
unless exactly one component line names that instance with the old cell.
"""
import re
import sys


def main(path, instance, old, new):
    pattern = re.compile(rf"^(\s*-\s+{re.escape(instance)}\s+){re.escape(old)}(\s)", re.M)
    with open(path) as handle:
        text = handle.read()
    text, count = pattern.subn(rf"\g<1>{new}\g<2>", text)
    if count != 1:
        sys.exit(f"swap_cell: {count} component lines name {instance} as {old} in {path}")
    with open(path, "w") as handle:
        handle.write(text)
    print(f"swap_cell: {instance} is now {new} in {path}")


if __name__ == "__main__":
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    main(*sys.argv[1:])
