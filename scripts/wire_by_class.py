#!/usr/bin/env python3
"""Routed wire length of a DEF by net class and layer."""

import argparse
import collections
import re
import sys

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
CLASSES = ["spare ties", "fit engine", "channels", "clock", "SRAM-facing", "rest"]
ROUTE_STARTS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


class DefError(Exception):
    pass


def lef_outputs(paths):
    outputs = collections.defaultdict(set)
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    outputs[macro] |= set()
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1].rstrip(";") == "OUTPUT":
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
    if not outputs:
        raise DefError("no macros in the LEF files given")
    return outputs


def statements(lines, section):
    """Tokens of each statement of a DEF section, the section's own header excepted."""
    inside = False
    found = False
    tokens = []
    for number, line in lines:
        words = line.split()
        if not inside:
            if words[:1] == [section]:
                inside = found = True
            continue
        if words[:2] == ["END", section]:
            if tokens:
                raise DefError(f"line {number}: {section} ends inside a statement")
            return
        for word in words:
            if word == ";":
                yield number, tokens
                tokens = []
            elif word.endswith(";") and not word.startswith("("):
                tokens.append(word[:-1])
                yield number, tokens
                tokens = []
            else:
                tokens.append(word)
    if not found:
        raise DefError(f"no {section} section")
    raise DefError(f"{section} section has no END")


def wire_lengths(tokens, number, dbu):
    """Length per layer (um) of a net's routing tokens."""
    lengths = collections.Counter()
    layer = None
    last = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "+" or token == "NEW":
            keyword = tokens[index + 1] if index + 1 < len(tokens) else ""
            if token == "+" and keyword not in ROUTE_STARTS:
                return lengths, index
            layer = tokens[index + 2] if token == "+" else keyword
            index += 3 if token == "+" else 2
            last = None
            while index < len(tokens) and tokens[index] in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
                index += 1 if tokens[index] == "TAPER" else 2
            continue
        if token == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            if len(values) not in (2, 3) or last is None and "*" in values[:2]:
                raise DefError(f"statement ending on line {number}: bad point ( {' '.join(values)} )")
            try:
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
            except ValueError:
                raise DefError(f"statement ending on line {number}: bad point ( {' '.join(values)} )") from None
            if last is not None:
                if x != last[0] and y != last[1]:
                    raise DefError(f"statement ending on line {number}: diagonal wire on {layer}")
                lengths[layer] += (abs(x - last[0]) + abs(y - last[1])) / dbu
            last = (x, y)
            index = end + 1
        elif token == "RECT":
            index = tokens.index(")", index) + 1
        elif token == "VIRTUAL":
            end = tokens.index(")", index)
            values = tokens[index + 2:end]
            last = (int(values[0]), int(values[1]))
            index = end + 1
        elif token == "MASK":
            index += 2
        elif last is not None and re.fullmatch(r"[A-Za-z_][^\s()]*", token):
            index += 1
        else:
            raise DefError(f"statement ending on line {number}: unparsed routing word {token!r}")
    return lengths, index


def unit_of(instance):
    if instance.startswith("u_core.u_fit_engine."):
        return "fit engine"
    if instance.startswith("u_core.g_channel"):
        return "channels"
    if instance.startswith("u_core."):
        return "u_core." + re.split(r"\.", instance[7:], maxsplit=1)[0]
    if "." in instance:
        return instance.split(".")[0]
    return None


def read_def(path, outputs):
    with open(path) as handle:
        lines = list(enumerate(handle, 1))
    dbu = None
    for _, line in lines[:200]:
        match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
        if match:
            dbu = int(match.group(1))
    if not dbu:
        raise DefError("no UNITS DISTANCE MICRONS line")

    masters = {}
    for number, tokens in statements(lines, "COMPONENTS"):
        if len(tokens) < 3 or tokens[0] != "-":
            raise DefError(f"statement ending on line {number}: unparsed component")
        masters[tokens[1]] = tokens[2]
    missing = {master for master in masters.values() if master not in outputs}
    if missing:
        raise DefError(f"no LEF macro for {', '.join(sorted(missing)[:5])}")

    nets = []
    for number, tokens in statements(lines, "NETS"):
        if len(tokens) < 2 or tokens[0] != "-":
            raise DefError(f"statement ending on line {number}: unparsed net")
        name = tokens[1]
        pins = []
        index = 2
        while index < len(tokens) and tokens[index] == "(":
            end = tokens.index(")", index)
            instance = tokens[index + 1]
            if instance not in ("PIN", "*") and instance not in masters:
                raise DefError(f"statement ending on line {number}: net {name} names no component {instance}")
            pins.append((instance, tokens[index + 2]))
            index = end + 1
        use = "SIGNAL"
        lengths = collections.Counter()
        while index < len(tokens):
            if tokens[index] != "+":
                raise DefError(f"statement ending on line {number}: unparsed word {tokens[index]!r} in net {name}")
            keyword = tokens[index + 1]
            if keyword in ROUTE_STARTS:
                more, used = wire_lengths(tokens[index:], number, dbu)
                lengths.update(more)
                index += used
            elif keyword == "USE":
                use = tokens[index + 2]
                index += 3
            else:
                index += 2
                while index < len(tokens) and tokens[index] != "+":
                    index += 1
        unknown = set(lengths) - set(LAYERS)
        if unknown:
            raise DefError(f"statement ending on line {number}: unknown layer {', '.join(unknown)}")
        nets.append((name, use, pins, lengths))
    if not nets:
        raise DefError("NETS section holds no nets")
    return masters, nets


