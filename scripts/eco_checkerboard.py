#!/usr/bin/env python3
"""Logical patch of revision B1 on revision B's routed netlist.

    python3 scripts/eco_checkerboard.py BASE.v PATCHED_SYNTH.v --layers BASE.def --out PATCH

The patch names new cells by spare kind and the pins they take, and the existing
pins that move to another net. scripts/spare_assign.py then puts each new cell on
a free spare. Every changed register's next state is compared by simulation with
the synthesized patched RTL before the patch is written, so a patch that is wrong
on any pattern stops here.
"""
import argparse
import csv
import random
import re
import sys
from collections import defaultdict

import eco_netlist as E

COLLARS = {"ref0": "ref_mem0", "ref1": "ref_mem1", "ref2": "ref_mem2", "ref3": "ref_mem3",
           "ref4": "ref_mem4", "dump": "dump_mem", "state": "state_mem", "out": "out_mem"}
WIDTH = {"dump": 48}
CONTROLLER = "u_core.u_bist_controller."
TAP = "u_core.u_tap_controller."
PATTERNS = 4096
PASS_CELLS = ("sg13g2_buf", "sg13g2_inv", "sg13g2_dly")


class PatchError(Exception):
    pass


class Patch:
    def __init__(self, netlist):
        self.netlist = netlist
        self.cells = []
        self.moves = []
        self.notes = []

    def cell(self, name, kind, role, **pins):
        self.cells.append((name, kind, role, pins))
        return pins.get("Y") or pins.get("X") or pins.get("Q")

    def move(self, instance, pin, net):
        old = self.netlist.pins[instance][pin]
        if old == net:
            raise PatchError(f"{instance}/{pin} is already on {net}")
        self.moves.append((instance, pin, net))

    def apply(self, netlist, names=None):
        """The base netlist with the patch. New cells are instances named after them, or
        after their spares in 'names', a new flop without scan (clock and reset from
        its '@clock' and '@reset' pins) when 'names' is given."""
        patched = E.Netlist.__new__(E.Netlist)
        patched.liberty = netlist.liberty
        patched.cells = dict(netlist.cells)
        patched.pins = {name: dict(pins) for name, pins in netlist.pins.items()}
        masters = {"nand2": "sg13g2_nand2_1", "nor2": "sg13g2_nor2_1", "inv": "sg13g2_inv_1",
                   "mux2": "sg13g2_mux2_1", "a21oi": "sg13g2_a21oi_1", "o21ai": "sg13g2_o21ai_1",
                   "buf": "sg13g2_buf_4", "flop": "sg13g2_sdfrbpq_1"}
        for name, kind, _, pins in self.cells:
            instance = names[name] if names is not None else pins.get("@register", name)
            patched.cells[instance] = masters[kind]
            patched.pins[instance] = {pin: ("1'b0" if net == "@low" else net) for pin, net in pins.items()
                                      if not pin.startswith("@")}
            if kind == "flop" and names is not None:
                patched.cells[instance] = "sg13g2_dfrbpq_1"
                patched.pins[instance].update(CLK=pins["@clock"], RESET_B=pins["@reset"])
        for instance, pin, net in self.moves:
            patched.pins[instance][pin] = net
        patched.index()
        return patched

    def write(self, path, header):
        with open(path, "w") as out:
            out.write(header)
            for name, kind, role, pins in self.cells:
                text = " ".join(f"{pin}={net}" for pin, net in pins.items())
                out.write(f"cell {name} {kind} {role} {text}\n")
            for instance, pin, net in self.moves:
                out.write(f"connect {instance} {pin} {net}\n")


def flops(netlist, prefix):
    found = {}
    for name, cell in netlist.cells.items():
        if name.startswith(prefix) and netlist.liberty.cells.get(cell, {}).get("sequential"):
            found[E.register_name(name)[len(prefix):]] = name
    return found


def family(netlist, net):
    """The net and its copies through buffers, delay cells and inverters, with their polarity."""
    members = {net: 0}
    stack = [net]
    while stack:
        current = stack.pop()
        for instance, _ in netlist.loads.get(current, []):
            cell = netlist.cells[instance]
            if cell.startswith(PASS_CELLS):
                out = netlist.pins[instance][netlist.liberty.outputs(cell)[0]]
                if out not in members:
                    members[out] = members[current] ^ ("inv" in cell)
                    stack.append(out)
    return members


