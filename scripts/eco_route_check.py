#!/usr/bin/env python3
"""Checks a metal-only ECO's routed DEF against its base DEF and edit list."""

import argparse
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_def  # noqa: E402


def statement_names(design, section):
    names = {}
    for lines in design.statements(section):
        names[lines[0].split()[1]] = lines
    return names


def lengths(geometry, elements):
    """Wire length in um by layer, and via count by cut layer."""
    totals = Counter()
    for element in elements:
        if element[0] == "S":
            x1, y1, x2, y2 = element[3:]
            totals[element[1]] += (abs(x2 - x1) + abs(y2 - y1)) / geometry.design.units
        elif element[0] == "V":
            cut = [layer for layer in geometry.element_layers(element)
                   if geometry.technology.kind.get(layer) == "CUT"]
            totals[cut[0] if cut else element[5]] += 1
    return totals


def read_drc(path):
    """Violations of the router's DRC report; an empty report has none."""
    with open(path) as text:
        lines = text.read().splitlines()
    violations = []
    for number, line in enumerate(lines):
        if line.startswith("violation type:"):
            detail = " ".join(part.strip() for part in lines[number + 1:number + 3])
            violations.append(f"{line.split(':', 1)[1].strip()}: {detail}")
        elif line.strip() and not line.startswith("\t"):
            raise ValueError(f"{path}: unread line: {line}")
    return violations


def read_antennas(path):
    """Nets that the antenna report names."""
    with open(path) as text:
        content = text.read()
    return sorted(set(re.findall(r"^\s*Net:?\s+(\S+)", content, re.M))) if content.strip() else []


def dead_ends(geometry, net, shapes):
    """Segment ends of a net that meet no other shape of it and no pin."""
    pin_shapes = [shape for pin in net.pins for shape in geometry.pin_shapes(*pin)]
    ends = []
    for index, element in enumerate(net.elements):
        if element[0] != "S":
            continue
        layer = element[1]
        for x, y in ((element[3], element[4]), (element[5], element[6])):
            point = (x, y, x, y)
            if not any(other != index and eco_def.shapes_touch([(layer, point)], shapes[other])
                       for other in range(len(shapes))) and not eco_def.shapes_touch([(layer, point)], pin_shapes):
                ends.append(f"{layer} ({x / geometry.design.units:.3f}, {y / geometry.design.units:.3f})")
    return ends


def near_rule_nets(geometry, rule_shapes, added, rule_spacing):
    """Added shapes nearer to a held net with a nondefault rule than that rule's spacing."""
    close = []
    for layer, rect in added:
        for name, rule, other_layer, other in rule_shapes:
            spacing = rule_spacing[rule].get(layer)
            if other_layer != layer or not spacing:
                continue
            dx = max(other[0] - rect[2], rect[0] - other[2], 0)
            dy = max(other[1] - rect[3], rect[1] - other[3], 0)
            if dx * dx + dy * dy < spacing * spacing:
                close.append(name)
    return close


