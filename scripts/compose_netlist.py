#!/usr/bin/env python3
"""Writes a hierarchical netlist whose named modules come from a second netlist.

    python3 scripts/compose_netlist.py BASE.v CHANGED.v OUT.v MODULE...

Each named module of BASE.v is replaced by the module of the same name in
CHANGED.v, which must declare the same ports in the same order; every other
module stays as BASE.v has it.
"""
import re
import sys

MODULE = re.compile(r"^module (\S+)\((.*?)\);\n(.*?)^endmodule\n", re.S | re.M)


def modules(text):
    found = {}
    for match in MODULE.finditer(text):
        found[match.group(1)] = match
    return found


def ports(match):
    head = match.group(2).split()
    body = [line.strip() for line in match.group(3).split("\n")
            if re.match(r"\s*(input|output|inout)\b", line)]
    return head, body


def main(base_path, changed_path, out_path, names):
    base = open(base_path).read()
    changed = open(changed_path).read()
    base_modules = modules(base)
    changed_modules = modules(changed)
    for name in names:
        if name not in base_modules or name not in changed_modules:
            sys.exit(f"compose_netlist: module {name} is missing from a netlist")
        if ports(base_modules[name]) != ports(changed_modules[name]):
            sys.exit(f"compose_netlist: module {name} has other ports in {changed_path}")
    pieces = []
    last = 0
    for match in sorted(base_modules.values(), key=lambda m: m.start()):
        pieces.append(base[last:match.start()])
        source = changed_modules[match.group(1)] if match.group(1) in names else match
        pieces.append(source.group(0))
        last = match.end()
    pieces.append(base[last:])
    with open(out_path, "w") as out:
        out.write("".join(pieces))
    print(f"compose_netlist: {', '.join(names)} from {changed_path}, "
          f"{len(base_modules) - len(names)} modules from {base_path}")


if __name__ == "__main__":
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:])