def classify(masters, outputs, nets):
    """Class and unit of every net, a net going with its driver's unit."""
    driver = {}
    inputs = collections.defaultdict(list)
    for name, _, pins, _ in nets:
        for instance, pin in pins:
            if instance in ("PIN", "*"):
                continue
            if pin in outputs[masters[instance]]:
                driver[name] = instance
            else:
                inputs[instance].append(name)

    instance_unit = {}

    def unit(instance, depth=0):
        if instance in instance_unit:
            return instance_unit[instance]
        found = unit_of(instance)
        if found is None and depth < 64:
            for net in inputs.get(instance, [])[:1]:
                if net in driver:
                    found = unit(driver[net], depth + 1)
        instance_unit[instance] = found
        return found

    result = []
    for name, use, pins, lengths in nets:
        source = driver.get(name)
        if use in ("POWER", "GROUND"):
            kind = "rest"
        elif use == "CLOCK":
            kind = "clock"
        elif source and source.startswith("spare_") and "_tie" in source:
            kind = "spare ties"
        elif any(instance not in ("PIN", "*") and masters[instance].startswith("RM_IHPSG13_")
                 for instance, _ in pins):
            kind = "SRAM-facing"
        else:
            kind = unit(source) if source else None
            kind = kind if kind in ("fit engine", "channels") else "rest"
        owner = (unit(source) if source else None) or "top"
        result.append((kind, owner, lengths))
    return result


def table(rows, keys, title):
    print(title)
    print(f"{'':<28}" + "".join(f"{layer:>11}" for layer in LAYERS[:5]) + f"{'total':>12}{'nets':>8}")
    total = collections.Counter()
    count = 0
    for key in keys:
        lengths, nets = rows[key]
        total.update(lengths)
        count += nets
        print(f"{key:<28}" + "".join(f"{lengths[layer]:>11.0f}" for layer in LAYERS[:5])
              + f"{sum(lengths.values()):>12.0f}{nets:>8}")
    print(f"{'all':<28}" + "".join(f"{total[layer]:>11.0f}" for layer in LAYERS[:5])
          + f"{sum(total.values()):>12.0f}{count:>8}")
    if total["TopMetal1"] or total["TopMetal2"]:
        print(f"  also TopMetal1 {total['TopMetal1']:.0f} um, TopMetal2 {total['TopMetal2']:.0f} um")
    print()


def summarize(path, outputs):
    try:
        masters, nets = read_def(path, outputs)
    except DefError as error:
        raise DefError(f"{path}: {error}") from None
    by_class = {key: [collections.Counter(), 0] for key in CLASSES}
    by_unit = collections.defaultdict(lambda: [collections.Counter(), 0])
    for kind, owner, lengths in classify(masters, outputs, nets):
        by_class[kind][0].update(lengths)
        by_class[kind][1] += 1
        if kind not in ("clock", "spare ties"):
            by_unit[owner][0].update(lengths)
            by_unit[owner][1] += 1
    if not sum(sum(lengths.values()) for lengths, _ in by_class.values()):
        raise DefError(f"{path}: no routed wire in any net")
    return by_class, dict(by_unit)


def difference(new, old):
    rows = {}
    for key in set(new) | set(old):
        lengths = collections.Counter(new.get(key, [collections.Counter(), 0])[0])
        lengths.subtract(old.get(key, [collections.Counter(), 0])[0])
        rows[key] = [lengths, new.get(key, [None, 0])[1] - old.get(key, [None, 0])[1]]
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with every macro's pins")
    parser.add_argument("--base", help="an earlier DEF to compare against")
    parser.add_argument("--units", action="store_true", help="also split signal nets by their driver's unit")
    args = parser.parse_args()

    try:
        outputs = lef_outputs(args.lef)
        runs = [(args.def_file, summarize(args.def_file, outputs))]
        if args.base:
            runs.insert(0, (args.base, summarize(args.base, outputs)))
    except (DefError, OSError, ValueError, IndexError) as error:
        sys.exit(f"wire_by_class: {error}")

    for path, (by_class, by_unit) in runs:
        table(by_class, CLASSES, f"{path}, um")
        if args.units:
            units = sorted(by_unit, key=lambda key: -sum(by_unit[key][0].values()))
            table(by_unit, units, f"{path}, signal nets by driver's unit, um")
    if args.base:
        (_, (old_class, old_unit)), (_, (new_class, new_unit)) = runs
        table(difference(new_class, old_class), CLASSES, f"{args.def_file} less {args.base}, um")
        if args.units:
            rows = difference(new_unit, old_unit)
            units = sorted(rows, key=lambda key: -abs(sum(rows[key][0].values())))
            table(rows, units, f"{args.def_file} less {args.base}, by driver's unit, um")


if __name__ == "__main__":
    main()
