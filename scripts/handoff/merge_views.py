#!/usr/bin/env python3
"""merge_views.py : one Liberty view a corner with late and early outputs.

    merge_views.py LATE EARLY OUT

LATE and EARLY are the two models of one corner that model.tcl and
model_drive.tcl write: the same library, whose output arcs are the latest
and the earliest arrival measured at each load. OUT is LATE with each output
pin's timing groups of EARLY added beside its own. A timer propagates every
arc between two pins and keeps the largest arrival in late analysis and the
smallest in early analysis, so that setup at the top reads the late tables
and hold the early ones, at every corner, from one file.

OpenSTA keeps one arc of a kind between two pins, and gives a second timing
group with the same related pin and type the first one's tables. The two
groups are therefore told apart by complementary conditions on their
related clock pin (when "clk" on the late arc, when "!clk" on the early
one), which no case analysis sets, so that both arcs stay active in every
mode.

The script fails unless both files hold the same pins and, apart from their
library names and the values of the output arcs, the same text, and unless
every late delay table lies at or above its early table.
"""
import re
import sys

PIN = re.compile(r'^\s*pin\("([^"]+)"\)\s*\{\s*$')
VALUES = re.compile(r'values\("([^"]*)"\)')
TIMING = re.compile(r'^\s*timing\(\)\s*\{\s*$')


def closing(lines, first, last=None):
    """Index of the line that closes the group opened at first."""
    depth = 0
    for end in range(first, len(lines) if last is None else last + 1):
        depth += lines[end].count("{") - lines[end].count("}")
        if depth == 0:
            return end
    sys.exit(f"merge_views: the group at line {first + 1} has no closing brace")


def pins(lines):
    """Pins as {name: (first line, last line, direction)}, from 0."""
    found = {}
    index = 0
    while index < len(lines):
        match = PIN.match(lines[index])
        if not match:
            index += 1
            continue
        end = closing(lines, index)
        direction = ""
        for line in lines[index:end + 1]:
            words = re.match(r'\s*direction\s*:\s*(\w+)', line)
            if words:
                direction = words.group(1)
                break
        found[match.group(1)] = (index, end, direction)
        index = end + 1
    return found


def timing_groups(lines, first, last):
    """(first, last) line of each timing() group inside one pin."""
    groups = []
    index = first + 1
    while index < last:
        if TIMING.match(lines[index]):
            end = closing(lines, index, last)
            groups.append((index, end))
            index = end + 1
        else:
            index += 1
    return groups


def group_facts(lines, first, last):
    """Related pin, line of the timing type, and delay tables of a group."""
    related = None
    kind_line = None
    tables = []
    table = None
    for number in range(first, last + 1):
        line = lines[number]
        match = re.match(r'^\s*related_pin\s*:\s*"([^"]+)"', line)
        if match:
            related = match.group(1)
        if re.match(r'^\s*timing_type\s*:', line):
            kind_line = number
        if re.match(r'^\s*when\s*:', line):
            sys.exit(f"merge_views: line {number + 1} already has a condition: {line.strip()}")
        head = re.match(r'^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(', line)
        if head:
            table = head.group(1)
        value = VALUES.search(line)
        if value and table:
            tables.append((table, [float(v) for v in value.group(1).split(",")]))
            table = None
    if related is None or kind_line is None:
        sys.exit(f"merge_views: the timing group at line {first + 1} has no related_pin or timing_type")
    return related, kind_line, tables


def when(line, sign, related):
    indent = re.match(r'^(\s*)', line).group(1)
    return f'{indent}when : "{sign}{related}";'


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    late_name, early_name, out_name = sys.argv[1:]
    with open(late_name) as handle:
        late = handle.read().splitlines()
    with open(early_name) as handle:
        early = handle.read().splitlines()
    if len(late) != len(early):
        sys.exit(f"merge_views: {late_name} has {len(late)} lines, {early_name} {len(early)}")
    late_pins = pins(late)
    early_pins = pins(early)
    if set(late_pins) != set(early_pins):
        sys.exit("merge_views: the two views do not hold the same pins")
    outputs = sorted(name for name, (_, _, direction) in late_pins.items() if direction == "output")

    # Outside the output arcs' values, only the library name may differ.
    inside = set()
    for name in outputs:
        first, last, _ = late_pins[name]
        inside.update(range(first, last + 1))
    for number, (one, other) in enumerate(zip(late, early)):
        if one == other or (number in inside and VALUES.search(one) and VALUES.search(other)):
            continue
        if one.lstrip().startswith("library") and other.lstrip().startswith("library"):
            continue
        sys.exit(f"merge_views: line {number + 1} differs outside the output arcs:\n  {one}\n  {other}")

    after = {}      # late line number -> lines to add after it
    below = 0
    merged_pins = 0
    bare = 0
    for name in outputs:
        late_groups = timing_groups(late, *late_pins[name][:2])
        early_groups = timing_groups(early, *early_pins[name][:2])
        if len(late_groups) != len(early_groups):
            sys.exit(f"merge_views: output {name} has {len(late_groups)} late and {len(early_groups)} early arcs")
        if not late_groups:
            bare += 1
            continue
        added = []
        for (late_first, late_last), (early_first, early_last) in zip(late_groups, early_groups):
            related, late_kind, late_tables = group_facts(late, late_first, late_last)
            early_related, early_kind, early_tables = group_facts(early, early_first, early_last)
            if related != early_related or late[late_kind] != early[early_kind]:
                sys.exit(f"merge_views: output {name}: the late and early arcs differ in kind")
            for (table, late_row), (_, early_row) in zip(late_tables, early_tables):
                if table.startswith("cell_") and any(l < e - 1e-3 for l, e in zip(late_row, early_row)):
                    below += 1
            after.setdefault(late_kind, []).append(when(late[late_kind], "", related))
            text = early[early_first:early_last + 1]
            at = early_kind - early_first
            added.extend(text[:at + 1] + [when(early[early_kind], "!", related)] + text[at + 1:])
        # the early arcs go in before the pin's closing line
        after.setdefault(late_pins[name][1] - 1, []).extend(added)
        merged_pins += 1
    if not merged_pins:
        sys.exit("merge_views: no output has an arc")
    if below:
        sys.exit(f"merge_views: {below} late delay tables lie below their early tables")

    merged = []
    for number, line in enumerate(late):
        merged.append(line)
        merged.extend(after.get(number, []))
    with open(out_name, "w") as handle:
        handle.write("\n".join(merged) + "\n")
    print(f"merge_views: {out_name}, {merged_pins} outputs with late and early arcs, "
          f"{bare} outputs without arcs in either view")


if __name__ == "__main__":
    main()
