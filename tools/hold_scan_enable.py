#!/usr/bin/env python3
"""Copy of a netlist for the equivalence checker, with the scan flops' SCE tied low."""

# The checker takes pad cells as boxes, so scan_en = 0 at the chip port never reaches
# the core side of its pad. Tying SCE low gives what scan_en = 0 gives there, and that SCE
# is wired to scan_en is left to the scan checks.
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
pattern = re.compile(r"(sg13g2_sdfrbpq?_\d+\s[^;]*?\.SCE\()[^)]*\)", re.S)
text, count = pattern.subn(r"\g<1>1'b0)", text)
if count == 0:
    sys.exit("hold_scan_enable: no scan flop found")
open(target, "w").write(text)
print(f"hold_scan_enable: SCE tied low on {count} scan flops")
