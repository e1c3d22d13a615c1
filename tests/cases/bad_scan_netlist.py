#!/usr/bin/env python3
# ============================================================================
# bad_scan_netlist.py : lane netlist with one scan flop broken
# ============================================================================

# Copies a netlist and breaks the first scan flop in it: "cut" ties its SI
# low, so the chain ends there, and "enable" ties its SE low, so the chain
# still traces but the flop captures D while the others shift.
# scan_shift_sim.sh must fail on both copies.

import re
import sys

fault, source, target = sys.argv[1:4]
pin = {"cut": "SI", "enable": "SE"}[fault]

with open(source) as handle:
    text = handle.read()

start = re.search(r"^\s*SDFHx\w+\s", text, re.MULTILINE)
if not start:
    sys.exit(f"bad_scan_netlist: no scan flop in {source}")
end = text.index(";", start.start())
instance = text[start.start():end]
broken, count = re.subn(r"\.%s\([^()]*\)" % pin, f".{pin}(1'b0)", instance)
if count != 1:
    sys.exit(f"bad_scan_netlist: no {pin} pin on the first scan flop")

with open(target, "w") as handle:
    handle.write(text[:start.start()] + broken + text[end:])
name = instance.split("(")[0].split(None, 1)[1].strip()
print(f"bad_scan_netlist: {pin} of {name} tied low")
