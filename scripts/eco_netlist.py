"""Gate-level netlist reading and bit-parallel logic simulation for the metal-only ECO.

The routed netlist is read flat, each standard cell's logic comes from the kit's
Liberty, and a cone of logic is evaluated on many random patterns at once, one bit
per pattern in a Python integer. Flip-flops, SRAMs and pads are cone inputs.
"""
import os
import random
import re

LIBERTY = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                       "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib")

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\{.*?\}|\\\S+\s|[^\s()]+)\s*\)", re.S)
NAME = re.compile(r"\\\S+|[^\s{},]+")


def plain(name):
    """A Verilog name without its escape, as the DEF spells it apart from brackets."""
    return name[1:] if name.startswith("\\") else name


class Liberty:
    def __init__(self, path=LIBERTY):
        self.cells = {}
        text = open(path).read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
            name = match.group(1)
            start = match.end()
            depth, index = 1, start
            while depth:
                char = text[index]
                depth += char == "{"
                depth -= char == "}"
                index += 1
            body = text[start:index]
            pins = {}
            for pin in re.finditer(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                chunk = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", chunk)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', chunk.split("\n    }")[0])
                pins[pin.group(1)] = (direction.group(1) if direction else None,
                                      function.group(1) if function else None)
            sequential = bool(re.search(r"\b(ff|latch)\s*\(", body))
            self.cells[name] = {"pins": pins, "sequential": sequential}

    def outputs(self, cell):
        return [pin for pin, (direction, _) in self.cells[cell]["pins"].items() if direction == "output"]

    def inputs(self, cell):
        return [pin for pin, (direction, _) in self.cells[cell]["pins"].items() if direction == "input"]

    def function(self, cell, pin):
        return self.cells[cell]["pins"][pin][1]

    def combinational(self, cell):
        return cell in self.cells and not self.cells[cell]["sequential"]


class Netlist:
    def __init__(self, path, liberty=None):
        self.liberty = liberty or Liberty()
        self.cells = {}
        self.pins = {}
        text = open(path).read()
        for match in INSTANCE.finditer(text):
            cell, name, body = match.group(1), plain(match.group(2).strip()), match.group(3)
            connections = {}
            for pin, value in CONNECTION.findall(body + " "):
                value = value.strip()
                if value.startswith("{"):
                    nets = [plain(item) for item in NAME.findall(value[1:-1])]
                    width = len(nets)
                    for bit, net in enumerate(nets):
                        connections[f"{pin}[{width - 1 - bit}]"] = net
                else:
                    connections[pin] = plain(value)
            self.cells[name] = cell
            self.pins[name] = connections
        self.index()

    def index(self):
        """Each net's driver and loads, from the instances' connections."""
        self.driver = {}
        self.loads = {}
        for name, connections in self.pins.items():
            cell = self.cells[name]
            outputs = set(self.liberty.outputs(cell)) if cell in self.liberty.cells else None
            for pin, net in connections.items():
                base = pin.split("[")[0]
                is_output = base in outputs if outputs is not None else base.startswith(("A_DOUT", "p2c", "Q"))
                if is_output:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def cell_of(self, net):
        driver = self.driver.get(net)
        return self.cells[driver[0]] if driver else None

    def fanin_cone(self, nets, stop=None):
        """Combinational cells behind the nets, up to flops, macros and ports."""
        cone, stack, seen = [], list(nets), set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = self.driver.get(net)
            if not driver or (stop and net in stop):
                continue
            name, _ = driver
            if not self.liberty.combinational(self.cells[name]):
                continue
            cone.append(name)
            for pin in self.liberty.inputs(self.cells[name]):
                stack.append(self.pins[name][pin])
        return cone


def python_expression(function):
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    return re.sub(r"\b([A-Z]\w*)\b", r"v['\1']", expression).strip()


class Simulator:
    """Evaluates nets of a netlist on N random patterns of the cone inputs."""

    def __init__(self, netlist, patterns=4096, seed=1):
        self.netlist = netlist
        self.mask = (1 << patterns) - 1
        self.random = random.Random(seed)
        self.values = {}
        self.compiled = {}

    def set(self, net, value):
        self.values[net] = value & self.mask

    def randomize(self, net):
        self.values[net] = self.random.getrandbits(self.mask.bit_length())

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in CONSTANTS:
                self.values[current] = self.mask if current.endswith("1") else 0
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            cell = self.netlist.cells[driver[0]] if driver else None
            if not driver or not self.netlist.liberty.combinational(cell):
                self.randomize(current)
                stack.pop()
                continue
            name, pin = driver
            pending = [self.netlist.pins[name][p] for p in self.netlist.liberty.inputs(cell)
                       if self.netlist.pins[name][p] not in self.values]
            if pending:
                stack.extend(pending)
                continue
            key = (cell, pin)
            if key not in self.compiled:
                function = self.netlist.liberty.function(cell, pin)
                if function is None:
                    raise ValueError(f"{cell}/{pin} has no function")
                self.compiled[key] = compile(python_expression(function), key[0], "eval")
            inputs = {p: self.values[self.netlist.pins[name][p]] for p in self.netlist.liberty.inputs(cell)}
            self.values[current] = eval(self.compiled[key], {}, {"v": inputs}) & self.mask
            stack.pop()
        return self.values[net]


