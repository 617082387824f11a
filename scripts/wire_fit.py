#!/usr/bin/env python3
"""Per-layer wire resistance and capacitance fitted to sign-off's extraction."""

import argparse
import itertools
import math
import re
import sys
from collections import defaultdict

import numpy

# Fitted values must stay within these factors of the technology LEF's plate and edge
# values. The LEF leaves out coupling to neighbours, which the extraction adds.
BOUNDS = {"capacitance": (0.3, 3.0), "resistance": (0.3, 3.0)}

# enough wire to fit a layer on
MIN_NETS = 200
MIN_LENGTH = 2000.0
NET_LAYER_LENGTH = 5.0

# nets the fit is weighted on
FIT_LENGTH = 20.0
CHECK_LENGTH = 200.0


def fail(message):
    print(f"wire_fit: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


# Technology LEF

def read_lef(path):
    layers = {}
    vias = {}
    layer = None
    via = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            key = words[0].upper()
            if key == "LAYER" and via is None and len(words) == 2:
                layer = words[1]
                layers[layer] = {"type": None}
            elif key == "VIA" and len(words) >= 2 and layer is None:
                via = words[1]
                vias[via] = []
            elif key == "END" and len(words) == 2 and words[1] in (layer, via):
                layer = via = None
            elif layer is not None:
                entry = layers[layer]
                if key == "TYPE":
                    entry["type"] = words[1].upper()
                elif key == "WIDTH" and len(words) == 3 and "width" not in entry:
                    entry["width"] = float(words[1])
                elif key == "RESISTANCE":
                    value = words[2] if words[1].upper() == "RPERSQ" else words[1]
                    entry["resistance"] = float(value.rstrip(";"))
                elif key == "CAPACITANCE" and words[1].upper() == "CPERSQDIST":
                    entry["area_capacitance"] = float(words[2])
                elif key == "EDGECAPACITANCE":
                    entry["edge_capacitance"] = float(words[1])
            elif via is not None and key == "LAYER":
                vias[via].append(words[1])
    cuts = {name: entry["resistance"] for name, entry in layers.items()
            if entry["type"] == "CUT" and "resistance" in entry}
    via_cuts = {}
    for name, via_layers in vias.items():
        for via_layer in via_layers:
            if via_layer in cuts:
                via_cuts[name] = (via_layer, 1)
    return layers, cuts, via_cuts


def nominal(layers, name):
    entry = layers[name]
    width = entry["width"]
    capacitance = entry["area_capacitance"] * width + 2 * entry["edge_capacitance"]
    resistance = entry["resistance"] / width / 1000.0
    return resistance, capacitance


# Routed DEF

def read_def(path, routing_layers, via_cuts):
    via_cuts = dict(via_cuts)
    nets = {}
    units = 1000.0
    section = None
    statement = []
    with open(path) as def_file:
        for line in def_file:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    units = float(stripped.split()[3])
                elif stripped.startswith("VIAS "):
                    section = "VIAS"
                elif stripped.startswith("NETS "):
                    section = "NETS"
                continue
            if stripped.startswith("END "):
                section = None
                continue
            statement.append(stripped)
            if not stripped.endswith(";"):
                continue
            words = " ".join(statement).split()
            statement = []
            if section == "VIAS":
                generated_via(words, via_cuts)
            else:
                net = routed_net(words, units, routing_layers, via_cuts)
                nets[net["name"]] = net
    return nets


def generated_via(words, via_cuts):
    if "LAYERS" in words:
        cut = words[words.index("LAYERS") + 2]
        rows, columns = 1, 1
        if "ROWCOL" in words:
            position = words.index("ROWCOL")
            rows, columns = int(words[position + 1]), int(words[position + 2])
        via_cuts[words[1]] = (cut, rows * columns)


def routed_net(words, units, routing_layers, via_cuts):
    net = {"name": plain(words[1]), "use": "SIGNAL", "rule": None,
           "length": defaultdict(float), "vias": defaultdict(float), "unknown": 0}
    position = 2
    layer = None
    last = None
    count = len(words)
    while position < count:
        word = words[position]
        if word == "+":
            keyword = words[position + 1]
            if keyword == "USE":
                net["use"] = words[position + 2]
            elif keyword == "NONDEFAULTRULE":
                net["rule"] = words[position + 2]
            elif keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                layer = words[position + 2]
                last = None
                position += 3
                continue
            position += 2
            continue
        if word == "NEW":
            layer = words[position + 1]
            last = None
            position += 2
            continue
        if layer is None:
            position += 1
            continue
        if word == "RECT":
            position = words.index(")", position) + 1
            continue
        if word in ("VIRTUAL", "MASK", "TAPERRULE", "STYLE"):
            position += 2 if word != "VIRTUAL" else 5
            last = None if word == "VIRTUAL" else last
            continue
        if word == "TAPER":
            position += 1
            continue
        if word == "(":
            end = words.index(")", position)
            values = words[position + 1:end]
            x = last[0] if values[0] == "*" else float(values[0]) / units
            y = last[1] if values[1] == "*" else float(values[1]) / units
            if last is not None:
                net["length"][layer] += abs(x - last[0]) + abs(y - last[1])
            last = (x, y)
            position = end + 1
            continue
        if word == ";":
            break
        if word in via_cuts:
            cut, cuts = via_cuts[word]
            net["vias"][cut] += 1.0 / cuts
        else:
            net["unknown"] += 1
        position += 1
    for name in net["length"]:
        if name not in routing_layers:
            net["unknown"] += 1
    return net


# SPEF totals

def spef_header(path):
    units = {}
    with open(path) as spef:
        for line in spef:
            match = re.match(r"\*([CR])_UNIT\s+(\S+)\s+(\S+)", line)
            if match:
                scale = {"PF": 1.0, "FF": 1e-3, "OHM": 1e-3, "KOHM": 1.0}[match.group(3).upper()]
                units[match.group(1)] = float(match.group(2)) * scale
            if line.startswith("*NAME_MAP") or line.startswith("*D_NET"):
                break
    if set(units) != {"C", "R"}:
        fail(f"{path}: no capacitance or resistance unit in the header")
    return units


def read_spef(path):
    units = spef_header(path)
    names = {}
    totals = {}
    net = None
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*"):
                words = line.split()
                if words[0] == "*D_NET":
                    net = plain(names.get(words[1], words[1]))
                    totals[net] = [float(words[2]) * units["C"], 0.0]
                    section = None
                elif words[0] in ("*RES", "*CAP", "*CONN"):
                    section = words[0]
                elif words[0] == "*END":
                    net = section = None
                elif net is None and len(words) == 2 and words[0][1:].isdigit():
                    names[words[0]] = words[1]
            elif section == "*RES":
                totals[net][1] += float(line.split()[3]) * units["R"]
    if not totals:
        fail(f"{path}: no D_NET found")
    return units, totals


# Least squares within bounds

def bounded_fit(matrix, target, weights, lower, upper):
    """Weighted least squares with each value held within its bounds, by trying every
    set of values pinned to a bound. A handful of layers keeps this cheap."""
    rows = matrix * weights[:, None]
    goal = target * weights
    gram = rows.T @ rows
    moment = rows.T @ goal
    size = matrix.shape[1]
    best = None
    for pins in itertools.product((None, "lower", "upper"), repeat=size):
        values = numpy.zeros(size)
        free = [index for index in range(size) if pins[index] is None]
        for index in range(size):
            if pins[index] == "lower":
                values[index] = lower[index]
            elif pins[index] == "upper":
                values[index] = upper[index]
        if free:
            fixed = [index for index in range(size) if pins[index] is not None]
            right = moment[free] - gram[numpy.ix_(free, fixed)] @ values[fixed]
            try:
                values[free] = numpy.linalg.solve(gram[numpy.ix_(free, free)], right)
            except numpy.linalg.LinAlgError:
                continue
        if numpy.any(values < lower * (1 - 1e-9)) or numpy.any(values > upper * (1 + 1e-9)):
            continue
        error = float(numpy.sum((rows @ values - goal) ** 2))
        if best is None or error < best[0]:
            best = (error, values)
    return best[1]


def on_bound(value, low, high):
    return value <= low * 1.001 or value >= high * 0.999


def residuals(predicted, measured):
    relative = (predicted - measured) / measured
    return {
        "nets": len(relative),
        "mean": float(numpy.mean(relative)),
        "rms": float(math.sqrt(numpy.mean(relative ** 2))),
        "p5": float(numpy.percentile(relative, 5)),
        "p95": float(numpy.percentile(relative, 95)),
        "within15": float(numpy.mean(numpy.abs(relative) <= 0.15)),
    }


def residual_line(label, stats):
    return (f"{label:<34} {stats['nets']:>6} {stats['mean']:>+7.3f} {stats['rms']:>6.3f} "
            f"{stats['p5']:>+7.3f} {stats['p95']:>+7.3f} {stats['within15']:>6.1%}")


# Fit

def layer_lengths(chosen, layers, cut_ohms):
    matrix = numpy.array([[net["length"].get(layer, 0.0) for layer in layers] for net in chosen])
    via_resistance = numpy.array([sum(count * cut_ohms[cut] / 1000.0 for cut, count in net["vias"].items())
                                  for net in chosen])
    return matrix, via_resistance


def fit_kind(label, chosen, layers, nominals, cut_ohms, lines, problems, estimated=None):
    matrix, via_resistance = layer_lengths(chosen, layers, cut_ohms)
    if estimated is not None:
        matrix = numpy.array([[estimated[layer][net["name"]] for layer in layers] for net in chosen])
    capacitance = numpy.array([net["extracted"][0] for net in chosen])
    resistance = numpy.array([net["extracted"][1] for net in chosen]) - via_resistance
    total = matrix.sum(axis=1)

    lines.append(f"{label} nets: {len(chosen)}, {total.sum():.0f} um")
    lines.append(f"  {'layer':<10} {'nets':>6} {'length um':>10} {'share':>6}")
    for index, layer in enumerate(layers):
        used = int(numpy.sum(matrix[:, index] >= NET_LAYER_LENGTH))
        length = float(matrix[:, index].sum())
        lines.append(f"  {layer:<10} {used:>6} {length:>10.0f} {length / total.sum():>6.1%}")
        if used < MIN_NETS or length < MIN_LENGTH:
            problems.append(f"{label}: {layer} has {used} nets with {NET_LAYER_LENGTH:g} um or more "
                            f"and {length:.0f} um in all, below {MIN_NETS} nets and {MIN_LENGTH:.0f} um")
    if any(label in problem for problem in problems):
        return None

    # Each net's error is weighted by one over the square root of its total. Relative
    # weights let the many short nets set the values, and plain ones the few longest.
    weighted = total >= FIT_LENGTH
    fitted = {}
    kinds = (("capacitance", capacitance, 1), ("resistance", resistance, 0))
    if estimated is not None:
        kinds = kinds[:1]
    for kind, measured, column in kinds:
        low_factor, high_factor = BOUNDS[kind]
        base = numpy.array([nominals[layer][column] for layer in layers])
        low, high = base * low_factor, base * high_factor
        keep = weighted & (measured > 0)
        values = bounded_fit(matrix[keep], measured[keep], 1.0 / numpy.sqrt(measured[keep]), low, high)
        fitted[kind] = values
        for index, layer in enumerate(layers):
            if on_bound(values[index], low[index], high[index]):
                problems.append(f"{label}: {layer} {kind} {values[index]:.4g} lies on its bound "
                                f"({low_factor:g} to {high_factor:g} times {base[index]:.4g})")

    predicted_capacitance = matrix @ fitted["capacitance"]
    checks = [("capacitance", predicted_capacitance, capacitance)]
    if estimated is None:
        checks.append(("resistance", matrix @ fitted["resistance"] + via_resistance, resistance + via_resistance))
    lines.append(f"  relative error of net totals      {'nets':>6} {'mean':>7} {'rms':>6} "
                 f"{'5%':>7} {'95%':>7} {'+-15%':>6}")
    for name, predicted, measured in checks:
        for floor in (FIT_LENGTH, CHECK_LENGTH):
            keep = (total >= floor) & (measured > 0)
            lines.append("  " + residual_line(f"{name}, nets over {floor:g} um",
                                              residuals(predicted[keep], measured[keep])))
    return {"capacitance": fitted["capacitance"], "resistance": fitted.get("resistance"),
            "matrix": matrix, "via_resistance": via_resistance}


def read_lengths(path):
    units, totals = read_spef(path)
    # The session priced every wire at 1 fF per um.
    return {name: values[0] * 1000.0 for name, values in totals.items()}


def average(result, chosen, estimate):
    """Fitted wire per um of the placement estimate's length. Resistance is taken over
    nets of CHECK_LENGTH and more: the vias make up most of a short net's resistance,
    and priced per um they would load every long net with far more than its own."""
    matched = numpy.array([net["name"] in estimate for net in chosen])
    lengths = numpy.array([estimate.get(net["name"], 0.0) for net in chosen])[matched]
    matrix = result["matrix"][matched]
    vias = result["via_resistance"][matched]
    capacitance = float((matrix @ result["capacitance"]).sum() / lengths.sum())
    long = lengths >= CHECK_LENGTH
    resistance = float(((matrix[long] @ result["resistance"]) + vias[long]).sum() / lengths[long].sum())
    every = float(((matrix @ result["resistance"]) + vias).sum() / lengths.sum())
    return capacitance, resistance, float(matrix.sum() / lengths.sum()), int((~matched).sum()), every


def tcl_model(args, layers, signal, wire_rc, corner_units):
    slow = corner_units["slow"]
    lines = [f"# Generated by scripts/wire_fit.py from {args.def_file} and {args.spef}; do not edit",
             f"# Global-route lengths: {args.global_lengths}_*.spef, placement lengths: {args.lengths}",
             "#",
             "# Every scene gets the slow corner's wires, the fast scenes too, as sign-off takes",
             f"# them (capacitance times {slow['C']:g}, resistance times {slow['R']:g}). Values given with",
             "# -corner reach only the scenes of define_corners, not those of define_scene, and came",
             "# out below the same values given without it.",
             ""]
    lines.append("# Signal layers: capacitance on global-route lengths, resistance on routed wires")
    for index, layer in enumerate(layers):
        lines.append(f"set_layer_rc -layer {layer} "
                     f"-resistance {signal['resistance'][index] * slow['R']:.5e} "
                     f"-capacitance {signal['capacitance'][index] * slow['C']:.5e}")
    lines.append("")
    lines.append("# Placement estimate, per um of Steiner tree")
    for kind in ("signal", "clock"):
        capacitance, resistance = wire_rc[kind][:2]
        lines.append(f"set_wire_rc -{kind} -resistance {resistance * slow['R']:.5e} "
                     f"-capacitance {capacitance * slow['C']:.5e}")
    return "\n".join(lines) + "\n"


def compare(args, layers, via_cuts):
    nets = read_def(args.def_file, set(layers), via_cuts)
    extracted = read_spef(args.spef)[1]
    estimated = read_spef(args.estimate)[1]
    rows = []
    for name, net in nets.items():
        length = sum(net["length"].values())
        if length > CHECK_LENGTH and name in extracted and name in estimated and extracted[name][0] > 0:
            rows.append((name, length, estimated[name][0], extracted[name][0]))
    if not rows:
        fail(f"no net over {CHECK_LENGTH:g} um is in both {args.estimate} and {args.spef}")
    predicted = numpy.array([row[2] for row in rows])
    measured = numpy.array([row[3] for row in rows])
    print(f"estimate:  {args.estimate}")
    print(f"extracted: {args.spef}")
    print(f"nets over {CHECK_LENGTH:g} um routed in {args.def_file}, net total capacitance")
    print(f"sum estimated {predicted.sum():.1f} pF, extracted {measured.sum():.1f} pF")
    print(f"{'':<34} {'nets':>6} {'mean':>7} {'rms':>6} {'5%':>7} {'95%':>7} {'+-15%':>6}")
    print(residual_line("relative error", residuals(predicted, measured)))
    print("ten worst (relative error)")
    order = numpy.argsort(-numpy.abs((predicted - measured) / measured))
    for index in order[:10]:
        name, length, estimate, extract = rows[index]
        print(f"  {name:<50} {length:>7.0f} um {estimate * 1000:>7.1f} fF {extract * 1000:>7.1f} fF "
              f"{(estimate - extract) / extract:>+7.1%}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--spef", required=True, help="sign-off's nominal SPEF of the same layout")
    parser.add_argument("--corner", action="append", default=[], metavar="NAME=SPEF",
                        help="sign-off's SPEF of a flow corner, for its scale factors")
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--lengths", help="placement estimate at 1 fF/um (scripts/wire_check.tcl)")
    parser.add_argument("--global-lengths", metavar="PREFIX",
                        help="global-route estimates at 1 fF/um, one layer each, as PREFIX_LAYER.spef")
    parser.add_argument("--layers", default="Metal1,Metal2,Metal3,Metal4,Metal5")
    parser.add_argument("--estimate", help="estimate SPEF to compare with --spef net by net, in place of a fit")
    parser.add_argument("--tcl", help="wire model to write")
    parser.add_argument("--record", help="fit record to write")
    args = parser.parse_args()

    layers = args.layers.split(",")
    lef_layers, cut_ohms, via_cuts = read_lef(args.lef)
    if args.estimate:
        compare(args, layers, via_cuts)
        return
    for layer in layers:
        if lef_layers.get(layer, {}).get("type") != "ROUTING":
            fail(f"{layer} is no routing layer of {args.lef}")
    nominals = {layer: nominal(lef_layers, layer) for layer in layers}

    units, extracted = read_spef(args.spef)
    if abs(units["C"] - 1.0) > 1e-9 or abs(units["R"] - 1e-3) > 1e-12:
        fail(f"{args.spef} is scaled (C_UNIT {units['C']:g} pF, R_UNIT {units['R'] * 1000:g} ohm); "
             "give the nominal SPEF")
    corner_units = {}
    for item in args.corner:
        name, path = item.split("=", 1)
        header = spef_header(path)
        corner_units[name] = {"C": header["C"] / units["C"], "R": header["R"] / units["R"]}
    if "slow" not in corner_units:
        fail("no slow corner SPEF given")

    nets = read_def(args.def_file, set(layers), via_cuts)
    unknown = sum(net["unknown"] for net in nets.values())
    if unknown:
        fail(f"{unknown} via names or layers in {args.def_file} not understood")
    routed = [net for net in nets.values() if sum(net["length"].values()) > 0]
    missing = [net["name"] for net in routed if net["name"] not in extracted]
    if len(missing) > 0.001 * len(routed):
        fail(f"{len(missing)} of {len(routed)} routed nets are not in {args.spef}, "
             f"such as {missing[:3]}")
    for net in routed:
        net["extracted"] = extracted.get(net["name"], (0.0, 0.0))

    # Clock nets and nets on wide rules are fitted apart from signal nets.
    signal_nets = [net for net in routed if net["use"] == "SIGNAL" and net["rule"] is None]
    clock_nets = [net for net in routed if net["use"] == "CLOCK" and net["rule"] is None]
    left_out = len(routed) - len(signal_nets) - len(clock_nets)

    lines = [f"# Generated by scripts/wire_fit.py; do not edit",
             f"DEF:  {args.def_file}",
             f"SPEF: {args.spef} (nominal, C_UNIT 1 PF, R_UNIT 1 OHM)",
             f"LEF:  {args.lef}",
             f"Global-route lengths: {args.global_lengths}_*.spef",
             f"Placement lengths: {args.lengths}",
             f"Routed nets {len(routed)}: {len(signal_nets)} signal, {len(clock_nets)} clock, "
             f"{left_out} on non-default rules or of other use, left out",
             f"Via resistance per cut from the LEF is taken off each net's resistance before the fit.",
             f"Bounds: capacitance {BOUNDS['capacitance'][0]:g} to {BOUNDS['capacitance'][1]:g} times, "
             f"resistance {BOUNDS['resistance'][0]:g} to {BOUNDS['resistance'][1]:g} times the LEF's value; "
             f"a layer needs {MIN_NETS} nets with {NET_LAYER_LENGTH:g} um and {MIN_LENGTH:.0f} um in all",
             ""]
    problems = []
    signal = fit_kind("signal", signal_nets, layers, nominals, cut_ohms, lines, problems)
    lines.append("")
    clock = fit_kind("clock", clock_nets, layers, nominals, cut_ohms, lines, problems)
    lines.append("")

    # The global router puts long nets higher than the detailed router does (Metal5
    # takes about 1.8 times the routed length), so layer values fitted on routed wires
    # price the global-route estimate heavy. The capacitance that set_layer_rc carries
    # is fitted on the global-route layer lengths of the repaired database instead.
    estimated = None
    routed_fit = signal
    if args.global_lengths:
        estimated = {layer: read_lengths(f"{args.global_lengths}_{layer}.spef") for layer in layers}
        global_nets = [net for net in signal_nets if all(net["name"] in estimated[layer] for layer in layers)]
        lines.append(f"{len(signal_nets) - len(global_nets)} signal nets have no global-route estimate "
                     f"(constant in func mode, or changed after the repaired database)")
        global_fit = fit_kind("global-route", global_nets, layers, nominals, cut_ohms, lines, problems,
                              estimated)
        lines.append("")
        if global_fit is not None and signal is not None:
            signal = dict(signal, capacitance=global_fit["capacitance"])
    if signal is None or any(problem.startswith(("signal", "global-route")) for problem in problems):
        for problem in problems:
            print(f"wire_fit: {problem}", file=sys.stderr)
        print("\n".join(lines), file=sys.stderr)
        fail("signal layers could not be fitted")

    lines.append("nominal values (capacitance pF/um, resistance kohm/um)")
    lines.append(f"{'layer':<8} {'C global':>10} {'C routed':>10} {'C platform':>10} {'C LEF':>10} "
                 f"{'R routed':>10} {'R platform':>10} {'R LEF':>10}")
    platform = {"Metal1": (8.54576e-03, 1e-10), "Metal2": (2.53519e-03, 1.69121e-04),
                "Metal3": (1.54329e-03, 1.82832e-04), "Metal4": (6.31424e-04, 1.66454e-04),
                "Metal5": (6.84051e-04, 8.57431e-05)}
    for index, layer in enumerate(layers):
        old = platform.get(layer, (float("nan"), float("nan")))
        lines.append(f"{layer:<8} {signal['capacitance'][index]:>10.3e} "
                     f"{routed_fit['capacitance'][index]:>10.3e} {old[1]:>10.3e} {nominals[layer][1]:>10.3e} "
                     f"{signal['resistance'][index]:>10.3e} {old[0]:>10.3e} {nominals[layer][0]:>10.3e}")
    lines.append("set_layer_rc takes C global" + ("" if estimated else " (no global-route lengths given: C routed)")
                 + " and R routed; set_wire_rc is worked out from C routed and R routed.")
    if clock is not None:
        lines.append("clock nets, fitted on their own:")
        for index, layer in enumerate(layers):
            lines.append(f"{layer:<10} {clock['capacitance'][index]:>14.4e} {'':>10} {'':>10} "
                         f"{clock['resistance'][index]:>16.4e}")
    else:
        lines.append("clock nets: too few to fit on their own; the signal layers price them")
    lines.append("")

    wire_rc = {}
    if args.lengths:
        estimate = read_lengths(args.lengths)
        signal_for_wire = routed_fit
        clock_fit = clock if clock is not None and not any(problem.startswith("clock") for problem in problems) else routed_fit
        for kind, chosen, result in (("signal", signal_nets, signal_for_wire), ("clock", clock_nets, clock_fit)):
            result = dict(result, matrix=None)
            result["matrix"], result["via_resistance"] = layer_lengths(chosen, layers, cut_ohms)
            wire_rc[kind] = average(result, chosen, estimate)
            capacitance, resistance, ratio, absent, every = wire_rc[kind]
            if absent > 0.1 * len(chosen):
                fail(f"{absent} of {len(chosen)} {kind} nets have no placement estimate in {args.lengths}")
            lines.append(f"{absent} of {len(chosen)} {kind} nets have no placement estimate "
                         f"(constant in func mode) and are left out of set_wire_rc")
            lines.append(f"set_wire_rc -{kind}: {capacitance:.4e} pF/um, {resistance:.4e} kohm/um "
                         f"(nominal), routed length {ratio:.3f} times the placement estimate's "
                         f"Steiner length; resistance with vias over nets of {CHECK_LENGTH:g} um "
                         f"and more ({every:.4e} kohm/um over every net)")
    elif args.tcl:
        fail("--lengths is needed to write set_wire_rc")
    lines.append("")
    lines.append("corner factors from sign-off's SPEF headers (capacitance, resistance): " +
                 ", ".join(f"{name} {values['C']:g} {values['R']:g}" for name, values in corner_units.items()))
    for problem in problems:
        lines.append(f"not used: {problem}")

    record = "\n".join(lines) + "\n"
    print(record, end="")
    if args.record:
        with open(args.record, "w") as out:
            out.write(record)
    if args.tcl:
        with open(args.tcl, "w") as out:
            out.write(tcl_model(args, layers, signal, wire_rc, corner_units))
    bound_problems = [problem for problem in problems if problem.startswith(("signal", "global-route"))]
    if bound_problems:
        fail("; ".join(bound_problems))


if __name__ == "__main__":
    main()
