#!/usr/bin/env python3
"""Trace the scan chains of a flat chip netlist from scan_in[k] to scan_out[k]."""

import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{},.;:=#])
  | (?P<space>\s+)
  | (?P<other>.)
""", re.VERBOSE)

SCAN_FLOP = re.compile(r"^sg13g2_sdf")
# spare cells (flow/spares.tcl): their scan flops are added after stitching, on no chain
SPARE_PREFIX = "spare_"
BUFFER = re.compile(r"^sg13g2_(buf|dlygate4sd\d)_\d+$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
LOCKUP = re.compile(r"^sg13g2_dl[lh]r?q?_\d+$")
INPUT_PAD = re.compile(r"^sg13g2_IOPadIn$")
OUTPUT_PAD = re.compile(r"^sg13g2_IOPad(Tri)?Out\d+mA$")

# (input pin, output pin, inverts) of the cells a chain may pass between two flops
PASS_PINS = [
    (BUFFER, "A", "X", 0),
    (INVERTER, "A", "Y", 1),
    (LOCKUP, "D", "Q", 0),
    (INPUT_PAD, "pad", "p2c", 0),
    (OUTPUT_PAD, "c2p", "pad", 0),
]

MAX_PASS_DEPTH = 16


class NetlistError(Exception):
    pass


def tokenize(text):
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.DOTALL)
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        if kind == "other":
            raise NetlistError(f"unexpected character {match.group()!r}")
        tokens.append(match.group())
    return tokens


def statements(tokens):
    current = []
    for token in tokens:
        if token == ";":
            yield current
            current = []
        else:
            current.append(token)
    if current:
        yield current


class Netlist:
    def __init__(self, path, top):
        self.widths = {}
        self.ports = {}
        self.cells = {}
        self.pins = {}
        self.alias = {}
        self._read(path, top)
        self.loads = defaultdict(list)
        for inst, pins in self.pins.items():
            for pin, bits in pins.items():
                if len(bits) == 1:
                    self.loads[self.net(bits[0])].append((inst, pin))

    def _read(self, path, top):
        with open(path) as handle:
            tokens = tokenize(handle.read())
        found = False
        inside = False
        for statement in statements(tokens):
            if not statement:
                continue
            if statement[0] == "module":
                inside = statement[1] == top
                found = found or inside
                statement = []
            while statement and statement[0] == "endmodule":
                inside = False
                statement = statement[1:]
            if not inside or not statement:
                continue
            keyword = statement[0]
            if keyword in ("input", "output", "inout", "wire", "supply0", "supply1"):
                self._declare(statement)
            elif keyword == "assign":
                self._assign(statement)
            elif keyword in ("endmodule",):
                inside = False
            else:
                self._instance(statement)
        if not found:
            raise NetlistError(f"no module {top}")

    def _declare(self, statement):
        parts = statement[1:]
        msb = lsb = None
        if parts and parts[0] == "[":
            end = parts.index("]")
            msb, lsb = int(parts[1]), int(parts[3])
            parts = parts[end + 1:]
        for name in parts:
            if name == ",":
                continue
            name = clean(name)
            self.widths[name] = (msb, lsb)
            if statement[0] in ("input", "output", "inout"):
                self.ports[name] = statement[0]

    def bits(self, expression):
        """Expand a connection into single-bit net names, most significant first."""
        if not expression:
            return []
        if expression[0] == "{":
            result = []
            for part in split_commas(expression[1:-1]):
                result.extend(self.bits(part))
            return result
        head = expression[0]
        if "'" in head or head.isdigit():
            width = int(head.split("'")[0]) if head[0] != "'" and "'" in head else 1
            return [f"const:{head}"] * width
        name = clean(head)
        if len(expression) == 4 and expression[1] == "[":
            return [f"{name}[{int(expression[2])}]"]
        if len(expression) == 6 and expression[1] == "[":
            high, low = int(expression[2]), int(expression[4])
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        msb, lsb = self.widths.get(name, (None, None))
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]

    def _assign(self, statement):
        equals = statement.index("=")
        left = self.bits(statement[1:equals])
        right = self.bits(statement[equals + 1:])
        if len(left) != len(right):
            raise NetlistError(f"assign of unequal widths: {' '.join(statement)}")
        for target, source in zip(left, right):
            self.alias[target] = source

    def _instance(self, statement):
        cell = statement[0]
        position = 1
        if statement[position] == "#":
            depth = 0
            while True:
                position += 1
                if statement[position] == "(":
                    depth += 1
                elif statement[position] == ")":
                    depth -= 1
                    if depth == 0:
                        position += 1
                        break
        name = clean(statement[position])
        body = statement[position + 2:-1]
        pins = {}
        for part in split_commas(body):
            if not part:
                continue
            if part[0] != "." or part[2] != "(" or part[-1] != ")":
                raise NetlistError(f"{name}: only named connections are read")
            pins[part[1]] = self.bits(part[3:-1])
        self.cells[name] = cell
        self.pins[name] = pins

    def net(self, name):
        seen = set()
        while name in self.alias and name not in seen:
            seen.add(name)
            name = self.alias[name]
        return name

    def pin_net(self, inst, pin):
        bits = self.pins[inst].get(pin, [])
        return self.net(bits[0]) if len(bits) == 1 else None


def clean(name):
    return name[1:] if name.startswith("\\") else name


def split_commas(tokens):
    part = []
    depth = 0
    for token in tokens:
        if token in ("(", "{", "["):
            depth += 1
        elif token in (")", "}", "]"):
            depth -= 1
        if token == "," and depth == 0:
            yield part
            part = []
        else:
            part.append(token)
    yield part


def next_stages(netlist, start, scan_out_nets):
    """Scan flops (by SCD) or scan_out ports reached from a net through buffers,
    inverters, lockups and pads, each with its inversion."""
    found = []
    queue = [(start, 0, 0, [])]
    seen = {start}
    while queue:
        net, parity, depth, passed = queue.pop(0)
        if net in scan_out_nets:
            found.append(("port", scan_out_nets[net], parity, passed))
            continue
        if depth > MAX_PASS_DEPTH:
            continue
        for inst, pin in netlist.loads.get(net, []):
            cell = netlist.cells[inst]
            if SCAN_FLOP.match(cell) and pin == "SCD":
                found.append(("flop", inst, parity, passed))
                continue
            for pattern, in_pin, out_pin, inverts in PASS_PINS:
                if pattern.match(cell) and pin == in_pin:
                    out = netlist.pin_net(inst, out_pin)
                    if out is not None and out not in seen:
                        seen.add(out)
                        queue.append((out, parity ^ inverts, depth + 1, passed + [inst]))
    return found


def trace(netlist, chain_numbers):
    scan_out_nets = {}
    for name in netlist.ports:
        if name == "scan_out":
            for bit in netlist.bits([name]):
                scan_out_nets[netlist.net(bit)] = int(bit.split("[")[1].rstrip("]"))
    chains = {}
    errors = []
    on_chain = {}
    for k in chain_numbers:
        start = netlist.net(f"scan_in[{k}]")
        flops = []
        passed_cells = []
        parity = 0
        net = start
        where = f"scan_in[{k}]"
        while True:
            stages = next_stages(netlist, net, scan_out_nets)
            if not stages:
                errors.append(f"chain {k}: stops after {where}, which reaches no SCD pin and no scan_out")
                break
            if len(stages) > 1:
                names = ", ".join(target if kind == "flop" else f"scan_out[{target}]"
                                  for kind, target, _, _ in stages[:4])
                errors.append(f"chain {k}: {where} forks to {names}")
                break
            kind, target, inverts, passed = stages[0]
            parity ^= inverts
            passed_cells.extend(passed)
            if kind == "port":
                if target != k:
                    errors.append(f"chain {k}: ends at scan_out[{target}]")
                elif not flops:
                    errors.append(f"chain {k}: scan_in[{k}] reaches scan_out[{k}] with no flop")
                else:
                    chains[k] = (flops, parity, passed_cells)
                break
            if target in on_chain:
                errors.append(f"chain {k}: reaches {target} again, already on chain {on_chain[target]}")
                break
            on_chain[target] = k
            flops.append(target)
            outputs = [(netlist.pin_net(target, "Q"), 0), (netlist.pin_net(target, "Q_N"), 1)]
            outputs = [(out, inverts) for out, inverts in outputs if out is not None]
            onward = [(out, inverts) for out, inverts in outputs
                      if next_stages(netlist, out, scan_out_nets)]
            if not onward:
                errors.append(f"chain {k}: stops after {target}, whose output reaches no SCD pin and no scan_out")
                break
            if len(onward) > 1:
                errors.append(f"chain {k}: {target} continues from both Q and Q_N")
                break
            net, inverts = onward[0]
            parity ^= inverts
            where = target
    scan_flops = [inst for inst, cell in netlist.cells.items()
                  if SCAN_FLOP.match(cell) and not inst.startswith(SPARE_PREFIX)]
    orphans = sorted(set(scan_flops) - set(on_chain))
    if orphans:
        errors.append(f"{len(orphans)} of {len(scan_flops)} scan flops are on no chain, for example "
                      + ", ".join(orphans[:3]))
    return chains, errors, len(scan_flops)


def read_chain_list(path):
    chains = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "CHAIN":
                if len(words) != 4 or words[2] != "length" or not words[1].isdigit() or not words[3].isdigit():
                    raise NetlistError(f"{path}:{number}: expected 'CHAIN k length N'")
                current = int(words[1])
                if current in chains:
                    raise NetlistError(f"{path}:{number}: chain {current} listed twice")
                chains[current] = (int(words[3]), [])
            elif current is None or len(words) != 1:
                raise NetlistError(f"{path}:{number}: unexpected line")
            else:
                chains[current][1].append(words[0].replace("\\", ""))
    for k, (length, names) in chains.items():
        if length != len(names):
            raise NetlistError(f"{path}: chain {k} says length {length} and lists {len(names)}")
    return chains


def compare(traced, listed):
    errors = []
    for k in sorted(set(traced) | set(listed)):
        if k not in listed:
            errors.append(f"chain {k}: in the netlist, not in the chain list")
            continue
        if k not in traced:
            errors.append(f"chain {k}: in the chain list, not traced in the netlist")
            continue
        flops = [name.replace("\\", "") for name in traced[k][0]]
        names = listed[k][1]
        if flops != names:
            position = next((n for n, (a, b) in enumerate(zip(flops, names)) if a != b),
                            min(len(flops), len(names)))
            errors.append(f"chain {k}: netlist and list differ at position {position} "
                          f"(netlist length {len(flops)}, list length {len(names)})")
    return errors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", default="medll_chip")
    parser.add_argument("--chains", default="0,1,2,3,4,5,6,7", help="scan_in/scan_out pairs that hold a chain")
    parser.add_argument("--list", help="chain list written by the stitcher, to compare with")
    parser.add_argument("--out", required=True, help="traced chains, in the chain list format")
    parser.add_argument("--plusargs", required=True, help="chain lengths for the shift bench")
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist, args.top)
        chain_numbers = [int(k) for k in args.chains.split(",")]
        chains, errors, scan_flop_count = trace(netlist, chain_numbers)
    except (NetlistError, OSError, ValueError, IndexError) as error:
        print(f"SCAN TRACE FAIL: {error}")
        return 1
    if args.list:
        try:
            errors.extend(compare(chains, read_chain_list(args.list)))
        except (NetlistError, OSError, ValueError) as error:
            errors.append(f"chain list: {error}")

    print(f"{args.netlist}: {len(netlist.cells)} cells, {scan_flop_count} scan flops")
    print(f"chain list: {args.list if args.list else 'not given, netlist trace only'}")
    print(f"{'chain':>5} {'flops':>7} {'inverts':>8} {'cells passed':>13}")
    for k, (flops, parity, passed) in sorted(chains.items()):
        print(f"{k:>5} {len(flops):>7} {parity:>8} {len(passed):>13}")

    with open(args.out, "w") as handle:
        handle.write(f"# traced from {args.netlist} by scripts/scan_chains.py\n")
        for k, (flops, _, _) in sorted(chains.items()):
            handle.write(f"CHAIN {k} length {len(flops)}\n")
            handle.writelines(f"{name}\n" for name in flops)
    with open(args.plusargs, "w") as handle:
        for k, (flops, parity, _) in sorted(chains.items()):
            handle.write(f"+chain_length_{k}={len(flops)} +chain_invert_{k}={parity}\n")

    for error in errors:
        print(f"ERROR {error}")
    if errors or not chains:
        print(f"SCAN TRACE FAIL: {len(errors)} errors, {len(chains)} of {len(chain_numbers)} chains traced")
        return 1
    print(f"SCAN TRACE PASS: {len(chains)} chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