def complement(netlist, net):
    for member, polarity in family(netlist, net).items():
        if polarity:
            return member
    return None


def biased(rng, reference, flip):
    value = 0
    for bit in range(PATTERNS):
        value |= (((reference >> bit) & 1) ^ (rng.random() < flip)) << bit
    return value


# --- BIST controller ---------------------------------------------------------------

def controller(netlist, patch, rng):
    regs = flops(netlist, CONTROLLER)
    q = lambda name: netlist.pins[regs[name]]["Q"]
    d = lambda name: netlist.pins[regs[name]]["D"]
    # last element done (L) found by its function on patterns where the collars are idle
    sim = E.Simulator(netlist, PATTERNS, seed=rng.randrange(1 << 30))
    mask = sim.mask
    # states and elements around ELEMENT_WAIT (4) and the last element (5)
    state = [biased(rng, mask if (4 >> i) & 1 else 0, 0.3) for i in range(3)]
    element = [biased(rng, mask if (5 >> i) & 1 else 0, 0.3) for i in range(3)]
    for i in range(3):
        sim.set(q(f"state[{i}]"), state[i])
        sim.set(q(f"element[{i}]"), element[i])
    start = biased(rng, 0, 0.3)
    sim.set(q("element_start"), start)
    all_done = mask
    for index, collar in enumerate(COLLARS):
        busy = 0
        for name in ("sram_bist_men", "read_pending", "read_checked"):
            value = biased(rng, 0, 0.01)
            sim.set(netlist.pins[flops(netlist, f"u_core.u_bist_collar_{collar}.")[name]]["Q"], value)
            busy |= value
        enable = biased(rng, mask, 0.1)
        sim.set(q(f"collar_bist_enable[{index}]"), enable)
        all_done &= ~busy | ~enable
    decode = lambda bits, value: eval(" & ".join(
        ("bits[%d]" % i) if (value >> i) & 1 else ("~bits[%d]" % i) for i in range(3)), {"bits": bits})
    last = decode(state, 4) & all_done & ~start & decode(element, 5) & mask
    if bin(last).count("1") < 50:
        raise PatchError("too few patterns reach the last element's end")
    cone = netlist.fanin_cone([d(name) for name in regs])
    true_nets, inverse_nets = [], []
    for instance in cone:
        out = netlist.pins[instance][netlist.liberty.outputs(netlist.cells[instance])[0]]
        value = sim.value(out)
        if value == last:
            true_nets.append(out)
        elif value == last ^ mask:
            inverse_nets.append(out)
    roots = [net for net in inverse_nets if not netlist.cell_of(net).startswith(PASS_CELLS)]
    if len(roots) != 1:
        raise PatchError(f"the last element's end is not one inverted net: {roots}")
    last_n = roots[0]
    if not true_nets:
        raise PatchError("no net carries the last element's end")
    patch.notes.append(f"controller: last element done is {', '.join(true_nets)}, its complement {last_n}")

    # background flop: set by the first pass's last element, cleared when busy falls
    busy = q("status_busy")
    patch.cell("background", "flop", "background flop of the BIST run", D="eco_background_d",
               Q="eco_background", **{"@chain": CONTROLLER, "@register": CONTROLLER + "background",
                                      "@clock": netlist.pins[regs["status_busy"]]["CLK"],
                                      "@reset": netlist.pins[regs["status_busy"]]["RESET_B"]})
    # The inverters of the last element's end keep their loads (at most eight each) and
    # are turned round onto "last element done in the checkerboard pass", so the solid
    # pass's end takes the sequencer's next-element branch (state ELEMENT_START). A new
    # inverter gives the end itself to the new cells.
    patch.cell("last_element", "inv", "last element done, for the new cells", A=last_n, Y="eco_last_element")
    patch.cell("background_next_n", "o21ai", "background set or held while busy",
               A1="eco_background", A2="eco_last_element", B1=busy, Y="eco_background_d_n")
    patch.cell("background_next", "inv", "background next state",
               A="eco_background_d_n", Y="eco_background_d")
    patch.cell("last_checkerboard_n", "nand2", "last element done in the checkerboard pass, inverted",
               A="eco_last_element", B="eco_background", Y="eco_last_checkerboard_n")
    inverters = {netlist.driver[net][0] for net in true_nets}
    if not all(netlist.cells[i].startswith("sg13g2_inv") for i in inverters):
        raise PatchError("the last element's end is not driven by inverters of its complement alone")
    for inverter in sorted(inverters):
        patch.move(inverter, "A", "eco_last_checkerboard_n")
    for instance, pin in netlist.loads.get(last_n, []):
        if instance not in inverters:
            patch.move(instance, pin, "eco_last_checkerboard_n")

    # element back to 0 and state to ELEMENT_START (3) when the solid pass ends, where the
    # old logic goes to DISABLE (5)
    patch.cell("restart", "nor2", "end of the solid pass", A=last_n, B="eco_background", Y="eco_restart")
    patch.cell("state_next_1_n", "nor2", "state[1] set at the end of the solid pass, inverted",
               A=d("state[1]"), B="eco_restart", Y="eco_state_next_1_n")
    patch.cell("state_next_1", "inv", "state[1] next state", A="eco_state_next_1_n", Y="eco_state_next_1")
    patch.move(regs["state[1]"], "D", "eco_state_next_1")
    for i in range(3):
        old = d(f"element[{i}]")
        patch.cell(f"element_next_{i}", "mux2", f"element[{i}] cleared at the end of the solid pass",
                   A0=old, A1="@low", S="eco_restart", X=f"eco_element_next_{i}")
        patch.move(regs[f"element[{i}]"], "D", f"eco_element_next_{i}")
    return "eco_background"


