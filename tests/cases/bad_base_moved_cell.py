#!/usr/bin/env python3
# ============================================================================
# bad_base_moved_cell.py : base DEF with one cell moved one site
# ============================================================================

import re
import sys

source, target = sys.argv[1], sys.argv[2]
placed = re.compile(r"^(\s*-\s+(\S+)\s+(\S+).*\+\s+PLACED\s+\(\s*)(\d+)(\s+\d+\s*\).*)$")
physical = ("FILLER", "TAPCELL", "DECAP")
moved = None
with open(source) as inp, open(target, "w") as out:
    in_components = False
    for line in inp:
        if line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            in_components = False
        match = placed.match(line) if in_components and moved is None else None
        if match and not match.group(3).startswith(physical):
            moved = f"{match.group(2)} ({match.group(3)})"
            line = f"{match.group(1)}{int(match.group(4)) + 54}{match.group(5)}\n"
        out.write(line)
if moved is None:
    sys.exit("bad_base_moved_cell: no placed cell in the DEF")
print(f"bad_base_moved_cell: moved {moved} by one site")