def check(args):
    failures = []
    notes = []
    technology = eco_def.Technology(eco_def.lef_files())
    base = eco_def.Design(args.base_def)
    final = eco_def.Design(args.final_def)
    pins, _, changed = eco_def.apply_edits(base, technology, eco_def.read_edits(args.edits))
    changed = set(changed)

    # header, cells, ports and supplies as in the base
    for name in ("COMPONENTS", "PINS", "SPECIALNETS"):
        first = statement_names(base, name)
        second = statement_names(final, name)
        if first.keys() != second.keys():
            failures.append(f"{name}: {len(first.keys() ^ second.keys())} statements added or removed, "
                            f"for example {sorted(first.keys() ^ second.keys())[0]}")
        differing = [key for key in first.keys() & second.keys()
                     if " ".join(first[key]).split() != " ".join(second[key]).split()]
        if differing:
            failures.append(f"{name}: {len(differing)} statements differ, for example {differing[0]}")
    head = base.lines[:base.sections["COMPONENTS"][0]]
    if [line.split() for line in head] != [line.split() for line in final.lines[:final.sections["COMPONENTS"][0]]]:
        failures.append("the DEF header (outline, rows, tracks, vias, rules) differs")

    # every net: its pins as the edits give them; untouched nets wired exactly as before
    base_nets = statement_names(base, "NETS")
    final_nets = statement_names(final, "NETS")
    missing = set(pins) - final_nets.keys()
    extra = final_nets.keys() - set(pins)
    if missing:
        failures.append(f"{len(missing)} nets missing, for example {sorted(missing)[0]}")
    if extra:
        failures.append(f"{len(extra)} nets not in the base or the edits, for example {sorted(extra)[0]}")
    parsed = {}
    same_text = 0
    for name in sorted(set(pins) & final_nets.keys()):
        if name not in changed and base_nets[name] == final_nets[name]:
            same_text += 1
            continue
        net = eco_def.Net(final_nets[name])
        parsed[name] = net
        if Counter(net.pins) != Counter(pins[name]):
            failures.append(f"net {name}: pins differ from the edited connectivity")
        if name in changed:
            continue
        old = eco_def.Net(base_nets[name])
        if Counter(old.elements) != Counter(net.elements) or old.properties != net.properties:
            failures.append(f"untouched net {name}: wiring differs from the base")
    notes.append(f"{same_text} untouched nets have the base's text, {len(parsed) - len(changed & parsed.keys())} "
                 f"more were compared shape by shape")

    # changed nets: kept layers as before, one piece of metal over all pins, no foreign pin
    geometry = eco_def.Geometry(technology, base)
    pin_index = eco_def.PinIndex(geometry)
    rule_shapes = []
    for name, lines in base_nets.items():
        if name not in changed and "NONDEFAULTRULE" in " ".join(lines):
            net = eco_def.Net(lines)
            rule_shapes += [(name, net.rule(), layer, rect) for element in net.elements
                            for layer, rect in geometry.element_shapes(element, net.rule())]
    table = []
    for name in sorted(changed & parsed.keys()):
        net = parsed[name]
        old = eco_def.Net(base_nets[name]) if name in base_nets else None
        old_elements = old.elements if old else []
        if old and old.properties != net.properties:
            failures.append(f"net {name}: properties differ from the base")
        kept_before = Counter(element for element in old_elements if geometry.kept(element))
        kept_after = Counter(element for element in net.elements if geometry.kept(element))
        if kept_before != kept_after:
            moved = list((kept_before - kept_after) + (kept_after - kept_before))
            failures.append(f"net {name}: {len(moved)} shapes on {eco_def.FIRST_KEPT_LAYER} and above changed, "
                            f"for example {eco_def.element_text(moved[0])}")
        if len(net.pins) > 1 or net.elements:
            shapes, neighbours, on_pins = eco_def.wire_graph(geometry, net.elements, net.rule(), net.pins)
            groups = eco_def.fragments(set(range(len(net.elements))), neighbours, on_pins, set(net.pins))
            if len(groups) != 1:
                loose = [group for group in groups if not group[1]]
                failures.append(f"net {name}: {len(groups)} separate pieces of metal and pins"
                                + (f", {len(loose)} of them with no pin" if loose else ""))
            own = set(net.pins)
            for index, shape in enumerate(shapes):
                box = eco_def.bounds(rect for _, rect in shape)
                for inst, pin, layer, rect in pin_index.near(box):
                    if (inst, pin) not in own and any(layer == lay and eco_def.touch(rect, r) for lay, r in shape):
                        failures.append(f"net {name}: {eco_def.element_text(net.elements[index])} "
                                        f"touches {inst}/{pin} of another net")
        before = Counter(old_elements)
        after = Counter(net.elements)
        if net.elements:
            open_ends = dead_ends(geometry, net, shapes)
            if open_ends:
                notes.append(f"net {name}: {len(open_ends)} wire ends meet nothing: {'; '.join(open_ends[:4])}")
            new_shapes = [shape for element in (after - before).elements()
                          for shape in geometry.element_shapes(element, net.rule())]
            close = near_rule_nets(geometry, rule_shapes, new_shapes, base.rule_spacings())
            if close:
                notes.append(f"net {name}: new wire within the rule spacing of {', '.join(sorted(set(close)))}")
        added = lengths(geometry, list((after - before).elements()))
        removed = lengths(geometry, list((before - after).elements()))
        layers = sorted({layer for element in net.elements for layer in geometry.element_layers(element)},
                        key=technology.layers.index)
        table.append((name, "new" if old is None else ("upper" if kept_before else "lower"), layers, added, removed))

    # the router's own checks on the whole chip
    try:
        violations = read_drc(args.drc)
        if violations:
            failures.append(f"{len(violations)} DRC violations, for example {violations[0]}")
        notes.append(f"DRC report {args.drc}: {len(violations)} violations")
    except (OSError, ValueError) as error:
        failures.append(f"DRC report: {error}")
    try:
        antenna_nets = read_antennas(args.antennas)
        if antenna_nets:
            failures.append(f"antenna violations on {len(antenna_nets)} nets: {' '.join(antenna_nets[:10])}")
        notes.append(f"antenna report {args.antennas}: {len(antenna_nets)} nets in violation")
    except OSError as error:
        failures.append(f"antenna report: {error}")
    return failures, notes, table