# --- TAP: IDCODE version 3 ------------------------------------------------------------

def tap(netlist, patch, reference, rng):
    regs = flops(netlist, TAP)
    flop = regs["data_shift[28]"]
    old = netlist.pins[flop]["D"]
    ref_regs = flops(reference, TAP)
    # the capture of IDCODE: a net X of the TAP with (X | old) equal to the new next state
    keys = {}
    first = E.Simulator(netlist, PATTERNS)
    second = E.Simulator(reference, PATTERNS)
    for sim, nl in ((first, netlist), (second, reference)):
        for net, key in E.sources(nl).items():
            if key not in keys:
                keys[key] = rng.getrandbits(PATTERNS)
            sim.set(net, keys[key])
    target = second.value(reference.pins[ref_regs["data_shift[28]"]]["D"])
    base = first.value(old)
    if target == base:
        raise PatchError("data_shift[28] already loads the new IDCODE")
    found = None
    for instance in netlist.fanin_cone([netlist.pins[f]["D"] for f in regs.values()]):
        out = netlist.pins[instance][netlist.liberty.outputs(netlist.cells[instance])[0]]
        if (first.value(out) | base) == target and first.value(out) & ~base:
            found = out
            break
    if not found:
        raise PatchError("no TAP net captures the IDCODE")
    patch.notes.append(f"tap: IDCODE capture is {found}")
    patch.cell("idcode_version_n", "nor2", "IDCODE bit 28 loaded on capture, inverted",
               A=found, B=old, Y="eco_idcode_28_n")
    patch.cell("idcode_version", "inv", "IDCODE bit 28 next state", A="eco_idcode_28_n", Y="eco_idcode_28")
    patch.move(flop, "D", "eco_idcode_28")


# --- collars ---------------------------------------------------------------------------

