#!/usr/bin/env python3
"""DEF surgery for a metal-only ECO of a routed chip: scratch design, pruning and splicing."""

import argparse
import itertools
import json
import os
import re
import sys
from collections import defaultdict

# Shapes on this cut layer and every layer above it keep their place in the ECO.
FIRST_KEPT_LAYER = "Via3"


class DefError(Exception):
    pass


def lef_files():
    for name in ("PDK_ROOT", "FLOW_HOME"):
        if not os.environ.get(name):
            raise DefError(f"{name} is not set")
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
    files = [os.path.join(platform, "lef", "sg13g2_tech.lef"),
             os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
             os.path.join(kit, "sg13g2_io", "lef", "sg13g2_io.lef"),
             os.path.join(platform, "lef", "bondpad_70x70.lef")]
    for kind in ("1024x32", "256x48", "256x32", "512x32"):
        files.append(os.path.join(kit, "sg13g2_sram", "lef", f"RM_IHPSG13_1P_{kind}_c2_bm_bist.lef"))
    return files


class Technology:
    """Layers, vias and macro pins of the LEF files, in database units."""

    def __init__(self, paths, units=1000):
        self.units = units
        self.layers = []
        self.kind = {}
        self.direction = {}
        self.width = {}
        self.spacing = {}
        self.area = {}
        self.vias = {}
        self.macros = {}
        for path in paths:
            self._read(path)
        if FIRST_KEPT_LAYER not in self.layers:
            raise DefError(f"no layer {FIRST_KEPT_LAYER} in the technology LEF")
        first = self.layers.index(FIRST_KEPT_LAYER)
        self.kept_layers = set(self.layers[first:])
        self.metals = [name for name in self.layers if self.kind[name] == "ROUTING"]

    def _dbu(self, value):
        return round(float(value) * self.units)

    def _rect(self, words):
        x1, y1, x2, y2 = (self._dbu(value) for value in words[1:5])
        return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))

    def _read(self, path):
        with open(path) as text:
            lines = [line.split("#")[0].split() for line in text]
        index = 0
        while index < len(lines):
            words = lines[index]
            index += 1
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2:
                name = words[1]
                self.layers.append(name)
                while lines[index][:2] != ["END", name]:
                    inner = lines[index]
                    if inner[:1] == ["TYPE"]:
                        self.kind[name] = inner[1].rstrip(";")
                    elif inner[:1] == ["DIRECTION"]:
                        self.direction[name] = inner[1].rstrip(";")
                    elif inner[:1] == ["WIDTH"] and len(inner) == 3 and name not in self.width:
                        self.width[name] = self._dbu(inner[1])
                    elif inner[:1] == ["AREA"] and len(inner) == 3:
                        self.area[name] = round(float(inner[1]) * self.units * self.units)
                    elif inner[:1] == ["SPACING"] and len(inner) == 3 and name not in self.spacing:
                        self.spacing[name] = self._dbu(inner[1])
                    elif inner[:2] == ["WIDTH", "0.00"] and len(inner) > 2 and name not in self.spacing:
                        self.spacing[name] = self._dbu(inner[2])
                    index += 1
                index += 1
            elif words[0].upper() == "VIA" and len(words) >= 2:
                name = words[1]
                self.vias[name], index, _ = self._read_shapes(path, lines, index, name, f"via {name}")
            elif words[0] == "MACRO" and len(words) == 2:
                index = self._read_macro(path, lines, index, words[1])

    def _read_shapes(self, path, lines, index, name, what):
        shapes = []
        other = []
        layer = None
        while lines[index][:2] != ["END", name]:
            inner = lines[index]
            if inner[:1] == ["LAYER"]:
                layer = inner[1].rstrip(";")
            elif inner[:1] == ["RECT"]:
                shapes.append((layer, self._rect(inner)))
            elif inner[:1] == ["POLYGON"]:
                raise DefError(f"{path}: {what} has a polygon")
            else:
                other.append(inner)
            index += 1
        return shapes, index + 1, other

    def _read_macro(self, path, lines, index, name):
        macro = {"size": None, "pins": {}, "supplies": set()}
        while lines[index][:2] != ["END", name]:
            words = lines[index]
            index += 1
            if words[:1] == ["SIZE"]:
                macro["size"] = (self._dbu(words[1]), self._dbu(words[3]))
            elif words[:1] == ["ORIGIN"] and (float(words[1]) or float(words[2].rstrip(";"))):
                raise DefError(f"{path}: macro {name} has an origin off 0 0")
            elif words[:1] == ["PIN"]:
                pin = words[1]
                shapes, index, other = self._read_shapes(path, lines, index, pin, f"pin {name}/{pin}")
                if any(inner[:2] in (["USE", "POWER"], ["USE", "GROUND"]) for inner in other):
                    macro["supplies"].add(pin)
                macro["pins"][pin] = shapes
            elif words[:1] == ["OBS"]:
                while lines[index][:1] != ["END"]:
                    index += 1
                index += 1
        self.macros[name] = macro
        return index + 1

    def via_layers(self, via):
        return [layer for layer, _ in self.vias[via]]


def transform(rect, orient, size, place):
    """A macro's rectangle placed with a DEF orientation (OpenDB's convention)."""
    x1, y1, x2, y2 = rect
    width, height = size
    px, py = place
    corners = [(x1, y1), (x2, y2)]
    moved = []
    for x, y in corners:
        if orient == "N":
            moved.append((x, y))
        elif orient == "S":
            moved.append((width - x, height - y))
        elif orient == "FN":
            moved.append((width - x, y))
        elif orient == "FS":
            moved.append((x, height - y))
        elif orient == "W":
            moved.append((height - y, x))
        elif orient == "E":
            moved.append((y, width - x))
        elif orient == "FW":
            moved.append((y, x))
        elif orient == "FE":
            moved.append((height - y, width - x))
        else:
            raise DefError(f"unknown orientation {orient}")
    (ax, ay), (bx, by) = moved
    return (px + min(ax, bx), py + min(ay, by), px + max(ax, bx), py + max(ay, by))


# A wiring element is one path segment, one via or one patch rectangle:
#   ("S", layer, taper, x1, y1, x2, y2), ("V", layer, taper, x, y, via),
#   ("R", layer, taper, x, y, left, bottom, right, top)
def element_text(element):
    kind, layer, taper = element[:3]
    head = layer + (" TAPER" if taper else "")
    if kind == "S":
        x1, y1, x2, y2 = element[3:]
        return f"{head} ( {x1} {y1} ) ( {'*' if x2 == x1 else x2} {'*' if y2 == y1 else y2} )"
    if kind == "V":
        x, y, via = element[3:]
        return f"{head} ( {x} {y} ) {via}"
    x, y, left, bottom, right, top = element[3:]
    return f"{head} ( {x} {y} ) RECT ( {left} {bottom} {right} {top} )"


