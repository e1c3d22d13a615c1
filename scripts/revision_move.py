#!/usr/bin/env python3
# ============================================================================
# revision_move.py : move one revision bit to its other cell
# ============================================================================
#
# Usage: scripts/revision_move.py NETLIST BIT OUT
# Exit status 0 when the copy is written, 2 when the pair is not as expected.

import re
import sys

PREFIX = r"\\u_regs\.u_revision\.bit{bit}_{side}"
CELLS = {"low": ("TIELOx1_ASAP7_75t_R", "L"), "high": ("TIEHIx1_ASAP7_75t_R", "H")}


def fail(message):
    print(f"revision_move: {message}")
    sys.exit(2)


def find_instance(text, bit, side):
    master, pin = CELLS[side]
    name = PREFIX.format(bit=bit, side=side)
    pattern = re.compile(rf"^(\s*){master}\s+({name})\s+\((.*?)\);", re.M | re.S)
    found = list(pattern.finditer(text))
    if len(found) != 1:
        fail(f"{len(found)} instances of {master} named {name[1:].replace(chr(92), '')}")
    match = found[0]
    connection = re.search(rf"\.{pin}\s*\(([^()]*)\)", match.group(3))
    net = connection.group(1).strip() if connection else ""
    return match, master, pin, net


# The bit's net is the one that other statements use. An output on a wire
# that nothing else names (left from synthesis) counts as open.
def used_elsewhere(text, net, own):
    if not net:
        return False
    token = re.compile(r"(?<![\w$\\.])" + re.escape(net.rstrip()) + r"(?=[\s,;)\[]|$)")
    for found in token.finditer(text):
        if own.start() <= found.start() < own.end():
            continue
        line_start = text.rfind("\n", 0, found.start()) + 1
        if re.match(r"\s*wire\b", text[line_start:found.start()]):
            continue
        return True
    return False


def statement(indent, master, name, pin, net):
    net_text = f"{net} " if net.startswith("\\") else net
    return f"{indent}{master} {name} (.{pin}({net_text}));"


if len(sys.argv) != 4:
    fail("usage: revision_move.py NETLIST BIT OUT")
netlist, bit, out = sys.argv[1], sys.argv[2], sys.argv[3]
if bit not in ("0", "1", "2", "3"):
    fail(f"bit {bit} is not 0 to 3")
try:
    with open(netlist) as handle:
        text = handle.read()
except OSError as error:
    fail(f"cannot read {netlist}: {error}")

low, low_master, low_pin, low_net = find_instance(text, bit, "low")
high, high_master, high_pin, high_net = find_instance(text, bit, "high")

low_used = used_elsewhere(text, low_net, low)
high_used = used_elsewhere(text, high_net, high)
if low_used == high_used:
    fail(f"bit {bit}: expected exactly one output in use, L on '{low_net}', H on '{high_net}'")

if low_used:
    new_low = statement(low.group(1), low_master, low.group(2), low_pin, "")
    new_high = statement(high.group(1), high_master, high.group(2), high_pin, low_net)
    moved = f"bit {bit}: net {low_net} moved from L of {low.group(2)} to H of {high.group(2)}"
else:
    new_low = statement(low.group(1), low_master, low.group(2), low_pin, high_net)
    new_high = statement(high.group(1), high_master, high.group(2), high_pin, "")
    moved = f"bit {bit}: net {high_net} moved from H of {high.group(2)} to L of {low.group(2)}"

edits = sorted([(low.start(), low.end(), new_low), (high.start(), high.end(), new_high)])
for start, end, replacement in reversed(edits):
    text = text[:start] + replacement + text[end:]
with open(out, "w") as handle:
    handle.write(text)
print(f"revision_move: {moved}")