def equal_nets(netlist, cone, data, check, rng):
    """Nets of the comparator equal to 'every bit of a set equals the expected value'."""
    sim = E.Simulator(netlist, PATTERNS, seed=rng.randrange(1 << 30))
    mask = sim.mask
    expected = rng.getrandbits(PATTERNS)
    for net, polarity in check.items():
        sim.set(net, expected ^ (mask if polarity else 0))
    values = {}
    for bit in sorted(set(b for b, _ in data.values())):
        values[bit] = biased(rng, expected, 0.08)
    for net, (bit, polarity) in data.items():
        sim.set(net, values[bit] ^ (mask if polarity else 0))
    coneset = set(cone)
    support = {}

    def bits_of(net):
        if net in support:
            return support[net]
        if net in data:
            support[net] = frozenset([data[net][0]])
        else:
            driver = netlist.driver.get(net)
            result = frozenset()
            if driver and driver[0] in coneset:
                cell = netlist.cells[driver[0]]
                for pin in netlist.liberty.inputs(cell):
                    result |= bits_of(netlist.pins[driver[0]][pin])
            support[net] = result
        return support[net]

    found = {}
    for instance in cone:
        out = netlist.pins[instance][netlist.liberty.outputs(netlist.cells[instance])[0]]
        bits = bits_of(out)
        if not bits:
            continue
        equal = mask
        for bit in bits:
            equal &= ~(values[bit] ^ expected)
        equal &= mask
        value = sim.value(out)
        if value in (equal, equal ^ mask) and equal not in (0, mask):
            found[out] = bits
    return found