def parse_wiring(tokens, index, net):
    """Reads paths from a layer name up to the next '+' or ';'."""
    elements = []
    while True:
        layer = tokens[index]
        index += 1
        taper = False
        if tokens[index] == "TAPER":
            taper = True
            index += 1
        x = y = None
        last_via = False
        while tokens[index] not in ("NEW", "+", ";"):
            word = tokens[index]
            if word == "(":
                if tokens[index + 3] != ")":
                    raise DefError(f"net {net}: a path point with an extension is not read")
                nx = x if tokens[index + 1] == "*" else int(tokens[index + 1])
                ny = y if tokens[index + 2] == "*" else int(tokens[index + 2])
                if last_via:
                    raise DefError(f"net {net}: a path that goes on after a via is not read")
                if x is not None:
                    if nx != x and ny != y:
                        raise DefError(f"net {net}: diagonal segment on {layer}")
                    elements.append(("S", layer, taper, x, y, nx, ny))
                x, y = nx, ny
                index += 4
            elif word == "RECT":
                if tokens[index + 1] != "(" or tokens[index + 6] != ")" or x is None:
                    raise DefError(f"net {net}: unread RECT")
                left, bottom, right, top = (int(value) for value in tokens[index + 2:index + 6])
                elements.append(("R", layer, taper, x, y, left, bottom, right, top))
                index += 7
            elif word in ("MASK", "VIRTUAL", "STYLE", "TAPERRULE", "SHAPE"):
                raise DefError(f"net {net}: {word} in wiring is not read")
            else:
                if x is None:
                    raise DefError(f"net {net}: via {word} without a point")
                elements.append(("V", layer, taper, x, y, word))
                last_via = True
                index += 1
        if tokens[index] != "NEW":
            return elements, index
        index += 1


class Net:
    __slots__ = ("name", "lines", "pins", "properties", "elements")

    def __init__(self, lines):
        self.lines = lines
        tokens = " ".join(lines).split()
        if tokens[0] != "-":
            raise DefError(f"unread net: {lines[0][:80]}")
        self.name = tokens[1]
        index = 2
        self.pins = []
        while tokens[index] == "(":
            if tokens[index + 3] != ")":
                raise DefError(f"net {self.name}: unread connection")
            self.pins.append((tokens[index + 1], tokens[index + 2]))
            index += 4
        self.properties = []
        self.elements = []
        while tokens[index] != ";":
            if tokens[index] != "+":
                raise DefError(f"net {self.name}: unread word {tokens[index]}")
            key = tokens[index + 1]
            if key == "ROUTED":
                elements, index = parse_wiring(tokens, index + 2, self.name)
                self.elements.extend(elements)
            elif key in ("USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT"):
                self.properties.append((key, tokens[index + 2]))
                index += 3
            else:
                raise DefError(f"net {self.name}: + {key} is not read")

    def rule(self):
        for key, value in self.properties:
            if key == "NONDEFAULTRULE":
                return value
        return None


def net_text(name, pins, properties, elements):
    """A net in the style of the router's DEF, with the connections on one line."""
    head = f"    - {name}" + "".join(f" ( {inst} {pin} )" for inst, pin in pins)
    head += "".join(f" + {key} {value}" for key, value in properties)
    if not elements:
        return [head + " ;"]
    lines = [head]
    for number, element in enumerate(elements):
        lead = "+ ROUTED" if number == 0 else "NEW"
        lines.append(f"      {lead} {element_text(element)}")
    lines[-1] += " ;"
    return lines


class Design:
    """A DEF file as text, with its components and nets read on demand."""

    def __init__(self, path):
        self.path = path
        with open(path) as text:
            self.lines = text.read().split("\n")
        self.sections = {}
        names = "COMPONENTS|PINS|SPECIALNETS|NETS|VIAS|NONDEFAULTRULES|BLOCKAGES|REGIONS|GROUPS"
        for number, line in enumerate(self.lines):
            match = re.match(rf"^({names}) (\d+) ;", line)
            if match:
                self.sections[match.group(1)] = [number, None, int(match.group(2))]
            match = re.match(rf"^END ({names})$", line)
            if match:
                self.sections[match.group(1)][1] = number
            match = re.match(r"^UNITS DISTANCE MICRONS (\d+) ;", line)
            if match:
                self.units = int(match.group(1))
        for name in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS"):
            if name not in self.sections or self.sections[name][1] is None:
                raise DefError(f"{path}: no complete {name} section")
        self._components = None
        self._nets = None
        self._rules = None

    def section(self, name):
        start, end, _ = self.sections[name]
        return self.lines[start + 1:end]

    def statements(self, name):
        """Raw lines of each '- ...;' statement of a section."""
        current = []
        for line in self.section(name):
            if line.startswith("    - "):
                if current:
                    raise DefError(f"{self.path}: unterminated statement in {name}: {current[0][:80]}")
                current = [line]
            elif current:
                current.append(line)
            elif line.strip():
                raise DefError(f"{self.path}: unread line in {name}: {line[:80]}")
            if current and line.rstrip().endswith(";"):
                yield current
                current = []
        if current:
            raise DefError(f"{self.path}: unterminated statement at the end of {name}")

    def components(self):
        if self._components is None:
            self._components = {}
            for lines in self.statements("COMPONENTS"):
                words = " ".join(lines).split()
                place = None
                for index, word in enumerate(words):
                    if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                        place = (word, int(words[index + 2]), int(words[index + 3]), words[index + 5])
                self._components[words[1]] = (words[2], place)
        return self._components

    def nets(self):
        if self._nets is None:
            self._nets = {}
            for lines in self.statements("NETS"):
                net = Net(lines)
                if net.name in self._nets:
                    raise DefError(f"{self.path}: net {net.name} twice")
                self._nets[net.name] = net
        return self._nets

    def rules(self):
        """Wire widths of the nondefault rules, by rule and layer."""
        return self._rule_values()[0]

    def rule_spacings(self):
        """Spacings of the nondefault rules, by rule and layer."""
        return self._rule_values()[1]

    def _rule_values(self):
        if self._rules is None:
            self._rules = ({}, {})
            if "NONDEFAULTRULES" in self.sections:
                rule = None
                for line in self.section("NONDEFAULTRULES"):
                    words = line.split()
                    if words[:1] == ["-"]:
                        rule = words[1]
                        self._rules[0][rule] = {}
                        self._rules[1][rule] = {}
                    elif words[:2] == ["+", "LAYER"]:
                        for key, values in (("WIDTH", self._rules[0]), ("SPACING", self._rules[1])):
                            if key in words:
                                values[rule][words[2]] = int(words[words.index(key) + 1])
        return self._rules


