#!/usr/bin/env python3
"""Holds a placed DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import os
import re
import sys

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
LEFS = [
    "sg13g2_stdcell/lef/sg13g2_stdcell.lef",
    "sg13g2_io/lef/sg13g2_io.lef",
    "sg13g2_sram/lef/RM_IHPSG13_1P_1024x32_c2_bm_bist.lef",
    "sg13g2_sram/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef",
    "sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef",
    "sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef",
]

# chip ports by pad side
SIDES = {
    "south": ["clk", "rst_n", "test_clk", "test_mode", "scan_en", "tck", "tms", "tdi", "tdo", "trst_n", "scan_out[*]"],
    "west": ["sample_clk", "sample_i[*]", "sample_q[*]", "sample_sync", "sample_rst_n", "fe_enable"],
    "east": ["host_clk", "host_rst_n", "host_rx_data[*]", "host_rx_valid", "host_rx_ready", "host_tx_data[*]",
             "host_tx_valid", "host_tx_ready"],
    "north": ["scan_in[*]"],
}
SUPPLY_PADS = ["sg13g2_IOPadVdd", "sg13g2_IOPadVss", "sg13g2_IOPadIOVdd", "sg13g2_IOPadIOVss"]

# SRAM places: row, and the orientations that face its pins as planned (R0 south, MX north)
SRAMS = {
    "u_ref_mem0": ("north", {"N"}), "u_ref_mem1": ("north", {"N"}),
    "u_ref_mem2": ("north", {"N"}), "u_ref_mem3": ("north", {"N"}),
    "u_ref_mem4": ("middle", {"FS"}), "u_state_mem": ("middle", {"FS"}),
    "u_dump_mem": ("middle", {"N"}), "u_out_mem": ("southeast", {"N"}),
}
TURNED = {"E", "W", "FE", "FW"}
# names of the spare cells (flow/spares.tcl), whose flops are on no chain
SPARE_PREFIX = "spare_"
SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}

# Units by instance path, and the SRAMs whose pins each one drives or reads directly.
# The check only reports where they landed. The channels, which read no SRAM, come first,
# as many as the DEF and the netlist hold.
REFERENCE = ["u_ref_mem0", "u_ref_mem1", "u_ref_mem2", "u_ref_mem3", "u_ref_mem4"]
CHANNEL = re.compile(r"u_core\.g_channel\[(\d+)\]\.u_channel\.")
UNITS = {
    "u_core.u_fit_engine": REFERENCE + ["u_state_mem", "u_dump_mem"],
    "u_core.u_packet_parser": REFERENCE,
    "u_core.u_packet_builder": ["u_dump_mem", "u_out_mem"],
    "u_core.u_host_rx": [],
    "u_core.u_host_tx": [],
    "u_core.u_dump_writer": ["u_dump_mem"],
    "u_core.u_ring_arbiter": ["u_dump_mem"],
    "u_core.u_sample_port": [],
    "u_core.u_bist_controller": [],
    "u_core.u_tap_controller": [],
    "u_core.u_shift_phase": [],
}
for memory, collar in zip(REFERENCE + ["u_dump_mem", "u_state_mem", "u_out_mem"],
                          ["ref0", "ref1", "ref2", "ref3", "ref4", "dump", "state", "out"]):
    UNITS[f"u_core.u_bist_collar_{collar}"] = [memory]
    UNITS[f"u_core.{memory}"] = [memory]


def read_sizes():
    sizes, classes = {}, {}
    for name in LEFS:
        path = os.path.join(KIT, name)
        master = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
                elif master and len(words) >= 2 and words[0] == "CLASS" and master not in classes:
                    classes[master] = words[1]
    return sizes, classes


def read_def(path):
    design = {"components": {}, "pins": {}, "rows": [], "nets": {}, "routed_layers": set()}
    section = None
    with open(path) as text:
        data = text.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", data).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", data).groups()]
    design["die"] = die
    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", data, re.M):
        x, y, _, count, _, step, _ = row.groups()
        design["rows"].append((int(x) / units, int(y) / units, (int(x) + int(count) * int(step)) / units))
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", data, re.M | re.S)
    for item in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", components.group(1), re.M | re.S):
        name, master, rest = item.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        location = None
        if place:
            location = (int(place.group(2)) / units, int(place.group(3)) / units, place.group(4))
        design["components"][name.replace("\\", "")] = (master, location)
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", data, re.M | re.S)
    if pins:
        for item in re.finditer(r"^\s*- (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", pins.group(1), re.M | re.S):
            design["pins"][item.group(1)] = (int(item.group(2)) / units, int(item.group(3)) / units)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", data, re.M | re.S)
    if nets:
        for item in re.finditer(r"^\s*- (\S+)(.*?);\s*$", nets.group(1), re.M | re.S):
            name, body = item.groups()
            design["nets"][name.replace("\\", "")] = re.findall(r"\( (\S+) (\S+) \)", body)
            for layer in re.findall(r"(?:ROUTED|NEW) (\S+)", body):
                design["routed_layers"].add(layer)
    return design


def side_of(x, y, die):
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def port_pattern(name):
    return re.compile("^" + re.escape(name).replace(r"\[\*\]", r"\[\d+\]") + "$")


def pin_edge_distance(point, macro):
    # signal pins on the south edge for N, on the north edge for FS
    x0, y0, x1, y1, orient = macro
    edge_y = y1 if orient == "FS" else y0
    dx = max(x0 - point[0], 0.0, point[0] - x1)
    return (dx * dx + (point[1] - edge_y) ** 2) ** 0.5


def units_table(design, sizes, classes, macros, units):
    places = {unit: [] for unit in units}
    outside = 0
    for name, (master, location) in design["components"].items():
        if classes.get(master) != "CORE" or location is None:
            continue
        width, height = sizes[master]
        unit = next((u for u in units if name.startswith(u + ".")), None)
        if unit is None:
            outside += 1
        else:
            places[unit].append((location[0], location[1], width, height))
    lines = [f"{'unit':32} {'cells':>6}  {'bounding box (um)':31}  {'centroid (um)':15}  SRAM pin edges from the centroid (um)"]
    empty = []
    for unit, cells in places.items():
        if not cells:
            empty.append(unit)
            lines.append(f"{unit:32} {0:6}  no placed cells")
            continue
        box = (min(c[0] for c in cells), min(c[1] for c in cells),
               max(c[0] + c[2] for c in cells), max(c[1] + c[3] for c in cells))
        centroid = (sum(c[0] + c[2] / 2 for c in cells) / len(cells), sum(c[1] + c[3] / 2 for c in cells) / len(cells))
        reach = ", ".join(f"{m} {pin_edge_distance(centroid, macros[m]):.0f}" if m in macros else f"{m} missing"
                          for m in units[unit])
        lines.append(f"{unit:32} {len(cells):6}  ({box[0]:6.0f} {box[1]:6.0f}) ({box[2]:6.0f} {box[3]:6.0f})  "
                     f"({centroid[0]:6.0f} {centroid[1]:6.0f})  {reach}")
    return lines, empty, outside


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--netlist", help="synthesized netlist, for the starting utilization")
    parser.add_argument("--utilization", type=float, default=53.0)
    parser.add_argument("--halo", type=float, default=20.0)
    parser.add_argument("--flow", default="flow", help="folder of the layout scripts")
    parser.add_argument("--chains", help="chain list written by the scan stitching stage")
    args = parser.parse_args()

    failures = []
    notes = []
    sizes, classes = read_sizes()
    design = read_def(args.def_file)
    die = design["die"]

    # DEF has no core area; the flow writes it beside the DEF
    core_file = os.path.splitext(args.def_file)[0] + ".core"
    if os.path.exists(core_file):
        core = [float(value) for value in open(core_file).read().split()]
    else:
        failures.append(f"core: {core_file} is missing, so the core is taken as the die")
        core = die
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    if not design["rows"]:
        failures.append("rows: the DEF has none")

    # starting utilization from the synthesized netlist
    netlist_channels = set()
    if not args.netlist:
        failures.append("utilization: no synthesized netlist given, so the starting figure can't be checked")
    else:
        area = 0.0
        with open(args.netlist) as netlist:
            instances = re.findall(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+\\?(\S+)", netlist.read(), re.M)
        for master, name in instances:
            match = CHANNEL.match(name)
            if match:
                netlist_channels.add(int(match.group(1)))
            if master not in sizes:
                failures.append(f"utilization: {master} has no LEF size")
                continue
            if classes.get(master) in ("CORE", "BLOCK"):
                area += sizes[master][0] * sizes[master][1]
        start = 100.0 * area / core_area
        if abs(start - args.utilization) > 0.5:
            failures.append(f"utilization: {start:.1f}% at the start, the target is {args.utilization:.0f}%")
        notes.append(f"utilization at the start {start:.1f}% of a {core[2] - core[0]:.0f} x {core[3] - core[1]:.0f} um core")
    square = (core[2] - core[0]) / (core[3] - core[1])
    if abs(square - 1.0) > 0.01:
        failures.append(f"core: {core[2] - core[0]:.1f} x {core[3] - core[1]:.1f} um is not square")

    # SRAMs: orientation, rows, halos
    macros = {}
    for name, (master, location) in design["components"].items():
        if not master.startswith("RM_IHPSG13"):
            continue
        key = name.split(".")[-2] if "." in name else name
        if location is None:
            failures.append(f"{key}: not placed")
            continue
        width, height = sizes[master]
        x, y, orient = location
        if orient in TURNED:
            failures.append(f"{key}: turned by 90 degrees ({orient}), so its Metal4 supply pins would run along the Metal5 straps")
            width, height = height, width
        macros[key] = (x, y, x + width, y + height, orient)
    for key, (row, orients) in SRAMS.items():
        if key not in macros:
            failures.append(f"{key}: missing from the DEF")
            continue
        x0, y0, x1, y1, orient = macros[key]
        if orient not in orients:
            failures.append(f"{key}: {orient}, its pins should face as planned ({'/'.join(sorted(orients))})")
        if x0 < core[0] - 0.01 or x1 > core[2] + 0.01 or y0 < core[1] - 0.01 or y1 > core[3] + 0.01:
            failures.append(f"{key}: outside the core")
        if row == "north" and abs(y1 - core[3]) > 0.01:
            failures.append(f"{key}: not flush with the top edge of the core")
        if row == "southeast" and (x1 < core[2] - 0.01 or y1 > (core[1] + core[3]) / 2):
            failures.append(f"{key}: not in the east of the south half")
    middle = [macros[k] for k in ("u_ref_mem4", "u_state_mem", "u_dump_mem") if k in macros]
    if len(middle) == 3 and len({round(m[3], 2) for m in middle}) != 1:
        failures.append("middle row: the top edges of u_ref_mem4, u_state_mem and u_dump_mem differ")
    for key, (x0, y0, x1, y1, _) in macros.items():
        for row in design["rows"]:
            row_top = row[1] + 3.78
            if row[0] < x1 + args.halo - 0.01 and row[2] > x0 - args.halo + 0.01 and \
                    row[1] < y1 + args.halo - 0.01 and row_top > y0 - args.halo + 0.01:
                failures.append(f"{key}: a row at y {row[1]:.2f} reaches into its {args.halo:.0f} um halo")
                break
    for name, (master, location) in design["components"].items():
        if classes.get(master) != "CORE" or location is None:
            continue
        width, height = sizes[master]
        x, y = location[0], location[1]
        for key, (x0, y0, x1, y1, _) in macros.items():
            if x < x1 + args.halo - 0.01 and x + width > x0 - args.halo + 0.01 and \
                    y < y1 + args.halo - 0.01 and y + height > y0 - args.halo + 0.01:
                failures.append(f"{name}: placed inside the halo of {key}")

    # pad sides, clk at the southwest, one supply pair of each kind on every side
    for side, names in SIDES.items():
        for pattern in map(port_pattern, names):
            found = [p for p in design["pins"] if pattern.match(p)]
            if not found:
                failures.append(f"pads: no port matches {pattern.pattern} on the {side} side")
            for port in found:
                where = side_of(*design["pins"][port], die)
                if where != side:
                    failures.append(f"pads: {port} is on the {where} side, not the {side}")
    south = sorted((xy[0], p) for p, xy in design["pins"].items() if side_of(*xy, die) == "south")
    if south and south[0][1] != "clk":
        failures.append(f"pads: {south[0][1]} is nearest the southwest corner, not clk")
    for master in SUPPLY_PADS:
        places = [side_of(loc[0] + 40.0, loc[1] + 40.0, die)
                  for m, loc in design["components"].values() if m == master and loc]
        for side in SIDES:
            if places.count(side) != 1:
                failures.append(f"pads: {places.count(side)} {master} on the {side} side, the target is one")

    # signal routing on Metal1 to Metal5
    above = design["routed_layers"] - SIGNAL_LAYERS
    if above:
        failures.append(f"routing: signal wires on {', '.join(sorted(above))}")
    # The metal-only ECO's stage routes its changed nets on Metal1 to Metal3 on purpose,
    # so that Via3 and above stay as its base part's; it is judged by its own check.
    settings = []
    for script in sorted(os.listdir(args.flow)):
        if script.endswith(".tcl") and script != "eco_metal.tcl":
            with open(os.path.join(args.flow, script)) as text:
                settings += re.findall(r"set_routing_layers\s+(.*)", text.read())
    if not settings:
        failures.append("routing: no set_routing_layers in the layout scripts")
    for setting in settings:
        for layers in re.findall(r"-(?:signal|clock)\s+(\S+)", setting):
            if layers != "Metal1-Metal5":
                failures.append(f"routing: the scripts allow {layers}")

    # scan: every flop but the TAP's and the phase counter's is a scan flop
    # The phase counter stays plain because a scan flop would hold it while scan_en is high.
    plain = [n for n, (m, _) in design["components"].items()
             if re.match(r"sg13g2_dfrbp", m) and "u_tap_controller" not in n and "u_shift_phase" not in n]
    if plain:
        failures.append(f"scan: {len(plain)} flops outside the TAP have no scan twin, such as {plain[0]}")
    # Spare flops (flow/spares.tcl) come after stitching and stay off the chains.
    scan = {n for n, (m, _) in design["components"].items()
            if m.startswith("sg13g2_sdfrb") and not n.startswith(SPARE_PREFIX)}
    spare_flops = sum(1 for n, (m, _) in design["components"].items()
                      if m.startswith("sg13g2_sdfrb") and n.startswith(SPARE_PREFIX))

    # chains: eight, balanced within 1%, every scan flop on one
    if args.chains and os.path.exists(args.chains):
        lengths = {}
        members = []
        for line in open(args.chains):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            header = re.match(r"CHAIN (\d+) length (\d+)$", line)
            if header:
                current = int(header.group(1))
                lengths[current] = 0
            else:
                lengths[current] += 1
                members.append(line.replace("\\", ""))
        notes.append(f"scan: {len(scan)} scan flops, chains of {sorted(lengths.values())}, "
                     f"{spare_flops} spare scan flops on none")
        if len(lengths) != 8:
            failures.append(f"scan: {len(lengths)} chains, the target is eight")
        elif max(lengths.values()) > 1.01 * min(lengths.values()):
            failures.append(f"scan: chains from {min(lengths.values())} to {max(lengths.values())} long, over 1% apart")
        unchained = scan - {name.replace("\\", "") for name in members}
        unchained = {name for name in unchained if name.replace("\\", "") not in members}
        if unchained:
            failures.append(f"scan: {len(unchained)} scan flops on no chain, such as {sorted(unchained)[0]}")
    else:
        notes.append(f"scan: {len(scan)} scan flops, no chain list, so chains are not checked")

    # units: where each one landed, with every channel of the DEF or the netlist
    channels = netlist_channels | {int(match.group(1)) for match in map(CHANNEL.match, design["components"]) if match}
    if not channels:
        failures.append("units: no cell of the DEF or the netlist is in a channel (u_core.g_channel[N].u_channel)")
    units = {f"u_core.g_channel[{index}].u_channel": [] for index in sorted(channels)}
    units.update(UNITS)
    lines, empty, outside = units_table(design, sizes, classes, macros, units)
    for unit in empty:
        failures.append(f"units: {unit} has no placed cells, so its name matches nothing")
    notes.append(f"units: {outside} placed cells belong to no unit (repair buffers, scan buffers, top-level logic)")

    for line in lines:
        print(line)
    for note in notes:
        print(f"note: {note}")
    for failure in failures:
        print(f"FAIL {failure}")
    print("floorplan check: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