def collar(netlist, patch, name, background, layers, rng, keep=(), relayed=()):
    prefix = f"u_core.u_bist_collar_{name}."
    memory = COLLARS[name]
    width = WIDTH.get(name, 32)
    regs = flops(netlist, prefix)
    read_value = netlist.pins[regs["read_value"]]["Q"]
    check = family(netlist, read_value)
    data = {}
    for bit in range(width):
        for net, polarity in family(netlist, f"u_core.u_{memory}.read_data[{bit}]").items():
            data[net] = (bit, polarity)
    cone = netlist.fanin_cone([netlist.pins[regs["fail"]]["D"]], stop=set(data) | set(check))
    coneset = set(cone)
    equal = equal_nets(netlist, cone, data, check, rng)

    # Each comparison node owns the cells of its cone that no smaller node holds. A node
    # whose inner nets are read outside it is merged into the node around it, since a
    # change of its bits would reach that logic too.
    cone_of = {net: set(netlist.fanin_cone([net], stop=set(data) | set(check))) & coneset for net in equal}
    while True:
        order = sorted(equal, key=lambda net: len(cone_of[net]))
        owner = {}
        for net in order:
            for instance in cone_of[net]:
                owner.setdefault(instance, net)
        merged = None
        for instance in cone:
            for pin in netlist.liberty.inputs(netlist.cells[instance]):
                net = netlist.pins[instance][pin]
                driver = netlist.driver.get(net)
                if not driver or driver[0] not in owner:
                    continue
                inner = owner[driver[0]]
                if inner != owner.get(instance) and net != inner:
                    merged = inner
                    break
            if merged:
                break
        if not merged:
            break
        del equal[merged]
    own_bits = defaultdict(set)
    data_pins = defaultdict(list)
    check_pins = defaultdict(list)
    for instance in cone:
        cell = netlist.cells[instance]
        for pin in netlist.liberty.inputs(cell):
            net = netlist.pins[instance][pin]
            node = owner.get(instance)
            if net in data:
                if node is None:
                    raise PatchError(f"{name}: {instance}/{pin} reads data outside every comparison node")
                own_bits[node].add(data[net][0])
                data_pins[node].append((instance, pin, net))
            elif net in check:
                if node is None:
                    raise PatchError(f"{name}: {instance}/{pin} reads the expected value outside every node")
                check_pins[node].append((instance, pin, net))
    seen = defaultdict(list)
    for node, bits in own_bits.items():
        for bit in bits:
            seen[bit].append(node)
        if not check_pins[node]:
            raise PatchError(f"{name}: node {node} holds bits {sorted(bits)} and no expected-value pin")
    if sorted(seen) != list(range(width)) or any(len(v) != 1 for v in seen.values()):
        raise PatchError(f"{name}: the nodes do not split the {width} bits")

    # Parity of each node: the split that moves the fewest and closest bits, then the
    # fewest pins on a bit's buffered copies (a copy's short wiring may be its driver's
    # only way out), then the fewest nets that reach Metal4.
    nodes = sorted(own_bits, key=lambda node: min(own_bits[node]))
    high = lambda bit: layers(f"u_core.u_{memory}.read_data[{bit}]") >= 4
    primary = {bit: f"u_core.u_{memory}.read_data[{bit}]" for bit in range(width)}
    on_copy = defaultdict(int)
    for node in nodes:
        for _, _, net in data_pins[node]:
            if net != primary[data[net][0]]:
                on_copy[data[net][0]] += 1
    best = None
    for choice in range(1 << len(nodes)):
        odd_nodes = [node for i, node in enumerate(nodes) if (choice >> i) & 1]
        if sum(len(own_bits[n]) for n in odd_nodes) != width // 2:
            continue
        wrong_odd = sorted(b for n in odd_nodes for b in own_bits[n] if b % 2 == 0)
        wrong_even = sorted(b for n in nodes if n not in odd_nodes for b in own_bits[n] if b % 2 == 1)
        if len(wrong_odd) != len(wrong_even) or set(keep) & set(wrong_odd + wrong_even):
            continue
        # pair each even bit in an odd node with the nearest odd bit in an even node
        pairs = []
        free = list(wrong_even)
        for bit in wrong_odd:
            partner = min(free, key=lambda other: abs(other - bit))
            free.remove(partner)
            pairs.append((bit, partner))
        cost = (len(wrong_odd), sum(abs(a - b) for a, b in pairs), sum(on_copy[b] for b in wrong_odd + wrong_even),
                sum(high(b) for b in wrong_odd + wrong_even))
        if best is None or cost < best[0]:
            best = (cost, odd_nodes, pairs)
    if best is None:
        raise PatchError(f"{name}: no split of the nodes gives {width // 2} odd bits")
    _, odd_nodes, pairs = best
    patch.notes.append(f"{name}: nodes {[sorted(own_bits[n]) for n in nodes]}, odd nodes "
                       f"{[sorted(own_bits[n]) for n in odd_nodes]}, bits exchanged {pairs}")

    # the expected value of the odd bits: the read value, inverted under the checkerboard
    read_value_n = complement(netlist, read_value)
    inverse = read_value_n
    if inverse is None:
        inverse = patch.cell(f"{name}_read_value_n", "inv", f"{name} read value inverted",
                             A=read_value, Y=f"eco_{name}_read_value_n")
    # The MUX2 and its buffer stand by the MUX2's inputs, so that the long wire to the
    # compare's nodes hangs on the buffer's output, which drives many gates, and not on the
    # read value's complement (an antenna) or on the MUX2's weak output (its load limit).
    patch.cell(f"{name}_expected_mux", "mux2", f"{name} read value XOR background",
               A0=read_value, A1=inverse, S=background, X=f"eco_{name}_expected_mux", **{"@near": "inputs"})
    patch.cell(f"{name}_expected_odd", "buf", f"{name} expected value of the odd bits",
               A=f"eco_{name}_expected_mux", X=f"eco_{name}_expected_odd", **{"@near": "inputs"})
    need_inverse = any(check[net] for node in odd_nodes for _, _, net in check_pins[node])
    if need_inverse:
        patch.cell(f"{name}_expected_odd_n", "inv", f"{name} expected value of the odd bits, inverted",
                   A=f"eco_{name}_expected_odd", Y=f"eco_{name}_expected_odd_n")
    for node in odd_nodes:
        for instance, pin, net in check_pins[node]:
            patch.move(instance, pin, f"eco_{name}_expected_odd_n" if check[net] else f"eco_{name}_expected_odd")

    # exchange bits between nodes, each pin onto the other bit's net of the same polarity
    # The compare's pins of two exchanged bits swap nets one for one: the pins on each net
    # of bit a that the compare reads go to the net of bit b in the same place in b's
    # list (ordered by polarity and count of pins), and the other way round. Each net then
    # keeps about as many gates as it had, which holds its antenna ratio, and a buffered
    # copy's new pins sit among the compare's cells as its old ones did.
    compare_nets = defaultdict(lambda: defaultdict(int))
    for node in nodes:
        for _, _, net in data_pins[node]:
            compare_nets[data[net][0]][net] += 1
    slots = {bit: sorted(nets, key=lambda net: (data[net][1], -nets[net], net)) for bit, nets in compare_nets.items()}
    swap = {}
    for a, b in pairs:
        for first, second in ((a, b), (b, a)):
            same = lambda net, polarity: data[net][1] == polarity
            for net in slots[first]:
                polarity = data[net][1]
                choices = [other for other in slots[second] if same(other, polarity)]
                if not choices:
                    choices = [m for m, p in family(netlist, primary[second]).items() if p == polarity]
                if not choices:
                    choices = [patch.cell(f"{name}_data_{second}_n", "inv", f"{name} read data bit {second} inverted",
                                          A=primary[second], Y=f"eco_{name}_data_{second}_n")]
                ours = [own for own in slots[first] if same(own, polarity)]
                swap[net] = choices[min(ours.index(net), len(choices) - 1)]
    # A bit listed in 'relayed' passes the compare pins that the exchange brings onto its
    # nets through two inverting spares (an inverter and a NOR2 with its other input left
    # on its tie), placed by the compare cells that leave the net. The inverter's gate
    # then takes the leaving pins' place on the held wiring, and the long branch to the
    # arriving pins hangs on a driven output.
    exchanged = {bit for pair in pairs for bit in pair}
    for bit in relayed:
        if bit not in exchanged:
            raise PatchError(f"{name}: bit {bit} is listed for a relay but is not exchanged")
        targets = sorted({target for target in swap.values() if target in data and data[target][0] == bit})
        if not targets:
            raise PatchError(f"{name}: no net of bit {bit} takes moved compare pins")
        for index, target in enumerate(targets):
            leaving = sorted({instance for node in nodes for instance, _, net in data_pins[node] if net == target})
            if not leaving:
                raise PatchError(f"{name}: no compare pin leaves {target}, so the relay has no place")
            relay_n = patch.cell(f"{name}_data_{bit}_relay_n_{index}", "inv",
                                 f"{name} read data bit {bit} relayed to the exchanged compare pins, inverted",
                                 A=target, Y=f"eco_{name}_data_{bit}_relay_n_{index}",
                                 **{"@near": "cells:" + ",".join(leaving)})
            relay = patch.cell(f"{name}_data_{bit}_relay_{index}", "nor2",
                               f"{name} read data bit {bit} relayed to the exchanged compare pins",
                               A=relay_n, B="@low", Y=f"eco_{name}_data_{bit}_relay_{index}", **{"@near": "inputs"})
            for net in swap:
                if swap[net] == target:
                    swap[net] = relay
    for node in nodes:
        for instance, pin, net in data_pins[node]:
            if net in swap:
                patch.move(instance, pin, swap[net])

    # odd write data: the delayed write value, inverted under the checkerboard, on new buffers
    write_value = netlist.pins[regs["write_value"]]["Q"]
    members = family(netlist, write_value)
    din = {}
    for net, polarity in members.items():
        for instance, pin in netlist.loads.get(net, []):
            match = re.match(r"A_BIST_DIN\[(\d+)\]$", pin)
            if match and instance == f"u_core.u_{memory}.u_macro":
                din[int(match.group(1))] = (net, polarity)
    if sorted(din) != list(range(width)):
        raise PatchError(f"{name}: the write value reaches {len(din)} of {width} data pins")
    if any(polarity for _, polarity in din.values()):
        raise PatchError(f"{name}: a data pin takes the inverted write value")
    # The tap is the last copy, past the hold delay cells, before the first net that
    # drives data pins or branches, so that the new cells load no net of the data pins
    # (whose slew into the SRAM would grow).
    tap_net = write_value
    while True:
        nexts = [(i, p) for i, p in netlist.loads.get(tap_net, []) if netlist.cells[i].startswith(PASS_CELLS)
                 and not netlist.cells[i].startswith("sg13g2_inv")]
        pins_here = [1 for i, p in netlist.loads.get(tap_net, []) if p.startswith("A_BIST_DIN")]
        if len(nexts) != 1 or pins_here:
            break
        following = netlist.pins[nexts[0][0]][netlist.liberty.outputs(netlist.cells[nexts[0][0]])[0]]
        if any(p.startswith("A_BIST_DIN") for _, p in netlist.loads.get(following, [])):
            break
        tap_net = following
    # A buffer beside the tap keeps the new cells' wire off the even bits' net, whose
    # slew into the data pins would otherwise grow.
    copy = patch.cell(f"{name}_write_value_copy", "buf", f"{name} delayed write value for the odd bits",
                      A=tap_net, X=f"eco_{name}_write_value")
    tap_n = patch.cell(f"{name}_write_value_n", "inv", f"{name} delayed write value inverted",
                       A=copy, Y=f"eco_{name}_write_value_n")
    patch.cell(f"{name}_write_odd", "mux2", f"{name} write data of the odd bits",
               A0=copy, A1=tap_n, S=background, X=f"eco_{name}_write_odd")
    odd = [bit for bit in range(width) if bit % 2]
    groups = [odd[i:i + 8] for i in range(0, len(odd), 8)]
    for index, group in enumerate(groups):
        net = f"eco_{name}_write_odd_{index}"
        patch.cell(f"{name}_write_odd_buffer_{index}", "buf",
                   f"{name} odd write data, bits {group[0]} to {group[-1]}",
                   A=f"eco_{name}_write_odd", X=net)
        for bit in group:
            patch.move(f"u_core.u_{memory}.u_macro", f"A_BIST_DIN[{bit}]", net)
    patch.notes.append(f"{name}: odd write data from {tap_net}")