class Geometry:
    """Shapes of wiring elements and pins, in database units."""

    def __init__(self, technology, design):
        if design.units != technology.units:
            raise DefError(f"{design.path}: {design.units} units a micron, the LEF reader takes {technology.units}")
        self.technology = technology
        self.design = design
        self.rules = design.rules()

    def element_shapes(self, element, rule=None):
        kind, layer, taper = element[:3]
        if kind == "S":
            width = self.technology.width[layer]
            if rule and not taper:
                width = self.rules[rule].get(layer, width)
            half = width // 2
            x1, y1, x2, y2 = element[3:]
            return [(layer, (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))]
        if kind == "V":
            x, y, via = element[3:]
            if via not in self.technology.vias:
                raise DefError(f"via {via} is not in the technology LEF")
            return [(name, (x + a, y + b, x + c, y + d)) for name, (a, b, c, d) in self.technology.vias[via]]
        x, y, left, bottom, right, top = element[3:]
        return [(layer, (x + left, y + bottom, x + right, y + top))]

    def element_layers(self, element):
        if element[0] == "V":
            return self.technology.via_layers(element[5])
        return [element[1]]

    def kept(self, element):
        return any(layer in self.technology.kept_layers for layer in self.element_layers(element))

    def pin_shapes(self, inst, pin):
        if inst == "PIN":
            raise DefError(f"port {pin}: the ECO does not reconnect ports")
        components = self.design.components()
        if inst not in components:
            raise DefError(f"no instance {inst}")
        master, place = components[inst]
        macro = self.technology.macros.get(master)
        if macro is None:
            raise DefError(f"instance {inst}: no LEF for {master}")
        if pin not in macro["pins"]:
            raise DefError(f"instance {inst} ({master}) has no pin {pin}")
        if place is None:
            raise DefError(f"instance {inst} is not placed")
        _, x, y, orient = place
        return [(layer, transform(rect, orient, macro["size"], (x, y))) for layer, rect in macro["pins"][pin]]


