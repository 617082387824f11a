#!/usr/bin/env python3
"""Puts each new cell of a logical patch on a free spare cell near its loads.

    python3 scripts/spare_assign.py PATCH BASE.v BASE.def --chains CHAINS \\
        --edits EDITS --use CSV --chains-out CHAINS_OUT

A cell goes to the nearest free spare of its kind from the centre of the pins it
drives and the drivers it reads (of the drivers alone, or of named cells, where
the patch asks for it), once the new cells among those have places. A
spare flop takes the clock, reset and scan enable of the nearest flop of its
group whose clock leaf has room for one more sink, and follows that flop on its
scan chain. The edit list holds every connection that changes, for the
metal-only routing stage.
"""
import argparse
import re
import sys
from collections import defaultdict

import eco_netlist as E

MASTERS = {"nand2": "sg13g2_nand2_1", "nor2": "sg13g2_nor2_1", "inv": "sg13g2_inv_1",
           "mux2": "sg13g2_mux2_1", "a21oi": "sg13g2_a21oi_1", "o21ai": "sg13g2_o21ai_1",
           "buf": "sg13g2_buf_4", "flop": "sg13g2_sdfrbpq_1"}
OUTPUTS = {"Y", "X", "Q"}


def def_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def read_components(path):
    """Master and place of every placed component, and the names of those that the DEF
    marks with a SOURCE attribute (the flow's timing buffers, fill and taps)."""
    places = {}
    sourced = set()
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+(\+\s+SOURCE\s+\S+\s+)?\+\s+(PLACED|FIXED)"
                         r"\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = pattern.match(line)
                if match:
                    name = match.group(1).replace("\\", "")
                    places[name] = (match.group(2), int(match.group(5)) / 1000, int(match.group(6)) / 1000)
                    if match.group(3):
                        sourced.add(name)
    if not places:
        raise SystemExit(f"spare_assign: FAIL no placed components in {path}")
    return places, sourced


def read_patch(path):
    cells, moves = [], []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "cell" and len(words) >= 4:
                name, kind = words[1], words[2]
                role_words, pins = [], {}
                for word in words[3:]:
                    if "=" in word and re.match(r"^[@A-Z][\w]*=", word):
                        pin, net = word.split("=", 1)
                        pins[pin] = net
                    else:
                        role_words.append(word)
                if kind not in MASTERS:
                    raise SystemExit(f"spare_assign: FAIL {path}:{number}: unknown kind {kind}")
                cells.append((name, kind, " ".join(role_words), pins))
            elif words[0] == "connect" and len(words) == 4:
                moves.append(tuple(words[1:]))
            else:
                raise SystemExit(f"spare_assign: FAIL {path}:{number}: unread line")
    return cells, moves