# --- checks -------------------------------------------------------------------------------

def verify(base, patched, reference, rng):
    """Next state of every register of the BIST units and the TAP, patched against the
    synthesized patched RTL, on random patterns and on patterns near each memory's
    expected word."""
    names = sorted(set(E.register_name(n) for n in reference.cells
                       if n.startswith(("u_core.u_bist_", TAP))
                       and reference.liberty.cells.get(reference.cells[n], {}).get("sequential")))
    differences = E.compare_registers(patched, reference, names, PATTERNS, seed=rng.randrange(1 << 30))
    if differences:
        return differences
    # the controller around the end of each pass: collars idle, ELEMENT_WAIT, last element
    mask = (1 << PATTERNS) - 1
    keys = {}
    for i in range(3):
        keys[(f"{CONTROLLER}state[{i}]", "Q")] = biased(rng, mask if (4 >> i) & 1 else 0, 0.2)
        keys[(f"{CONTROLLER}element[{i}]", "Q")] = biased(rng, mask if (5 >> i) & 1 else 0, 0.2)
    keys[(CONTROLLER + "element_start", "Q")] = biased(rng, 0, 0.2)
    for index, name in enumerate(COLLARS):
        keys[(f"{CONTROLLER}collar_bist_enable[{index}]", "Q")] = biased(rng, mask, 0.05)
        for flop in ("sram_bist_men", "read_pending", "read_checked"):
            keys[(f"u_core.u_bist_collar_{name}.{flop}", "Q")] = biased(rng, 0, 0.01)
    controller_names = [n for n in names if n.startswith(CONTROLLER)]
    differences = E.compare_registers(patched, reference, controller_names, PATTERNS,
                                      seed=rng.randrange(1 << 30), fixed=keys)
    if differences:
        return {f"{name} (end of a pass)": count for name, count in differences.items()}

    # near-expected read data, each collar in turn, both backgrounds
    for name, memory in COLLARS.items():
        width = WIDTH.get(name, 32)
        prefix = f"u_core.u_bist_collar_{name}."
        for background in (0, 1):
            keys = {}
            mask = (1 << PATTERNS) - 1
            expected = rng.getrandbits(PATTERNS)
            keys[(prefix + "read_value", "Q")] = expected
            keys[(CONTROLLER + "background", "Q")] = mask if background else 0
            keys[(prefix + "read_checked", "Q")] = mask
            keys[(prefix + "fail", "Q")] = 0
            for bit in range(width):
                word = expected ^ (mask if (background and bit % 2) else 0)
                keys[(f"u_core.u_{memory}.read_data[{bit}]", "Q")] = biased(rng, word, 0.01)
            result = E.compare_registers(patched, reference, [prefix + "fail"], PATTERNS,
                                         seed=rng.randrange(1 << 30), fixed=keys)
            if result:
                return {f"{prefix}fail (background {background})": result}
    return {}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("reference")
    parser.add_argument("--layers", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--netlist-out", help="the base netlist with the patch, for sign-off's equiv")
    parser.add_argument("--names", help="spare use list, whose spares name the new cells in --netlist-out")
    parser.add_argument("--keep", action="append", default=[], metavar="COLLAR:BIT",
                        help="a read data bit whose compare pins must stay where they are")
    parser.add_argument("--relay", action="append", default=[], metavar="COLLAR:BIT",
                        help="an exchanged read data bit that reaches its new compare pins through two spares")
    args = parser.parse_args()
    rng = random.Random(args.seed)
    liberty = E.Liberty()
    base = E.Netlist(args.base, liberty)
    reference = E.Netlist(args.reference, liberty)
    top = {}
    with open(args.layers) as f:
        inside = False
        current = None
        for line in f:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            words = line.split()
            if words and words[0] == "-":
                current = words[1].replace("\\", "")
                top[current] = 0
            for match in re.finditer(r"(?:ROUTED|NEW)\s+Metal(\d)", line):
                top[current] = max(top[current], int(match.group(1)))
    layers = lambda net: top.get(net, 0)

    patch = Patch(base)
    try:
        background = controller(base, patch, rng)
        tap(base, patch, reference, rng)
        # background tree: the middle row's collars beside the controller, the north row's
        # two halves behind a trunk buffer
        branches = {"middle": ["ref4", "dump", "state", "out"], "north_west": ["ref0", "ref1"],
                    "north_east": ["ref2", "ref3"]}
        patch.cell("background_middle", "buf", "background to the middle row's collars",
                   A=background, X="eco_background_middle")
        patch.cell("background_trunk", "buf", "background towards the north row",
                   A=background, X="eco_background_trunk")
        for branch in ("north_west", "north_east"):
            patch.cell(f"background_{branch}", "buf", f"background to the {branch.replace('_', '-')} collars",
                       A="eco_background_trunk", X=f"eco_background_{branch}")
        keep = defaultdict(list)
        relayed = defaultdict(list)
        for items, lists in ((args.keep, keep), (args.relay, relayed)):
            for item in items:
                collar_name, bit = item.split(":")
                if collar_name not in COLLARS:
                    raise PatchError(f"{item}: no collar {collar_name}")
                lists[collar_name].append(int(bit))
        for branch, names in branches.items():
            for name in names:
                collar(base, patch, name, f"eco_background_{branch}", layers, rng, keep[name], relayed[name])
        patched = patch.apply(base)
        differences = verify(base, patched, reference, rng)
    except PatchError as error:
        sys.exit(f"eco_checkerboard: FAIL {error}")
    for note in patch.notes:
        print(note)
    if differences:
        for name, count in sorted(differences.items()):
            print(f"eco_checkerboard: {name} differs from the patched RTL ({count})")
        sys.exit("eco_checkerboard: FAIL the patch does not match the patched RTL")
    header = (f"# Generated by make CHIP=medll6b1 eco-patch (scripts/eco_checkerboard.py) from "
              f"{args.base}; edits are lost on the next run.\n")
    patch.write(args.out, header)
    if args.netlist_out:
        names = {name: f"eco_{name}" for name, _, _, _ in patch.cells}
        if args.names:
            with open(args.names) as handle:
                for row in csv.DictReader(line for line in handle if not line.startswith("#")):
                    names[row["cell"]] = row["spare"]
        changed = {names[name] for name, _, _, _ in patch.cells} | {instance for instance, _, _ in patch.moves}
        E.write_patched(args.base, patch.apply(base, names), changed, args.netlist_out,
                        f"// Generated by make CHIP=medll6b1 synth (scripts/eco_checkerboard.py): {args.base} "
                        f"with revision B1's patch\n")
    print(f"eco_checkerboard: PASS {len(patch.cells)} new cells, {len(patch.moves)} moved pins, "
          f"every BIST and TAP register equal to the patched RTL on {PATTERNS} patterns")


if __name__ == "__main__":
    main()