def touch(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def shapes_touch(first, second):
    return any(la == lb and touch(ra, rb) for la, ra in first for lb, rb in second)


def read_edits(path):
    edits = []
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "net" and len(words) == 2:
                edits.append(("net", words[1]))
            elif words[0] == "connect" and len(words) == 4:
                edits.append(("connect", words[1], words[2], words[3]))
            else:
                raise DefError(f"{path}:{number}: unread edit: {line.strip()}")
    return edits


def apply_edits(design, technology, edits):
    """Pins of every net after the edits, the new nets, and the changed nets in base order."""
    nets = design.nets()
    pins = {name: list(net.pins) for name, net in nets.items()}
    owner = {}
    for name, net in nets.items():
        for pin in net.pins:
            owner[pin] = name
    special_names = {lines[0].split()[1] for lines in design.statements("SPECIALNETS")}
    components = design.components()
    created = []
    for edit in edits:
        if edit[0] == "net":
            name = edit[1]
            if name in pins or name in special_names:
                raise DefError(f"net {name} exists already")
            pins[name] = []
            created.append(name)
            continue
        _, inst, pin, name = edit
        if inst not in components:
            raise DefError(f"connect: no instance {inst}")
        master = components[inst][0]
        macro = technology.macros.get(master)
        if macro is None or pin not in macro["pins"]:
            raise DefError(f"connect: {inst} ({master}) has no pin {pin}")
        if pin in macro["supplies"]:
            raise DefError(f"connect: {inst} {pin} is a supply pin")
        if name not in pins:
            raise DefError(f"connect: no net {name} (a new net needs its 'net' line first)")
        old = owner.get((inst, pin))
        if old == name:
            print(f"eco_def: {inst} {pin} is on {name} already")
            continue
        if old is not None:
            pins[old].remove((inst, pin))
        pins[name].append((inst, pin))
        owner[(inst, pin)] = name
    changed = [name for name in nets if sorted(pins[name]) != sorted(nets[name].pins)]
    return pins, created, changed + created


def wire_graph(geometry, elements, rule, pins):
    """Element shapes, element neighbours and the pins that each element touches."""
    shapes = [geometry.element_shapes(element, rule) for element in elements]
    pin_shapes = {pin: geometry.pin_shapes(*pin) for pin in pins}
    neighbours = [set() for _ in elements]
    boxes = [bounds(rect for _, rect in shape) for shape in shapes]
    order = sorted(range(len(elements)), key=lambda index: boxes[index][0])
    for position, first in enumerate(order):
        for second in order[position + 1:]:
            if boxes[second][0] > boxes[first][2]:
                break
            if touch(boxes[first], boxes[second]) and shapes_touch(shapes[first], shapes[second]):
                neighbours[first].add(second)
                neighbours[second].add(first)
    on_pins = [{pin for pin, shape in pin_shapes.items() if shapes_touch(shapes[index], shape)}
               for index in range(len(elements))]
    return shapes, neighbours, on_pins


def bounds(rects):
    rects = list(rects)
    return (min(r[0] for r in rects), min(r[1] for r in rects), max(r[2] for r in rects), max(r[3] for r in rects))


def fragments(alive, neighbours, on_pins, pins):
    """Groups of live elements and pins joined by metal, pins conducting."""
    parent = {}

    def find(item):
        while parent[item] != item:
            parent[item] = parent[parent[item]]
            item = parent[item]
        return item

    for index in alive:
        parent[("e", index)] = ("e", index)
    for pin in pins:
        parent[("p", pin)] = ("p", pin)
    for index in alive:
        for other in neighbours[index]:
            if other in alive:
                parent[find(("e", index))] = find(("e", other))
        for pin in on_pins[index]:
            if pin in pins:
                parent[find(("e", index))] = find(("p", pin))
    groups = defaultdict(lambda: ([], []))
    for item in parent:
        group = groups[find(item)]
        (group[0] if item[0] == "e" else group[1]).append(item[1])
    return [(sorted(elements), pins_of) for elements, pins_of in groups.values()]


def idle_via(shapes, index, near):
    """True if a via meets its neighbours on one metal layer only."""
    used = set()
    for other in near:
        for layer, rect in shapes[index]:
            if any(layer == second_layer and touch(rect, second) for second_layer, second in shapes[other]):
                used.add(layer)
    return len(used) <= 1


def joined_without(index, near, neighbours, alive):
    """True if the neighbours of an element stay joined when it is taken out."""
    near = list(near)
    seen = {near[0]}
    stack = [near[0]]
    while stack:
        item = stack.pop()
        for other in neighbours[item]:
            if other in alive and other != index and other not in seen:
                seen.add(other)
                stack.append(other)
    return all(other in seen for other in near)


def dead_end(element, shape, near_shapes):
    """True if a segment longer than its width meets its neighbours at one end only."""
    if element[0] != "S":
        return False
    ((layer, rect),) = shape
    width = min(rect[2] - rect[0], rect[3] - rect[1])
    x1, y1, x2, y2 = element[3:]
    if abs(x2 - x1) + abs(y2 - y1) <= 2 * width:
        return False
    half = width // 2
    others = [other for shapes in near_shapes for other_layer, other in shapes
              if other_layer == layer and touch(other, rect)]
    for (x, y), (far_x, far_y) in (((x1, y1), (x2, y2)), ((x2, y2), (x1, y1))):
        end = (x - half, y - half, x + half, y + half)
        far = (far_x, far_y, far_x, far_y)
        if all(touch(other, end) and not touch(other, far) for other in others):
            return True
    return False


def prune(geometry, net, new_pins, zones=(), peel=True, access=()):
    """Splits a routed net's wiring for its new pins.

    Elements over a pin that leaves the net go first, and so do elements in the zones
    (layer, rectangle) that other routes need clear, unless they lie on a remaining pin.
    Then every element that hangs loose is peeled off, again and again: one with one
    neighbour or none, a segment whose neighbours all meet it at one end, and a via that
    joins nothing across its layers, as long as its neighbours stay joined and it lies
    on no remaining pin. Elements on the kept layers are never removed. A kept Via3 left
    with nothing on Metal3 gets back its smallest Metal3 neighbour, since its pad alone
    would break the minimum area rule. Without peel the loose elements stay, for a net
    whose pieces need their wire to hold a terminal. Returns the kept element indices,
    the fragments left, each a list of element indices and the remaining pins on it,
    and the patches that bring small parts to the minimum area.
    """
    remaining = set(new_pins) & set(net.pins)
    leaving = set(net.pins) - remaining
    shapes, neighbours, on_pins = wire_graph(geometry, net.elements, net.rule(), net.pins)
    kept = {index for index, element in enumerate(net.elements) if geometry.kept(element)}
    alive = set(range(len(net.elements)))
    for index in list(alive):
        if on_pins[index] & leaving:
            if index in kept:
                raise DefError(f"net {net.name}: a shape on a kept layer lies on a leaving pin")
            alive.discard(index)
        elif index not in kept and not on_pins[index] & remaining and shapes_touch(shapes[index], zones):
            alive.discard(index)
    held_access = set()
    for index in alive:
        element = net.elements[index]
        if element[0] == "V" and "Via1" in geometry.element_layers(element) and on_pins[index] & set(access):
            held_access.add(index)
            reach = [(layer, rect) for layer, rect in shapes[index] if layer == "Metal2"]
            for _ in range(3):
                wires = {other for item in held_access for other in neighbours[item] & alive
                         if net.elements[other][0] != "V" and net.elements[other][1] == "Metal2"
                         and shapes_touch(reach, shapes[other])} - held_access
                held_access |= wires
                reach += [shape for other in wires for shape in shapes[other]]
                if any(net.elements[other][0] == "S" and abs(net.elements[other][5] - net.elements[other][3])
                       + abs(net.elements[other][6] - net.elements[other][4]) >= 2 * TERMINAL_LENGTH
                       for other in wires):
                    break
    changed = peel
    while changed:
        changed = False
        for index in sorted(alive):
            if index in kept or on_pins[index] & remaining or index in held_access:
                continue
            near = neighbours[index] & alive
            element = net.elements[index]
            if len(near) <= 1 or (((element[0] == "V" and idle_via(shapes, index, near))
                                   or dead_end(element, shapes[index], [shapes[other] for other in near]))
                                  and joined_without(index, near, neighbours, alive)):
                alive.discard(index)
                changed = True
    for index in kept:
        element = net.elements[index]
        if element[0] != "V" or "Metal3" not in geometry.element_layers(element):
            continue
        pad = [(layer, rect) for layer, rect in shapes[index] if layer == "Metal3"]
        lower = [other for other in neighbours[index] if shapes_touch(pad, shapes[other])
                 and net.elements[other][0] != "V" and net.elements[other][1] == "Metal3"]
        if lower and not any(other in alive for other in lower):
            alive.add(min(lower, key=lambda other: union_area([rect for _, rect in shapes[other]])))
    groups = []
    for elements, pins_of in fragments(alive, neighbours, on_pins, remaining):
        if not pins_of and not any(index in kept for index in elements):
            alive.difference_update(elements)
        else:
            groups.append((elements, pins_of))
    patches = fill_min_area(geometry, net, shapes, neighbours, on_pins, alive, leaving, remaining, zones)
    return sorted(alive), groups, patches


# Held wiring of a pruned net must meet the minimum area on every layer below the kept
# ones, because the router cannot mend a held shape. A short piece goes back first, cut
# from a removed wire of the net that meets the small part, so it lies where the base
# had metal. Where no such wire exists, the part is lengthened by a patch kept clear of
# other nets by the layer spacing and this margin.
PATCH_MARGIN = 100
PATCH_STEP = 10
LOWER_METALS = ("Metal1", "Metal2", "Metal3")


def layer_parts(rects):
    """Groups of touching rectangles."""
    parent = list(range(len(rects)))

    def find(item):
        while parent[item] != item:
            parent[item] = parent[parent[item]]
            item = parent[item]
        return item

    for first in range(len(rects)):
        for second in range(first + 1, len(rects)):
            if touch(rects[first], rects[second]):
                parent[find(first)] = find(second)
    parts = defaultdict(list)
    for index in range(len(rects)):
        parts[find(index)].append(index)
    return list(parts.values())


def grown_piece(rect, part_box, area, current):
    """The shortest piece of a wire, from its side at a part, that brings the part to the area."""
    width = min(rect[2] - rect[0], rect[3] - rect[1])
    if width <= 0:
        return None
    vertical = rect[3] - rect[1] > rect[2] - rect[0]
    low, high = (1, 3) if vertical else (0, 2)
    length = -(-(area - current) // width)
    length = -(-length // PATCH_STEP) * PATCH_STEP
    piece = list(rect)
    if rect[low] >= part_box[low] and rect[low] <= part_box[high]:
        start = max(rect[low], min(part_box[high], rect[high]))
        piece[low], piece[high] = rect[low], min(rect[high], start + length)
    elif rect[high] <= part_box[high] and rect[high] >= part_box[low]:
        end = min(rect[high], max(part_box[low], rect[low]))
        piece[low], piece[high] = max(rect[low], end - length), rect[high]
    else:
        return None
    return tuple(piece)


def other_shapes(geometry, layer):
    """Shapes of every net on a layer in the base, indexed by place."""
    cache = geometry.__dict__.setdefault("_layer_index", {})
    if layer not in cache:
        index = defaultdict(list)
        for name, net in geometry.design.nets().items():
            for element in net.elements:
                if layer not in geometry.element_layers(element) and element[0] != "V":
                    continue
                for shape_layer, rect in geometry.element_shapes(element, net.rule()):
                    if shape_layer == layer:
                        for cell in grid_cells(rect):
                            index[cell].append((name, rect))
        cache[layer] = index
    return cache[layer]


def grid_cells(rect, step=5000):
    return [(column, row) for column in range(rect[0] // step, rect[2] // step + 1)
            for row in range(rect[1] // step, rect[3] // step + 1)]


def patch_clear(geometry, net, layer, patch, margin):
    room = geometry.technology.spacing[layer] + margin
    band = (patch[0] - room, patch[1] - room, patch[2] + room, patch[3] + room)
    index = other_shapes(geometry, layer)
    for cell in grid_cells(band):
        for name, rect in index.get(cell, ()):
            if name != net.name and touch(rect, band):
                return False
    if "_pin_index" not in geometry.__dict__:
        geometry._pin_index = PinIndex(geometry)
    for name, pin, pin_layer, shape in geometry._pin_index.near(band):
        if pin_layer == layer and touch(shape, band):
            return False
    return True


def fill_min_area(geometry, net, shapes, neighbours, on_pins, alive, leaving, remaining, zones):
    """Pieces that bring each held part on Metal1 to Metal3 to the minimum area."""
    technology = geometry.technology
    pin_rects = [(layer, rect) for pin in remaining for layer, rect in geometry.pin_shapes(*pin)]
    patches = []
    for layer in LOWER_METALS:
        owners = [(index, rect) for index in sorted(alive) for shape_layer, rect in shapes[index]
                  if shape_layer == layer]
        rects = [rect for _, rect in owners]
        pins_here = [rect for pin_layer, rect in pin_rects if pin_layer == layer]
        area = technology.area[layer]
        for part in layer_parts(rects):
            members = [rects[item] for item in part]
            if any(touch(pin, rect) for pin in pins_here for rect in members):
                continue
            current = union_area(members)
            if current >= area:
                continue
            part_indices = {owners[item][0] for item in part}
            box = bounds(members)
            added = None
            candidates = []
            for index in sorted(set().union(*(neighbours[item] for item in part_indices)) - alive):
                element = net.elements[index]
                if element[0] == "V" or on_pins[index] & leaving:
                    continue
                for shape_layer, rect in shapes[index]:
                    if shape_layer == layer and any(touch(rect, member) for member in members):
                        piece = grown_piece(rect, box, area, current)
                        if piece and union_area(members + [piece]) >= area:
                            in_zone = shapes_touch([(layer, piece)], zones)
                            candidates.append((in_zone, union_area([piece]), piece))
            if candidates:
                added = min(candidates)[2]
            else:
                added = (extension_patch(geometry, net, layer, members, box, area, current, PATCH_MARGIN)
                         or extension_patch(geometry, net, layer, members, box, area, current, 0))
            if added is None and all(net.elements[owners[item][0]][0] == "V" and not on_pins[owners[item][0]]
                                     and not geometry.kept(net.elements[owners[item][0]]) for item in part):
                alive.difference_update(owners[item][0] for item in part)
                continue
            if added is None:
                print(f"eco_def: net {net.name}: a held part on {layer} at {box} stays under the minimum area, "
                      f"no room to grow it", file=sys.stderr)
                continue
            patches.append((layer, added))
    return patches


def extension_patch(geometry, net, layer, members, box, area, current, margin):
    """The part's bounding box, filled and lengthened on one side, so that it leaves no notch."""
    vertical = geometry.technology.direction.get(layer) == "VERTICAL"
    sides = ((1, 3), (0, 2)) if vertical else ((0, 2), (1, 3))
    for low, high in sides:
        for towards_high in (True, False):
            length = PATCH_STEP
            while length <= 2000:
                patch = list(box)
                if towards_high:
                    patch[high] = box[high] + length
                else:
                    patch[low] = box[low] - length
                patch = tuple(patch)
                if union_area(members + [patch]) >= area:
                    break
                length += PATCH_STEP
            else:
                continue
            if patch_clear(geometry, net, layer, patch, margin):
                return patch
    return None


class PinIndex:
    """Instance pin shapes by place."""

    def __init__(self, geometry, step=20000):
        self.geometry = geometry
        self.step = step
        self.cells = defaultdict(list)
        technology = geometry.technology
        for name, (master, place) in geometry.design.components().items():
            macro = technology.macros.get(master)
            if macro is None or place is None or not macro["pins"]:
                continue
            _, x, y, orient = place
            box = transform((0, 0) + macro["size"], orient, macro["size"], (x, y))
            for column in range(box[0] // step, box[2] // step + 1):
                for row in range(box[1] // step, box[3] // step + 1):
                    self.cells[(column, row)].append(name)

    def near(self, rect):
        names = set()
        for column in range(rect[0] // self.step, rect[2] // self.step + 1):
            for row in range(rect[1] // self.step, rect[3] // self.step + 1):
                names.update(self.cells.get((column, row), ()))
        for name in names:
            master = self.geometry.design.components()[name][0]
            for pin in self.geometry.technology.macros[master]["pins"]:
                for layer, shape in self.geometry.pin_shapes(name, pin):
                    yield name, pin, layer, shape


# A terminal is a pin of the route net drawn over a kept wire of the net, in place of
# the wire's free middle. The held wire keeps only its ends, where other shapes of the
# net join it, each at the wire's spacing from the terminal, so no other wire fits
# between them and the router lands on the terminal as on any pin. The splice restores
# the wire whole. Each end is kept long enough for the minimum area rule, since the
# router counts a held shape below it as a fault that it cannot mend.
TERMINAL_LAYERS = ("Metal2", "Metal3")
TERMINAL_LENGTH = 400


def subtract(interval, cuts):
    """Parts of an interval that no cut covers."""
    parts = [interval]
    for low, high in cuts:
        parts = [piece for start, end in parts for piece in ((start, min(end, low)), (max(start, high), end))
                 if piece[0] < piece[1]]
    return parts


def union_area(rects):
    xs = sorted({value for rect in rects for value in (rect[0], rect[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        covered = 0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def end_length(rect, axis, towards_high, neighbours, limit, area):
    """Shortest held end of a wire, from one of its ends, that meets the minimum area."""
    for length in range(0, limit + 1, 20):
        piece = list(rect)
        if towards_high:
            piece[axis[1]] = rect[axis[0]] + length
        else:
            piece[axis[0]] = rect[axis[1]] - length
        piece = tuple(piece)
        if piece[axis[1]] <= piece[axis[0]]:
            continue
        if union_area([piece] + [shape for shape in neighbours if touch(shape, piece)]) >= area:
            return length
    return None


def place_terminal(geometry, net, kept, group, target, pins_index, zones=()):
    """The terminal on a fragment's wires nearest the target point.

    Returns (element index, terminal rectangle, held ends of the wire), or None where no
    wire of the fragment on the terminal layers has a free middle long enough.
    """
    rule = net.rule()
    shapes = {index: geometry.element_shapes(net.elements[index], rule) for index in kept}
    best = None
    for index in group:
        element = net.elements[index]
        if element[0] != "S" or element[1] not in TERMINAL_LAYERS:
            continue
        layer = element[1]
        gap = geometry.technology.spacing[layer] + 10
        area = geometry.technology.area[layer]
        ((_, rect),) = shapes[index]
        vertical = element[3] == element[5]
        axis = (1, 3) if vertical else (0, 2)
        side = (0, 2) if vertical else (1, 3)
        start, end = rect[axis[0]], rect[axis[1]]
        band = list(rect)
        band[side[0]] -= gap
        band[side[1]] += gap
        band = tuple(band)
        joined = [other_rect for other in kept if other != index
                  for other_layer, other_rect in shapes[other] if other_layer == layer and touch(other_rect, band)]
        busy = joined + [shape for _, _, pin_layer, shape in pins_index.near(band)
                         if pin_layer == layer and touch(shape, band)]
        busy += [zone for zone_layer, zone in zones if zone_layer == layer and touch(zone, band)]
        cuts = [(shape[axis[0]] - gap, shape[axis[1]] + gap) for shape in busy]
        for low, high in subtract((start, end), cuts):
            if low > start:
                length = end_length(rect, axis, True, joined, end - start, area)
                if length is None:
                    continue
                low = max(low, start + length + gap)
            if high < end:
                length = end_length(rect, axis, False, joined, end - start, area)
                if length is None:
                    continue
                high = min(high, end - length - gap)
            if high - low < TERMINAL_LENGTH:
                continue
            terminal = list(rect)
            terminal[axis[0]], terminal[axis[1]] = low, high
            terminal = tuple(terminal)
            dx = max(terminal[0] - target[0], 0, target[0] - terminal[2])
            dy = max(terminal[1] - target[1], 0, target[1] - terminal[3])
            pieces = []
            if low > start:
                piece = list(rect)
                piece[axis[1]] = low - gap
                pieces.append(tuple(piece))
            if high < end:
                piece = list(rect)
                piece[axis[0]] = high + gap
                pieces.append(tuple(piece))
            score = (dx + dy, -(high - low))
            if best is None or score < best[0]:
                best = (score, index, terminal, pieces)
    return None if best is None else best[1:]


def centre(rect):
    return ((rect[0] + rect[2]) // 2, (rect[1] + rect[3]) // 2)


def pin_centre(geometry, pin):
    return centre(bounds(rect for _, rect in geometry.pin_shapes(*pin)))


# Room kept around every pin that joins a net, and every pin that a kept net must reach
# again: held wiring of a changed net on the pin's layer or the one above it, nearer
# than this, is taken off. The other pins of a net routed anew keep the room that they
# had in the base.
PIN_ROOM = 500
METAL_ABOVE = {"Metal1": "Metal2", "Metal2": "Metal3", "Metal3": "Metal3"}


def pin_zones(geometry, pins):
    zones = []
    for pin in pins:
        for layer, (x1, y1, x2, y2) in geometry.pin_shapes(*pin):
            rect = (x1 - PIN_ROOM, y1 - PIN_ROOM, x2 + PIN_ROOM, y2 + PIN_ROOM)
            zones += [(layer, rect), (METAL_ABOVE.get(layer, layer), rect)]
    return zones


def join_plan(geometry, net, new_pins, room, pins_index, zones, peel=True, extra=(), access=()):
    """Pruned wiring, joining and loose pins, and a terminal on each wired piece.

    The terminals are None when a piece with shapes on the kept layers has no room for
    one. A piece without such shapes and without room is taken off, its pins loose.
    """
    kept, groups, patches = prune(geometry, net, new_pins, room, peel, access)
    joining = [pin for pin in new_pins if pin not in net.pins]
    loose = [pins_of[0] for elements, pins_of in groups if not elements] + list(extra)
    wired = [group for group in groups if group[0]]
    terminals = []
    if len(wired) + len(joining) + len(loose) <= 1:
        return kept, joining, loose, terminals, patches
    points = [pin_centre(geometry, pin) for pin in joining + loose]
    boxes = [bounds(rect for index in elements for _, rect in geometry.element_shapes(net.elements[index], net.rule()))
             for elements, _ in wired]
    for number, (elements, pins_of) in enumerate(wired):
        own = centre(boxes[number])
        others = points + [centre(box) for other, box in enumerate(boxes) if other != number]
        target = min(others, key=lambda point: abs(point[0] - own[0]) + abs(point[1] - own[1]))
        found = place_terminal(geometry, net, kept, elements, target, pins_index, zones)
        if found:
            terminals.append(found)
        elif any(geometry.kept(net.elements[index]) for index in elements):
            return kept, joining, loose, None, patches
        else:
            kept = [index for index in kept if index not in set(elements)]
            loose += pins_of
    held = [shape for index in kept for shape in geometry.element_shapes(net.elements[index], net.rule())]
    patches = [patch for patch in patches if shapes_touch([patch], held)]
    return kept, joining, loose, terminals, patches


# A pin whose access via in the base has another net's Metal2 this near, beyond the
# spacing, keeps that access when its net is routed anew, because the router picks its
# own way in and finds none clear beside held wiring.
TIGHT_ACCESS = 40


def tight_pins(geometry, net, pins):
    index = other_shapes(geometry, "Metal2")
    room = geometry.technology.spacing["Metal2"] + TIGHT_ACCESS
    found = []
    for pin in pins:
        pin_shapes = geometry.pin_shapes(*pin)
        for element in net.elements:
            if element[0] != "V" or "Via1" not in geometry.element_layers(element):
                continue
            shapes = geometry.element_shapes(element, net.rule())
            if not shapes_touch(shapes, pin_shapes):
                continue
            for layer, pad in shapes:
                if layer != "Metal2":
                    continue
                band = (pad[0] - room, pad[1] - room, pad[2] + room, pad[3] + room)
                if any(name != net.name and touch(rect, band)
                       for cell in grid_cells(band) for name, rect in index.get(cell, ())):
                    found.append(pin)
    return sorted(set(found))


def plan(design, technology, edits, reroute_lower=False):
    """What happens to each changed net: its kept wiring, route net and terminals.

    A new net is routed. A changed net keeps its pruned wiring, and a route net joins its
    new pins and the pieces of its wiring through terminals. A piece on Metal1 to Metal3
    with no room for a terminal is taken off, and its pins are routed instead. With
    reroute_lower, a changed net on Metal1 to Metal3 alone that is not a clock net is
    routed anew, except the wiring of its pins with a tight access via in the base, which
    is held and joined through a terminal like a kept piece. A piece that cannot hold a
    terminal once the pin zones are cleared keeps its loose wire, and only then the
    wire in the zones. Taking wiring off can make more pins to reach, so the choice is
    repeated until it holds.
    """
    geometry = Geometry(technology, design)
    pins, _, changed = apply_edits(design, technology, edits)
    nets = design.nets()
    pins_index = PinIndex(geometry)
    modes = {}
    tight = {}
    for name in changed:
        net = nets.get(name)
        if net is None or not net.elements:
            modes[name] = "route"
        elif (any(geometry.kept(element) for element in net.elements) or not reroute_lower
              or dict(net.properties).get("USE") == "CLOCK"):
            modes[name] = "join"
        else:
            tight[name] = tight_pins(geometry, net, [pin for pin in pins[name] if pin in net.pins])
            modes[name] = "access" if tight[name] else "route"
    targets = set()
    while True:
        results = {}
        reached = set()
        zones = pin_zones(geometry, targets)
        for name in changed:
            net = nets.get(name)
            if modes[name] == "access":
                held = tight[name] + [pin for pin in pins[name] if pin not in net.pins]
                others = [pin for pin in pins[name] if pin in net.pins and pin not in tight[name]]
                kept, joining, loose, terminals, patches = join_plan(geometry, net, held, zones, pins_index,
                                                                     zones, True, others, tight[name])
                if terminals:
                    reached.update(joining + loose)
                    results[name] = (kept, joining, loose, terminals, patches)
                    continue
                modes[name] = "route"
            if modes[name] == "route":
                reached.update(pin for pin in pins[name] if net is None or pin not in net.pins)
                continue
            for room, peel in ((zones, True), (zones, False), ((), True)):
                kept, joining, loose, terminals, patches = join_plan(geometry, net, pins[name], room, pins_index,
                                                                     zones, peel)
                if terminals is not None:
                    break
            else:
                raise DefError(f"net {name}: no wire of a piece on {'/'.join(TERMINAL_LAYERS)} "
                               f"is long and clear enough for a terminal")
            if modes[name] == "keep" and len(terminals) + len(joining) + len(loose) > 1:
                modes[name] = "route"
                reached.update(joining)
                continue
            if len(terminals) + len(joining) + len(loose) > 1:
                reached.update(joining + loose)
            results[name] = (kept, joining, loose, terminals, patches)
        if reached <= targets:
            break
        targets |= reached

    plans = []
    for name in changed:
        net = nets.get(name)
        upper = net is not None and any(geometry.kept(element) for element in net.elements)
        entry = {"net": name, "pins": pins[name], "upper": upper, "kept": [], "cuts": {}, "patches": [],
                 "route": None, "route_pins": [], "terminals": []}
        plans.append(entry)
        if modes[name] == "route":
            entry.update(route=name, route_pins=pins[name])
            continue
        kept, joining, loose, terminals, patches = results[name]
        entry["kept"] = kept
        entry["patches"] = [[layer, list(rect)] for layer, rect in patches]
        if len(terminals) + len(joining) + len(loose) <= 1:
            continue
        entry["route"] = name + "__eco"
        entry["route_pins"] = joining + loose
        for index, terminal, pieces in terminals:
            entry["cuts"][index] = pieces
            entry["terminals"].append({"layer": net.elements[index][1], "rect": terminal})
    return pins, plans


def rect_lines(layer, rect):
    x1, y1, x2, y2 = rect
    # The reader refuses a rectangle whose width and height are both odd.
    if (x2 - x1) % 2 and (y2 - y1) % 2:
        return [f"      + RECT {layer} ( {x1} {y1} ) ( {x2 - 1} {y2} )",
                f"      + RECT {layer} ( {x1 + 1} {y1} ) ( {x2} {y2} )"]
    return [f"      + RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )"]


def special_lines(geometry, name, pins, elements, rule, use, cuts=None):
    """A net's wiring as special wiring, each segment and patch as a rectangle."""
    lines = [f"    - {name}" + "".join(f" ( {inst} {pin} )" for inst, pin in pins)]
    for index, element in enumerate(elements):
        if element[0] == "V":
            lines.append(f"      + ROUTED {element[1]} 0 ( {element[3]} {element[4]} ) {element[5]}")
            continue
        ((layer, rect),) = geometry.element_shapes(element, rule)
        for piece in (cuts or {}).get(index, [rect]):
            lines += rect_lines(layer, piece)
    lines.append(f"      + USE {use} ;")
    return lines


def write_scratch(design, technology, pins, plans, path):
    geometry = Geometry(technology, design)
    nets = design.nets()
    changed = {entry["net"]: entry for entry in plans}
    held = []
    for name, net in nets.items():
        use = dict(net.properties).get("USE", "SIGNAL")
        if name not in changed:
            held.append(special_lines(geometry, name, net.pins, net.elements, net.rule(), use))
            continue
        entry = changed[name]
        if entry["route"] == name:
            continue
        route_pins = set(map(tuple, entry["route_pins"]))
        remaining = [pin for pin in pins[name] if tuple(pin) not in route_pins]
        kept = [net.elements[index] for index in entry["kept"]]
        cuts = {entry["kept"].index(index): pieces for index, pieces in entry["cuts"].items()}
        lines = special_lines(geometry, name, remaining, kept, net.rule(), use, cuts)
        for layer, rect in entry.get("patches", []):
            lines[-1:-1] = rect_lines(layer, tuple(rect))
        held.append(lines)
    routed = []
    terminals = []
    count = itertools.count()
    for entry in plans:
        if entry["route"] is None:
            continue
        net = nets.get(entry["net"])
        properties = list(net.properties) if net else [("USE", "SIGNAL")]
        for terminal in entry["terminals"]:
            terminal["name"] = f"eco_terminal_{next(count)}"
        connections = list(entry["route_pins"]) + [("PIN", terminal["name"]) for terminal in entry["terminals"]]
        routed.append(net_text(entry["route"], connections, properties, []))
        for terminal in entry["terminals"]:
            x1, y1, x2, y2 = terminal["rect"]
            terminals.append([f"    - {terminal['name']} + NET {entry['route']} + DIRECTION INOUT + USE SIGNAL",
                              "      + PORT",
                              f"        + LAYER {terminal['layer']} ( {x1} {y1} ) ( {x2} {y2} )",
                              "        + FIXED ( 0 0 ) N ;"])
    lines = design.lines
    pin_start, pin_end, pin_count = design.sections["PINS"]
    special_start, special_end, special_count = design.sections["SPECIALNETS"]
    net_start, net_end, _ = design.sections["NETS"]
    if not (pin_end < special_start < special_end < net_start):
        raise DefError(f"{design.path}: PINS, SPECIALNETS and NETS are not in that order")
    with open(path, "w") as out:
        for part in (lines[:pin_start], [f"PINS {pin_count + len(terminals)} ;"], lines[pin_start + 1:pin_end],
                     [line for block in terminals for line in block], lines[pin_end:special_start],
                     [f"SPECIALNETS {special_count + len(held)} ;"], lines[special_start + 1:special_end],
                     [line for block in held for line in block], lines[special_end:net_start],
                     [f"NETS {len(routed)} ;"], [line for block in routed for line in block], lines[net_end:]):
            out.write("\n".join(part) + "\n")


def splice(design, technology, plans, routed_path, path):
    """The base DEF with each changed net's kept wiring and its new wiring."""
    routed = Design(routed_path)
    if routed.section("COMPONENTS") != design.section("COMPONENTS"):
        raise DefError(f"{routed_path}: the router changed the components")
    route_nets = {}
    wanted = {entry["route"] for entry in plans if entry["route"]}
    for lines in routed.statements("NETS"):
        name = lines[0].split()[1]
        if name in wanted:
            route_nets[name] = Net(lines)
    nets = design.nets()
    geometry = Geometry(technology, design)
    blocks = {}
    for entry in plans:
        name = entry["net"]
        net = nets.get(name)
        elements = [net.elements[index] for index in entry["kept"]] if net else []
        for layer, (x1, y1, x2, y2) in entry.get("patches", []):
            elements.append(("R", layer, False, x1, y1, 0, 0, x2 - x1, y2 - y1))
        if entry["route"]:
            if entry["route"] not in route_nets:
                raise DefError(f"{routed_path}: no route net {entry['route']}")
            new = route_nets[entry["route"]].elements
            upper = [element for element in new if geometry.kept(element)]
            if upper:
                raise DefError(f"net {name}: the router drew {element_text(upper[0])} on a kept layer")
            seen = set(elements)
            elements += [element for element in new if element not in seen]
        properties = list(net.properties) if net else [("USE", "SIGNAL")]
        blocks[name] = net_text(name, [tuple(pin) for pin in entry["pins"]], properties, elements)
    lines = design.lines
    net_start, net_end, net_count = design.sections["NETS"]
    created = [entry["net"] for entry in plans if entry["net"] not in nets]
    with open(path, "w") as out:
        out.write("\n".join(lines[:net_start]) + "\n")
        out.write(f"NETS {net_count + len(created)} ;\n")
        for statement in design.statements("NETS"):
            name = statement[0].split()[1]
            out.write("\n".join(blocks.get(name, statement)) + "\n")
        for name in created:
            out.write("\n".join(blocks[name]) + "\n")
        out.write("\n".join(lines[net_end:]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    prepare = commands.add_parser("prepare", help="the scratch design and the plan of the changed nets")
    prepare.add_argument("base_def")
    prepare.add_argument("edits")
    prepare.add_argument("scratch_def")
    prepare.add_argument("plan")
    prepare.add_argument("--reroute-lower", action="store_true",
                         help="route changed nets on Metal1 to Metal3 anew, in place of joining their kept wiring")
    joining = commands.add_parser("splice", help="the final DEF from the base and the routed scratch design")
    joining.add_argument("base_def")
    joining.add_argument("plan")
    joining.add_argument("routed_def")
    joining.add_argument("final_def")
    args = parser.parse_args()

    try:
        technology = Technology(lef_files())
        design = Design(args.base_def)
        if args.command == "prepare":
            pins, plans = plan(design, technology, read_edits(args.edits), args.reroute_lower)
            write_scratch(design, technology, pins, plans, args.scratch_def)
            with open(args.plan, "w") as out:
                json.dump({"edits": os.path.abspath(args.edits), "nets": plans}, out, indent=1)
            for entry in plans:
                how = ("routed anew" if entry["route"] == entry["net"] else
                       f"{len(entry['kept'])} elements kept, {len(entry['route_pins'])} pins and "
                       f"{len(entry['terminals'])} terminals routed" if entry["route"] else
                       f"{len(entry['kept'])} elements kept, nothing to route")
                print(f"eco_def: {entry['net']} ({'upper' if entry['upper'] else 'lower'}): {how}")
        else:
            with open(args.plan) as text:
                plans = json.load(text)["nets"]
            for entry in plans:
                entry["cuts"] = {int(key): value for key, value in entry["cuts"].items()}
            splice(design, technology, plans, args.routed_def, args.final_def)
    except (DefError, OSError) as error:
        print(f"eco_def: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