def read_chains(path):
    chains = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "CHAIN":
                chains.append([int(words[1]), []])
            else:
                chains[-1][1].append(words[0])
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patch")
    parser.add_argument("netlist")
    parser.add_argument("placed_def")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--use", required=True)
    parser.add_argument("--chains-out", required=True)
    parser.add_argument("--source", default="the patch")
    args = parser.parse_args()

    cells, moves = read_patch(args.patch)
    netlist = E.Netlist(args.netlist)
    places, sourced = read_components(args.placed_def)
    spares = defaultdict(list)
    for name, (master, x, y) in places.items():
        if name.startswith("spare_") and master != "sg13g2_tielo":
            spares[master].append(name)
    free = {master: set(names) for master, names in spares.items()}

    new_nets = set()
    for _, _, _, pins in cells:
        for pin, net in pins.items():
            if net.startswith("eco_"):
                new_nets.add(net)
    for _, _, net in moves:
        if net.startswith("eco_"):
            new_nets.add(net)
    moved_onto = defaultdict(list)
    for instance, pin, net in moves:
        if instance not in places:
            raise SystemExit(f"spare_assign: FAIL {instance} is not placed")
        moved_onto[net].append(instance)
    drivers = {}
    for name, _, _, pins in cells:
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = name
    readers = defaultdict(list)
    for name, _, _, pins in cells:
        for pin, net in pins.items():
            if pin not in OUTPUTS and not pin.startswith("@"):
                readers[net].append(name)

    where = {}
    assigned = {}

    def anchors(name, pins):
        near = pins.get("@near", "")
        if near.startswith("cells:"):
            missing = [cell for cell in near[6:].split(",") if cell not in places]
            if missing:
                raise SystemExit(f"spare_assign: FAIL {name} is to stand by {missing[0]}, which is not placed")
            return [places[cell][1:] for cell in near[6:].split(",")]
        points = []
        for pin, net in pins.items():
            if pin.startswith("@") or net == "@low":
                continue
            if pin in OUTPUTS and pins.get("@near") == "inputs":
                continue
            if pin in OUTPUTS:
                points += [places[i][1:] for i in moved_onto.get(net, [])]
                points += [where[c] for c in readers.get(net, []) if c in where]
            elif net in new_nets:
                if drivers.get(net) in where:
                    points.append(where[drivers[net]])
            else:
                # As revision B1's assignment was made and routed, a driver that the DEF
                # marks with a SOURCE attribute (one of the flow's timing buffers) is no
                # anchor: the reader of that time skipped such components. Read in, they
                # would move about twenty cells to other spares.
                driver = netlist.driver.get(net)
                if driver and driver[0] in places and driver[0] not in sourced:
                    points.append(places[driver[0]][1:])
        return points

    pending = list(cells)
    scarcity = {kind: len(spares[MASTERS[kind]]) for kind in MASTERS}
    while pending:
        ready = []
        for cell in pending:
            points = anchors(cell[0], cell[3])
            if points:
                ready.append((scarcity[cell[1]], cell, points))
        if not ready:
            raise SystemExit("spare_assign: FAIL cells with no placed neighbour: "
                             + ", ".join(c[0] for c in pending))
        ready.sort(key=lambda item: item[0])
        for _, cell, points in ready:
            name, kind = cell[0], cell[1]
            x = sum(p[0] for p in points) / len(points)
            y = sum(p[1] for p in points) / len(points)
            master = MASTERS[kind]
            if not free.get(master):
                raise SystemExit(f"spare_assign: FAIL no free {master} left for {name}")
            spare = min(free[master], key=lambda s: (abs(places[s][1] - x) + abs(places[s][2] - y), s))
            free[master].discard(spare)
            assigned[name] = spare
            where[name] = places[spare][1:]
            pending.remove(cell)

    # connections of the used spares; a flop joins the chain after its nearest flop
    edits = [f"net {net}" for net in sorted(new_nets)]
    rows = []
    chains = read_chains(args.chains)
    for name, kind, role, pins in cells:
        spare = assigned[name]
        for pin, net in pins.items():
            if pin.startswith("@") or net == "@low":
                continue
            edits.append(f"connect {def_name(spare)} {pin} {def_name(net)}")
        if kind == "flop":
            prefix = pins["@chain"]
            x, y = where[name]
            # a leaf with room for one more sink under the Liberty's fanout limit of 8
            candidates = [n for n, c in netlist.cells.items() if n.startswith(prefix) and c.startswith("sg13g2_sdf")
                          and n in places and len(netlist.loads.get(netlist.pins[n]["CLK"], [])) < 8]
            previous = min(candidates, key=lambda n: (abs(places[n][1] - x) + abs(places[n][2] - y), n))
            link = netlist.pins[previous]["Q"]
            following = [i for i, p in netlist.loads.get(link, []) if p == "SCD"]
            if len(following) != 1:
                raise SystemExit(f"spare_assign: FAIL {previous} has {len(following)} scan successors")
            for pin in ("CLK", "RESET_B", "SCE"):
                edits.append(f"connect {def_name(spare)} {pin} {def_name(netlist.pins[previous][pin])}")
            edits.append(f"connect {def_name(spare)} SCD {def_name(link)}")
            edits.append(f"connect {def_name(following[0])} SCD {def_name(pins['Q'])}")
            placed = False
            for chain in chains:
                names = [n.replace("\\", "") for n in chain[1]]
                if previous in names:
                    chain[1].insert(names.index(previous) + 1, spare)
                    placed = True
            if not placed:
                raise SystemExit(f"spare_assign: FAIL {previous} is on no listed chain")
            role += f"; clock, reset and scan enable of {previous}, after it on the chain"
        sx, sy = where[name]
        connected = []
        for pin, net in pins.items():
            if pin.startswith("@") or net == "@low":
                continue
            if pin in OUTPUTS:
                connected += moved_onto.get(net, [])
            elif not net.startswith("eco_"):
                driver = netlist.driver.get(net)
                if driver and driver[0] in places:
                    connected.append(driver[0])
        distance = max((abs(places[i][1] - sx) + abs(places[i][2] - sy) for i in connected), default=0.0)
        rows.append((spare, places[spare][0], name, role, sx, sy, distance))
    for instance, pin, net in moves:
        edits.append(f"connect {def_name(instance)} {pin} {def_name(net)}")

    with open(args.edits, "w") as out:
        out.write(f"# Generated by make CHIP=medll6b1 eco-edits (scripts/spare_assign.py) from {args.source}\n")
        out.write("\n".join(edits) + "\n")
    with open(args.use, "w") as out:
        out.write(f"# Generated by make CHIP=medll6b1 eco-edits (scripts/spare_assign.py) from {args.source}; "
                  "edits are lost on the next run.\n")
        out.write("spare,master,cell,role,x_um,y_um,farthest_existing_pin_um\n")
        for spare, master, name, role, x, y, distance in sorted(rows):
            out.write(f"{spare},{master},{name},\"{role}\",{x:.3f},{y:.3f},{distance:.1f}\n")
    with open(args.chains_out, "w") as out:
        for number, names in chains:
            out.write(f"CHAIN {number} length {len(names)}\n")
            for n in names:
                out.write(def_name(n.replace("\\", "")) + "\n")
    lengths = [len(names) for _, names in chains]
    print(f"spare_assign: {len(cells)} cells on spares, {len(moves)} moved pins, {len(edits)} edits; "
          f"chains {min(lengths)} to {max(lengths)} flops")
    used = defaultdict(int)
    for spare in assigned.values():
        used[places[spare][0]] += 1
    for master in sorted(used):
        print(f"  {master}: {used[master]} of {len(spares[master])}")
    far = sorted(rows, key=lambda r: -r[6])[:5]
    for row in far:
        print(f"  farthest: {row[2]} on {row[0]}, {row[6]:.0f} um from a connected pin")


if __name__ == "__main__":
    main()
