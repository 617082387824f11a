#!/usr/bin/env python3
"""Cells and area of each unit, from the synthesis report of cells by module.

Variants of one module (name$1, name__hash) are summed into their unit. The row of
medll_chip holds what no unit keeps: pads, SRAMs and the wrappers' cells.
Usage: cell_counts.py CELLS_BY_UNIT.rpt > cells_by_unit.txt
"""
import re
import sys
from collections import defaultdict

cells = defaultdict(int)
area = defaultdict(float)
instances = defaultdict(int)
module = None
for line in open(sys.argv[1]):
    heading = re.match(r"=== (.+?) ===", line)
    if heading:
        module = heading.group(1)
        continue
    total = re.match(r"\s+(\d+)\s+([\d.]+) cells$", line)
    if total and module and module != "design hierarchy":
        unit = re.sub(r"(\$\d+|__[0-9a-f]+)+$", "", module)
        cells[unit] += int(total.group(1))
        area[unit] += float(total.group(2))
    # instances of kept modules, as the top lists them
    submodule = re.match(r"\s+(\d+)\s+-\s+(\S+)$", line)
    if submodule and module == "medll_chip":
        instances[re.sub(r"(\$\d+|__[0-9a-f]+)+$", "", submodule.group(2))] += int(submodule.group(1))
instances["medll_chip"] = 1

print(f"{'unit':<20} {'copies':>6} {'cells':>8} {'area um2':>11}")
for unit in sorted(cells, key=cells.get, reverse=True):
    print(f"{unit:<20} {instances[unit]:>6} {cells[unit]:>8} {area[unit]:>11.0f}")
print(f"{'total':<20} {'':>6} {sum(cells.values()):>8} {sum(area.values()):>11.0f}")
