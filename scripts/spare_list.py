#!/usr/bin/env python3
"""Lists the spare cells of a placed or routed DEF and holds them to their targets.

Spares are the cells whose names start with the prefix (spare_), followed by their
cluster's grid row and column, as flow/spares.tcl names them: spare_rRRcCC_KIND_N.
Their tie cells are listed too, but only the logic cells count as spares. The check
fails when there are none, when they are not 0.8% to 1.5% of the standard cells, or
when neighbouring clusters of the grid (next column in a row, next row in a column)
lie more than 200 um apart, measured between the clusters' mean cell places.
"""

import argparse
import csv
import os
import re
import sys

CLUSTER = re.compile(r"^(?P<prefix>.*?)r(?P<row>\d+)c(?P<column>\d+)_(?P<kind>\S+)_(?P<index>\d+)$")
# row cells of the core: lower-case kit names, fill and decap aside (pads, pad fillers
# and corners are upper case)
STANDARD = re.compile(r"^sg13g2_[a-z]")
FILL = re.compile(r"^sg13g2_(fill|decap)")
TIE = re.compile(r"^sg13g2_tie(lo|hi)$")


def read_components(path):
    with open(path) as text:
        data = text.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", data)
    if not units:
        raise ValueError(f"{path}: no UNITS DISTANCE MICRONS")
    units = float(units.group(1))
    section = re.search(r"^\s*COMPONENTS \d+ ;(.*?)^\s*END COMPONENTS", data, re.M | re.S)
    if not section:
        raise ValueError(f"{path}: no COMPONENTS section")
    components = []
    for item in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section.group(1), re.M | re.S):
        name, master, rest = item.groups()
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", rest)
        location = (int(place.group(1)) / units, int(place.group(2)) / units) if place else None
        components.append((name.replace("\\", ""), master, location))
    return components


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("def_file")
    parser.add_argument("--csv", help="spare list to write (default: beside the DEF, NAME_spares.csv)")
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--share", type=float, nargs=2, default=(0.8, 1.5), metavar=("LOW", "HIGH"),
                        help="spares as a percentage of the standard cells")
    parser.add_argument("--pitch", type=float, default=200.0, help="largest distance of neighbouring clusters, um")
    args = parser.parse_args()

    failures = []
    try:
        components = read_components(args.def_file)
    except (OSError, ValueError) as error:
        print(f"FAIL spares: {error}")
        return 1
    standard = [c for c in components if STANDARD.match(c[1]) and not FILL.match(c[1])]

    rows = []
    clusters = {}
    spares = ties = 0
    for name, master, location in components:
        if not name.startswith(args.prefix):
            continue
        match = CLUSTER.match(name[len(args.prefix):])
        if not match or match.group("prefix"):
            failures.append(f"spares: {name} names no cluster (expected {args.prefix}rRRcCC_KIND_N)")
            continue
        if location is None:
            failures.append(f"spares: {name} is not placed")
            continue
        key = (int(match.group("row")), int(match.group("column")))
        cluster = f"r{key[0]:02d}c{key[1]:02d}"
        rows.append((name, master, f"{location[0]:.3f}", f"{location[1]:.3f}", cluster))
        if TIE.match(master):
            ties += 1
            continue
        spares += 1
        clusters.setdefault(key, []).append(location)

    out = args.csv or os.path.splitext(args.def_file)[0] + "_spares.csv"
    with open(out, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["name", "master", "x_um", "y_um", "cluster"])
        writer.writerows(sorted(rows, key=lambda row: (row[4], row[0])))

    share = 100.0 * spares / len(standard) if standard else 0.0
    print(f"spares: {spares} spare cells and {ties} tie cells in {len(clusters)} clusters, "
          f"{share:.2f}% of {len(standard)} standard cells; list in {out}")
    if not spares:
        failures.append(f"spares: no spare cells (names starting {args.prefix}) in {args.def_file}")
    elif not args.share[0] <= share <= args.share[1]:
        failures.append(f"spares: {share:.2f}% of the standard cells, the target is {args.share[0]}% to {args.share[1]}%")

    # cluster centres, the clusters' content, and the pitch between grid neighbours
    centres = {key: (sum(p[0] for p in places) / len(places), sum(p[1] for p in places) / len(places))
               for key, places in clusters.items()}
    kinds = {}
    for name, master, _, _, cluster in rows:
        kinds.setdefault(cluster, []).append(master)
    contents = {tuple(sorted(masters)) for masters in kinds.values()}
    if len(contents) > 1:
        print(f"note: clusters hold {len(contents)} different sets of cells")
    spread = max((max(abs(p[0] - centres[key][0]) + abs(p[1] - centres[key][1]) for p in places)
                  for key, places in clusters.items()), default=0.0)
    pitch = {}
    for axis, step in (("x", (0, 1)), ("y", (1, 0))):
        gaps = []
        for (row, column), centre in centres.items():
            neighbour = centres.get((row + step[0], column + step[1]))
            if neighbour:
                gaps.append((abs(neighbour[0 if axis == "x" else 1] - centre[0 if axis == "x" else 1]),
                             f"r{row:02d}c{column:02d}"))
        pitch[axis] = max(gaps) if gaps else None
    if spares:
        for axis in ("x", "y"):
            if pitch[axis] is None:
                failures.append(f"spares: no two clusters are neighbours in {axis}, so the pitch can't be measured")
            elif pitch[axis][0] > args.pitch:
                failures.append(f"spares: clusters {pitch[axis][0]:.1f} um apart in {axis} "
                                f"(from {pitch[axis][1]}), over the {args.pitch:.0f} um pitch")
        measured = ", ".join(f"{pitch[a][0]:.1f} um in {a}" if pitch[a] else f"none in {a}" for a in ("x", "y"))
        print(f"spares: grid pitch as placed {measured}; cells at most {spread:.1f} um from their cluster's centre")

    for failure in failures:
        print(f"FAIL {failure}")
    print("spare check: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
