#!/usr/bin/env python3
"""Split a shift simulation's dump into one SAIF file of switching activity per scan phase."""

import argparse
import bisect
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_chains import BUFFER, INVERTER, Netlist, NetlistError  # noqa: E402

GROUPS = 4
PICOSECONDS = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}
PHASE_FLOP = re.compile(r"u_shift_phase\.phase\[(\d)\]")
GROUP_GATE = re.compile(r"u_group_gate(\d)\.u_cell$")
# Gates that follow a group in shift, with the phase on which they pass test_clk
FOLLOWER_GATES = {"u_sample_gate.u_cell": 0, "u_host_gate.u_cell": 3}


class ActivityError(Exception):
    pass


class Dump:
    """Value changes of one scope of a VCD file, by bit."""

    def __init__(self, path, scope):
        self.bits = {}
        self.timescale = None
        self.start = None
        ids = {}
        changes = {}
        with open(path) as handle:
            self._header(handle, scope, ids)
            self._body(handle, ids, changes)
        for code, (width, names) in ids.items():
            events = changes.get(code, [])
            for position, name in enumerate(names):
                if width == 1:
                    self.bits[name] = events
                else:
                    index = width - 1 - position
                    self.bits[name] = [(time, value[index]) for time, value in events]
        if self.start is None:
            raise ActivityError(f"{path}: no value changes")

    def _header(self, handle, scope, ids):
        path = []
        want = scope.split(".")
        text = ""
        for line in handle:
            text += " " + line
            if "$end" not in line:
                continue
            words = text.split()
            text = ""
            if not words:
                continue
            keyword = words[0]
            if keyword == "$enddefinitions":
                break
            if keyword == "$timescale":
                match = re.fullmatch(r"(\d+)\s*([a-z]+)", "".join(words[1:-1]))
                if not match or match.group(2) not in PICOSECONDS:
                    raise ActivityError(f"unreadable timescale {' '.join(words)}")
                self.timescale = int(match.group(1)) * PICOSECONDS[match.group(2)]
            elif keyword == "$scope":
                path.append(words[2])
            elif keyword == "$upscope":
                path.pop()
            elif keyword == "$var" and path == want:
                width, code, name = int(words[2]), words[3], words[4].lstrip("\\")
                if width == 1:
                    names = [name]
                else:
                    match = re.fullmatch(r"\[(\d+):(\d+)\]", words[5]) if len(words) > 6 else None
                    if not match:
                        raise ActivityError(f"vector {name} has no range")
                    msb, lsb = int(match.group(1)), int(match.group(2))
                    step = -1 if msb >= lsb else 1
                    names = [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
                    if len(names) != width:
                        raise ActivityError(f"vector {name}: width {width}, range {words[5]}")
                ids.setdefault(code, (width, []))[1].extend(names)
        if self.timescale is None:
            raise ActivityError("no $timescale")
        if not ids:
            raise ActivityError(f"no signals in scope {scope}")

    def _body(self, handle, ids, changes):
        time = None
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line:
                continue
            head = line[0]
            if head == "#":
                time = int(line[1:])
                if self.start is None:
                    self.start = time
            elif head in "01xzXZ":
                code = line[1:]
                if code in ids:
                    changes.setdefault(code, []).append((time, head.lower()))
            elif head in "bB":
                value, code = line[1:].split()
                if code in ids:
                    width = ids[code][0]
                    value = value.lower()
                    fill = value[0] if value[0] in "xz" else "0"
                    changes.setdefault(code, []).append((time, value.rjust(width, fill)[-width:]))
            elif head in "rR":
                continue
            elif head == "$":
                continue
            else:
                raise ActivityError(f"dump body line {number}: unreadable {line[:40]!r}")
            if head != "#" and time is None:
                raise ActivityError(f"dump body line {number}: change before any time")


def settled(events):
    """Keep the last value at each time, drop repeats."""
    result = []
    for time, value in events:
        if result and result[-1][0] == time:
            result[-1] = (time, value)
        else:
            result.append((time, value))
        if len(result) > 1 and result[-1][1] == result[-2][1]:
            result.pop()
    return result


def value_before(events, time):
    value = None
    for when, what in events:
        if when >= time:
            break
        value = what
    return value


class Windows:
    """test_clk cycles of the dump, from one rising edge to the next, with their phase."""

    def __init__(self, dump, netlist):
        clock = settled(dump.bits.get("test_clk", []))
        rises = [time for (time, value), (_, before) in zip(clock[1:], clock) if value == "1" and before == "0"]
        if len(rises) < 2:
            raise ActivityError("fewer than two test_clk rises in the dump")
        self.starts = rises[:-1]
        self.ends = rises[1:]
        self.end = rises[-1]

        phase_nets = {}
        for inst in netlist.cells:
            match = PHASE_FLOP.search(inst)
            if match:
                phase_nets[int(match.group(1))] = netlist.pin_net(inst, "Q")
        if sorted(phase_nets) != [0, 1] or None in phase_nets.values():
            raise ActivityError(f"shift_phase flops not found, only bits {sorted(phase_nets)}")
        bits = []
        for bit in (0, 1):
            if phase_nets[bit] not in dump.bits:
                raise ActivityError(f"shift_phase bit {bit} ({phase_nets[bit]}) is not in the dump")
            bits.append(settled(dump.bits[phase_nets[bit]]))
        self.phase = []
        for start in self.starts:
            values = [value_before(events, start) for events in bits]
            if None in values or any(value not in "01" for value in values):
                raise ActivityError(f"shift_phase is {values} before the test_clk rise at {start}")
            self.phase.append(int(values[1]) * 2 + int(values[0]))
        for index in range(1, len(self.phase)):
            if self.phase[index] != (self.phase[index - 1] + 1) % GROUPS:
                raise ActivityError(f"shift_phase goes from {self.phase[index - 1]} to {self.phase[index]} "
                                    f"at {self.starts[index]}")

        # phase time before each window
        self.before = [[0] * (len(self.starts) + 1) for _ in range(GROUPS)]
        for index, (start, end, phase) in enumerate(zip(self.starts, self.ends, self.phase)):
            for group in range(GROUPS):
                self.before[group][index + 1] = self.before[group][index] + (end - start if group == phase else 0)

    def count(self, group):
        return self.phase.count(group)

    def duration(self, group):
        return self.before[group][-1]

    def index(self, time):
        """Window holding a time, or -1 outside all of them."""
        if time < self.starts[0] or time >= self.end:
            return -1
        return bisect.bisect_right(self.starts, time) - 1

    def elapsed(self, time):
        """Time of each phase from the first window to a time."""
        if time <= self.starts[0]:
            return [0] * GROUPS
        if time >= self.end:
            return [self.before[group][-1] for group in range(GROUPS)]
        index = bisect.bisect_right(self.starts, time) - 1
        return [self.before[group][index] + (time - self.starts[index] if group == self.phase[index] else 0)
                for group in range(GROUPS)]


def phase_statistics(events, windows, dump_start):
    """Per phase: toggles between 0 and 1, and time at 0, 1 and unknown."""
    events = settled(events)
    toggles = [0] * GROUPS
    times = {"0": [0] * GROUPS, "1": [0] * GROUPS, "x": [0] * GROUPS}
    rises_by_window = {}
    if not events:
        raise ActivityError("no value")
    previous = None
    for position, (time, value) in enumerate(events):
        value = value if value in "01" else "x"
        if previous is not None and {previous, value} == {"0", "1"}:
            index = windows.index(time)
            if index >= 0:
                toggles[windows.phase[index]] += 1
                if value == "1":
                    rises_by_window[index] = rises_by_window.get(index, 0) + 1
        start = max(time, dump_start)
        end = events[position + 1][0] if position + 1 < len(events) else windows.end
        low, high = windows.elapsed(start), windows.elapsed(end)
        for group in range(GROUPS):
            times[value][group] += high[group] - low[group]
        previous = value
    return toggles, times, rises_by_window


def check_gates(netlist, dump, windows):
    """Each group's gate passes test_clk exactly on its own phase's edges."""
    gates = {}
    for inst in netlist.cells:
        match = GROUP_GATE.search(inst)
        if match:
            gates[inst] = int(match.group(1))
        for name, phase in FOLLOWER_GATES.items():
            if inst.endswith(name):
                gates[inst] = phase
    if sorted(gates.values()) != [0, 0, 1, 2, 3, 3]:
        raise ActivityError(f"expected four group gates and the sample and host gates, found {sorted(gates)}")
    lines = []
    for inst, phase in sorted(gates.items()):
        net = netlist.pin_net(inst, "GCLK")
        if net not in dump.bits:
            raise ActivityError(f"{inst}: its output {net} is not in the dump")
        _, _, rises = phase_statistics(dump.bits[net], windows, dump.start)
        wrong = [index for index in range(len(windows.phase))
                 if rises.get(index, 0) != (1 if windows.phase[index] == phase else 0)]
        if wrong:
            index = wrong[0]
            raise ActivityError(f"{inst} rose {rises.get(index, 0)} times in a phase {windows.phase[index]} "
                                f"cycle at {windows.starts[index]}, {len(wrong)} cycles wrong")
        lines.append(f"{inst} passes test_clk on phase {phase} only, "
                     f"{sum(rises.values())} rises in {windows.count(phase)} cycles")
    return lines


def unexplained_unknowns(netlist, names):
    """Unknown nets other than SRAM read data and its buffered copies, which stay unknown
    because the macro clocks stop in test mode, and pad pins, which may float."""
    explained = set()
    for inst, pins in netlist.pins.items():
        cell = netlist.cells[inst]
        for pin, bits in pins.items():
            if (cell.startswith("RM_IHPSG13_") and pin == "A_DOUT") or (cell.startswith("sg13g2_IOPad") and pin == "pad"):
                explained.update(netlist.net(bit) for bit in bits)
    queue = list(explained)
    while queue:
        net = queue.pop()
        for inst, pin in netlist.loads.get(net, []):
            cell = netlist.cells[inst]
            output = "X" if BUFFER.match(cell) else "Y" if INVERTER.match(cell) else None
            if output and pin == "A":
                driven = netlist.pin_net(inst, output)
                if driven is not None and driven not in explained:
                    explained.add(driven)
                    queue.append(driven)
    return sorted(name for name in names if name not in explained)


def constant_value(name):
    match = re.fullmatch(r"const:1'[bB]([01])", name)
    if not match:
        raise ActivityError(f"unreadable constant {name}")
    return match.group(1)


def saif_name(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def write_saif(path, duration_ps, ports, records):
    with open(path, "w") as handle:
        handle.write("(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n(DESIGN )\n")
        handle.write("(PROGRAM_NAME \"scripts/shift_activity.py\")\n(VERSION \"1\")\n(DIVIDER / )\n")
        handle.write(f"(TIMESCALE 1 ps)\n(DURATION {duration_ps})\n")
        handle.write("(INSTANCE medll_chip\n  (NET\n")
        for port, (low, high, unknown, toggles) in ports:
            handle.write(f"    ({saif_name(port)} (T0 {low}) (T1 {high}) (TX {unknown}) (TC {toggles}) (IG 0))\n")
        handle.write("  )\n")
        for inst, pins in records:
            handle.write(f"  (INSTANCE {saif_name(inst)}\n    (NET\n")
            for pin, (low, high, unknown, toggles) in pins:
                handle.write(f"      ({saif_name(pin)} (T0 {low}) (T1 {high}) (TX {unknown}) (TC {toggles}) (IG 0))\n")
            handle.write("    )\n  )\n")
        handle.write(")\n)\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("dump")
    parser.add_argument("--scope", default="shift_power_tb.dut", help="the chip's scope in the dump")
    parser.add_argument("--out", required=True, help="folder for phaseN.saif, all_groups.saif and activity.txt")
    parser.add_argument("--min-cycles", type=int, default=16, help="least test_clk cycles of each phase")
    parser.add_argument("--scaled", type=int, help="also write phaseN_xK.saif, with every toggle count K times")
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    runs = [f"phase{group}" for group in range(GROUPS)] + ["all_groups"]

    try:
        netlist = Netlist(args.netlist, "medll_chip")
        dump = Dump(args.dump, args.scope)
        windows = Windows(dump, netlist)
        counts = [windows.count(group) for group in range(GROUPS)]
        if min(counts) < args.min_cycles or max(counts) - min(counts) > 1:
            raise ActivityError(f"cycles by phase {counts}, at least {args.min_cycles} each and even")
        gate_lines = check_gates(netlist, dump, windows)

        # each net's toggles and times by phase, in dump ticks
        statistics = {}
        for name, events in dump.bits.items():
            statistics[name] = phase_statistics(events, windows, dump.start)[:2]
        unknown = [name for name, (_, times) in statistics.items() if any(times["x"])]
        unexplained = unexplained_unknowns(netlist, unknown)
        if unexplained:
            raise ActivityError(f"{len(unexplained)} nets unknown in some cycle, for example {', '.join(unexplained[:5])}")

        # A net that toggles on every edge is on the test_clk trunk and toggles once per
        # edge however many groups shift, so the all-groups figure takes its largest phase
        # rate rather than the sum.
        every_edge = {name for name, (toggles, _) in statistics.items()
                      if all(toggles[group] >= 2 * counts[group] for group in range(GROUPS))}

        # SAIF values of a net, in picoseconds: (T0, T1, TX, TC) for each run
        lengths = [round(windows.duration(group) * dump.timescale) for group in range(GROUPS)] + \
                  [round(windows.duration(0) * dump.timescale)]

        def activity(net):
            if net.startswith("const:"):
                level = constant_value(net)
                return [(0, length, 0, 0) if level == "1" else (length, 0, 0, 0) for length in lengths]
            if net not in statistics:
                raise ActivityError(f"net {net} is not in the dump")
            toggles, times = statistics[net]
            values = [tuple(round(times[value][group] * dump.timescale) for value in "01x") + (toggles[group],)
                      for group in range(GROUPS)]
            # all four groups on every edge, over the length of phase 0
            rates = [toggles[group] * lengths[GROUPS] / lengths[group] for group in range(GROUPS)]
            together = max(rates) if net in every_edge else sum(rates)
            total = sum(sum(times[value]) for value in "01x")
            values.append(tuple(round(lengths[GROUPS] * sum(times[value]) / total) for value in "01x")
                          + (round(together),))
            return values

        ports = [[] for _ in runs]
        for port in sorted(netlist.ports):
            for bit in netlist.bits([port]):
                for run, value in enumerate(activity(netlist.net(bit))):
                    ports[run].append((bit, value))
        records = [[] for _ in runs]
        for inst in sorted(netlist.cells):
            pins = [[] for _ in runs]
            for pin, bits in sorted(netlist.pins[inst].items()):
                for position, bit in enumerate(bits):
                    name = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - position}]"
                    try:
                        values = activity(netlist.net(bit))
                    except ActivityError as error:
                        raise ActivityError(f"{inst}/{name}: {error}")
                    for run, value in enumerate(values):
                        pins[run].append((name, value))
            for run in range(len(runs)):
                if pins[run]:
                    records[run].append((inst, pins[run]))
    except (ActivityError, NetlistError, OSError, ValueError) as error:
        print(f"SHIFT ACTIVITY FAIL: {error}")
        return 1

    pin_count = len(ports[0]) + sum(len(pins) for _, pins in records[0])
    summary = [f"dump {args.dump}, scope {args.scope}, {len(dump.bits)} signals, tick {dump.timescale:g} ps",
               f"netlist {args.netlist}, {len(netlist.cells)} instances, {pin_count} pins annotated"]
    summary += gate_lines
    summary.append(f"nets unknown in some cycle: {len(unknown)}, all SRAM read data, its buffered copies or pad pins")
    summary.append(f"nets toggling on every edge (test_clk trunk): {len(every_edge)}")
    summary.append(f"{'run':>10} {'cycles':>7} {'ns':>9} {'nets':>7} {'toggles':>9}")
    empty = []
    for run, name in enumerate(runs):
        group = run if run < GROUPS else 0
        write_saif(out / f"{name}.saif", lengths[run], ports[run], records[run])
        nets = sum(1 for toggles, _ in statistics.values() if (toggles[run] if run < GROUPS else any(toggles)))
        net_toggles = sum(toggles[run] for toggles, _ in statistics.values()) if run < GROUPS else \
            sum(activity(name)[GROUPS][3] for name in statistics)
        summary.append(f"{name:>10} {counts[group]:>7} {lengths[run] / 1000:>9.1f} {nets:>7} {net_toggles:>9}")
        if net_toggles == 0:
            empty.append(name)
    if args.scaled:
        def scaled(values):
            return [(pin, value[:3] + (value[3] * args.scaled,)) for pin, value in values]
        for group in range(GROUPS):
            name = f"phase{group}_x{args.scaled}"
            write_saif(out / f"{name}.saif", lengths[group], scaled(ports[group]),
                       [(inst, scaled(pins)) for inst, pins in records[group]])
            summary.append(f"{name:>10} {counts[group]:>7} {lengths[group] / 1000:>9.1f}  phase{group} with every "
                           f"toggle count times {args.scaled}")
    text = "\n".join(summary) + "\n"
    (out / "activity.txt").write_text(text)
    print(text, end="")
    if empty:
        print(f"SHIFT ACTIVITY FAIL: no toggles in {', '.join(empty)}")
        return 1
    print("SHIFT ACTIVITY DONE")
    return 0


if __name__ == "__main__":
    sys.exit(main())
