#!/usr/bin/env python3
# ============================================================================
# cell_compare.py : cells of two DEFs, added, removed, moved, resized
# ============================================================================

import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*?)(?:;|$)")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def components(path):
    cells = {}
    text = open(path).read()
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        sys.exit(f"MISS inputs: no COMPONENTS section in {path}")
    statement = ""
    for line in text[start:end].splitlines()[2:]:
        statement += " " + line.strip()
        if not statement.rstrip().endswith(";"):
            continue
        match = COMPONENT.match(statement.strip())
        if not match:
            sys.exit(f"MISS inputs: cannot read '{statement.strip()[:80]}' in {path}")
        name, master, rest = match.groups()
        place = PLACEMENT.search(rest)
        cells[name] = (master, place.groups() if place else None)
        statement = ""
    return cells


before = components(sys.argv[1])
after = components(sys.argv[2])
added = sorted(set(after) - set(before))
removed = sorted(set(before) - set(after))
common = set(before) & set(after)
resized = sorted(name for name in common if before[name][0] != after[name][0])
moved = sorted(name for name in common if before[name][1] != after[name][1])
for label, names in (("added", added), ("removed", removed), ("moved", moved), ("resized", resized)):
    for name in names[:5]:
        print(f"MISS {label}: {name}")
print(f"cells: {len(before)} before, {len(after)} after; added {len(added)}, removed {len(removed)}, "
      f"moved {len(moved)}, resized {len(resized)}")
sys.exit(1 if added or removed or moved or resized else 0)
