#!/usr/bin/env python3
# ============================================================================
# bad_scan_netlist.py : lane netlist with one scan flop broken
# ============================================================================

# Copies a netlist and breaks one scan flop in it: "cut" ties SI of the
# first design flop low, so the chain ends there, and "enable" ties its SE
# low, so the chain still traces but the flop captures D while the others
# shift. "spare_clock" puts the CLK of the first spare flop on the clock net
# of the first design flop, so that spare is no longer tied off, and
# scan_shift_sim.sh must fail on every copy. "spare_clock_low" ties that CLK
# to 0 instead, so the flop sees no clock and is no longer tied off either,
# and clock_report.tcl must fail on it.

import re
import sys

fault, source, target = sys.argv[1:4]

with open(source) as handle:
    text = handle.read()

flops = [match for match in re.finditer(r"^\s*SDFHx\w+\s+(\S+)\s", text, re.MULTILINE)]
design = [match for match in flops if not re.match(r"spare_\d+_sdff_\d+$", match.group(1))]
spares = [match for match in flops if re.match(r"spare_\d+_sdff_\d+$", match.group(1))]
if not design:
    sys.exit(f"bad_scan_netlist: no scan flop in {source}")


def instance_text(match):
    return text[match.start():text.index(";", match.start())]


def connection(instance, pin):
    found = re.search(r"\.%s\(([^()]*)\)" % pin, instance)
    if not found:
        sys.exit(f"bad_scan_netlist: no {pin} pin in {instance.split('(')[0].strip()}")
    return found.group(1)


if fault.startswith("spare_clock"):
    if not spares:
        sys.exit(f"bad_scan_netlist: no spare flop in {source}")
    start = spares[0]
    pin = "CLK"
    net = connection(instance_text(design[0]), "CLK") if fault == "spare_clock" else "1'b0"
else:
    start = design[0]
    pin = {"cut": "SI", "enable": "SE"}[fault]
    net = "1'b0"

end = text.index(";", start.start())
instance = text[start.start():end]
broken, count = re.subn(r"\.%s\([^()]*\)" % pin, lambda found: f".{pin}({net})", instance)
if count != 1:
    sys.exit(f"bad_scan_netlist: no {pin} pin on {start.group(1)}")

with open(target, "w") as handle:
    handle.write(text[:start.start()] + broken + text[end:])
print(f"bad_scan_netlist: {pin} of {start.group(1)} on {net}")
