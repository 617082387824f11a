#!/usr/bin/env python3
"""Copies of a netlist and of the RTL's chip top for the equivalence checker, held in functional mode."""

# The checker takes pad cells as boxes, so scan_en = 0 and test_mode = 0 at the chip ports
# never reach the core side of their pads. Both designs therefore get those two pad outputs
# tied low, and the netlist's scan flops get SCE tied low. That SCE and the pads are wired
# as the RTL says is left to the scan checks.
import re
import sys

HELD_PADS = ("u_pad_test_mode", "u_pad_scan_en")

netlist_in, netlist_out, sources_in, rtl_out_dir = sys.argv[1:5]

# netlist: scan enables and the two test pads
text = open(netlist_in).read()
pattern = re.compile(r"(sg13g2_sdfrbpq?_\d+\s[^;]*?\.SCE\()[^)]*\)", re.S)
text, count = pattern.subn(r"\g<1>1'b0)", text)
if count == 0:
    sys.exit("hold_scan_enable: no scan flop found")

held_nets = []
for pad in HELD_PADS:
    pad_pattern = re.compile(r"(\\" + pad + r"\.u_cell\s+\([^;]*?\.p2c\()([^)]+)\)", re.S)
    match = pad_pattern.search(text)
    if not match:
        sys.exit(f"hold_scan_enable: pad {pad} not found in the netlist")
    held_nets.append(match.group(2).strip())
    text = pad_pattern.sub(r"\g<1>)", text, count=1)

ties = "".join(f"  assign {net} = 1'b0;\n" for net in held_nets)
last = text.rfind("endmodule")
top_start = max(text.rfind("\nmodule medll_chip"), 0 if text.startswith("module medll_chip") else -1)
if last < 0 or top_start < 0 or top_start > last:
    sys.exit("hold_scan_enable: module medll_chip not found last in the netlist")
text = text[:last] + ties + text[last:]
open(netlist_out, "w").write(text)

# RTL: the chip top with the same two pad outputs tied low
sources = [line.strip() for line in open(sources_in) if line.strip()]
chip = [path for path in sources if path.endswith("/medll_chip.sv")]
if len(chip) != 1:
    sys.exit("hold_scan_enable: medll_chip.sv not found once in the source list")
rtl = open(chip[0]).read()
for port in ("test_mode", "scan_en"):
    connection = f".to_core ({port}_core)"
    if connection not in rtl:
        sys.exit(f"hold_scan_enable: {connection} not found in medll_chip.sv")
    rtl = rtl.replace(connection, ".to_core ()")
last = rtl.rfind("endmodule")
rtl = rtl[:last] + "  assign test_mode_core = 1'b0;\n  assign scan_en_core = 1'b0;\n" + rtl[last:]
held_chip = f"{rtl_out_dir}/medll_chip.sv"
open(held_chip, "w").write(rtl)
with open(f"{rtl_out_dir}/sources.f", "w") as listing:
    for path in sources:
        listing.write((held_chip if path in chip else path) + "\n")

print(f"hold_scan_enable: SCE tied low on {count} scan flops, pads {', '.join(HELD_PADS)} held low")