def format_table(table):
    layers = ["Metal1", "Metal2", "Metal3"]
    cuts = ["Via1", "Via2"]
    head = (f"{'net':<48} {'kind':<5} " + " ".join(f"{'+' + layer[-1]:>7} {'-' + layer[-1]:>7}" for layer in layers)
            + " " + " ".join(f"{'+V' + cut[-1]:>5} {'-V' + cut[-1]:>5}" for cut in cuts) + "  layers now")
    rows = [head, "-" * len(head)]
    totals = [Counter(), Counter()]
    for name, kind, used, added, removed in table:
        totals[0].update(added)
        totals[1].update(removed)
        rows.append(f"{name:<48} {kind:<5} "
                    + " ".join(f"{added[layer]:7.1f} {removed[layer]:7.1f}" for layer in layers) + " "
                    + " ".join(f"{added[cut]:5d} {removed[cut]:5d}" for cut in cuts) + "  " + " ".join(used))
    rows.append("-" * len(head))
    rows.append(f"{'all ' + str(len(table)) + ' changed nets':<48} {'':<5} "
                + " ".join(f"{totals[0][layer]:7.1f} {totals[1][layer]:7.1f}" for layer in layers) + " "
                + " ".join(f"{totals[0][cut]:5d} {totals[1][cut]:5d}" for cut in cuts))
    rows.append("Wire in um added (+) and removed (-) on each layer, and vias added and removed.")
    return "\n".join(rows)


def moved_wire(args):
    """A copy of the routed DEF in which one segment of an untouched net is moved by a track."""
    technology = eco_def.Technology(eco_def.lef_files())
    base = eco_def.Design(args.base_def)
    _, _, changed = eco_def.apply_edits(base, technology, eco_def.read_edits(args.edits))
    changed = set(changed)
    final = eco_def.Design(args.final_def)
    start, end, _ = final.sections["NETS"]
    lines = list(final.lines)
    name = None
    for number in range(start + 1, end):
        line = lines[number]
        if line.startswith("    - "):
            name = line.split()[1]
            continue
        match = re.match(r"^(\s+NEW Metal2 \( )(\d+)( \d+ \) \( \* \d+ \).*)$", line)
        if match and name not in changed:
            lines[number] = f"{match.group(1)}{int(match.group(2)) + 480}{match.group(3)}"
            print(f"eco_route_check: moved a Metal2 segment of {name} by 0.48 um in {args.out}")
            break
    else:
        raise SystemExit("eco_route_check: no segment to move")
    with open(args.out, "w") as out:
        out.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base_def")
    parser.add_argument("final_def")
    parser.add_argument("edits")
    parser.add_argument("--drc", help="DRC report of the routed chip")
    parser.add_argument("--antennas", help="antenna report of the routed chip")
    parser.add_argument("--report", help="file for the table of the changed nets")
    parser.add_argument("--moved-wire", dest="out", help="write a copy with one untouched wire moved, and stop")
    args = parser.parse_args()
    if args.out:
        moved_wire(args)
        return 0
    for option in ("drc", "antennas"):
        if not getattr(args, option):
            parser.error(f"--{option} is needed")

    try:
        failures, notes, table = check(args)
    except (eco_def.DefError, OSError, KeyError, ValueError) as error:
        print(f"eco route check: FAIL (cannot run: {error})")
        return 1
    text = format_table(table) + "\n\n" + "\n".join(notes) + "\n"
    text += "\n".join(f"FAIL {failure}" for failure in failures[:50]) + ("\n" if failures else "")
    text += f"eco route check: {'FAIL' if failures else 'PASS'} ({len(failures)} failures)\n"
    if args.report:
        with open(args.report, "w") as out:
            out.write(text)
    print(text, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