CONSTANTS = ("1'b0", "1'h0", "1'b1", "1'h1")


def register_name(instance):
    return instance.split("$")[0]


def sources(netlist):
    """Cone inputs by a name that both netlists share: register, macro or pad pin, or port."""
    keys = {}
    liberty = netlist.liberty
    for net, (name, pin) in netlist.driver.items():
        cell = netlist.cells[name]
        if not liberty.combinational(cell):
            keys[net] = (register_name(name) if cell in liberty.cells else name, pin)
    for net in netlist.loads:
        if net not in netlist.driver and net not in CONSTANTS:
            keys[net] = ("port", net)
    return keys


def compare_registers(first, second, names, patterns=4096, seed=1, fixed=None):
    """Next-state functions (D pins) of the named registers on shared random sources,
    with the sources in 'fixed' (by their shared name) set to the given patterns.

    Returns the registers whose D functions differ, with the count of patterns."""
    key_values = dict(fixed or {})
    rng = random.Random(seed)

    def load(netlist):
        simulator = Simulator(netlist, patterns)
        for net, key in sources(netlist).items():
            if key not in key_values:
                key_values[key] = rng.getrandbits(patterns)
            simulator.set(net, key_values[key])
        return simulator

    first_sim, second_sim = load(first), load(second)
    first_regs = {register_name(n): n for n in first.cells if first.liberty.cells.get(first.cells[n], {}).get("sequential")}
    second_regs = {register_name(n): n for n in second.cells if second.liberty.cells.get(second.cells[n], {}).get("sequential")}
    differences = {}
    for name in names:
        if name not in first_regs or name not in second_regs:
            differences[name] = "missing"
            continue
        a = first_sim.value(first.pins[first_regs[name]]["D"])
        b = second_sim.value(second.pins[second_regs[name]]["D"])
        if a != b:
            differences[name] = bin(a ^ b).count("1")
    return differences


VECTORS = set()


def verilog_name(name):
    if name in CONSTANTS or re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    bit = re.fullmatch(r"(\w+)\[\d+\]", name)
    if bit and bit.group(1) in VECTORS:
        return name
    return f"\\{name} "


def write_patched(source, netlist, changed, path, header):
    """Writes the flat netlist of 'source' with the instances in 'changed' (all of
    them new or with moved pins) as 'netlist' holds them, and wires for new nets."""
    text = open(source).read()
    existing_nets = set(netlist_nets_of_text(text))
    VECTORS.update(re.findall(r"^\s*(?:input|output|inout|wire)\s+\[[^\]]*\]\s*(\w+)", text, re.M))
    pieces = []
    last = 0
    for match in INSTANCE.finditer(text):
        name = plain(match.group(2).strip())
        if name in changed:
            pieces.append(text[last:match.start()])
            pieces.append(instance_text(netlist, name))
            last = match.end()
    body = text[last:]
    end = body.rfind("endmodule")
    added = [n for n in changed if n not in {plain(m.group(2).strip()) for m in INSTANCE.finditer(text)}]
    wires = sorted({net for name in added for net in netlist.pins[name].values()} - existing_nets - set(CONSTANTS))
    extra = "".join(f"  wire {verilog_name(net)};\n" for net in wires)
    extra += "".join(instance_text(netlist, name) + "\n" for name in added)
    with open(path, "w") as out:
        out.write(header)
        out.write("".join(pieces) + body[:end] + extra + body[end:])


def netlist_nets_of_text(text):
    for match in re.finditer(r"^\s*(?:wire|input|output|inout)\s+(?:\[[^\]]*\]\s*)?(\\\S+|\w+)", text, re.M):
        yield plain(match.group(1))


def instance_text(netlist, name):
    pins = netlist.pins[name]
    buses = {}
    single = []
    for pin, net in pins.items():
        match = re.match(r"(\w+)\[(\d+)\]$", pin)
        if match:
            buses.setdefault(match.group(1), {})[int(match.group(2))] = net
        else:
            single.append((pin, net))
    parts = [f".{pin}({verilog_name(net)})" for pin, net in single]
    for bus, bits in buses.items():
        nets = [bits[i] for i in sorted(bits, reverse=True)]
        parts.append(f".{bus}({{" + ", ".join(verilog_name(n) for n in nets) + "})")
    return f"  {netlist.cells[name]} {verilog_name(name)} (" + ",\n    ".join(parts) + ");"
