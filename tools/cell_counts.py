#!/usr/bin/env python3
"""Cells and area of each unit, from the synthesis report of cells by module.

Variants of one module (name$1, name__hash) are summed into their unit, each module
as many times as the top instantiates it. The row of
medll_chip holds what no unit keeps: pads, SRAMs and the wrappers' cells.
Usage: cell_counts.py CELLS_BY_UNIT.rpt > cells_by_unit.txt
"""
import re
import sys
from collections import defaultdict

module_cells = {}
module_area = {}
copies = defaultdict(int)
module = None
for line in open(sys.argv[1]):
    heading = re.match(r"=== (.+?) ===", line)
    if heading:
        module = heading.group(1)
        continue
    total = re.match(r"\s+(\d+)\s+([\d.]+) cells$", line)
    if total and module and module != "design hierarchy":
        module_cells[module] = int(total.group(1))
        module_area[module] = float(total.group(2))
    # copies of each kept module, as the top lists them
    submodule = re.match(r"\s+(\d+)\s+-\s+(\S+)$", line)
    if submodule and module == "medll_chip":
        copies[submodule.group(2)] += int(submodule.group(1))
copies["medll_chip"] = 1

# a module used several times is reported once, so its cells count once a copy
cells = defaultdict(int)
area = defaultdict(float)
instances = defaultdict(int)
for name, count in module_cells.items():
    unit = re.sub(r"(\$\d+|__[0-9a-f]+)+$", "", name)
    cells[unit] += copies[name] * count
    area[unit] += copies[name] * module_area[name]
    instances[unit] += copies[name]

print(f"{'unit':<20} {'copies':>6} {'cells':>8} {'area um2':>11}")
for unit in sorted(cells, key=cells.get, reverse=True):
    print(f"{unit:<20} {instances[unit]:>6} {cells[unit]:>8} {area[unit]:>11.0f}")
print(f"{'total':<20} {'':>6} {sum(cells.values()):>8} {sum(area.values()):>11.0f}")
