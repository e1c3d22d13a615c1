# ============================================================================
# gds_check.py : block GDS holds the partitions and SRAM abstracts
# ============================================================================

import os
import re
import sys

import klayout.db as kdb

ORIENTATIONS = {"R0": "r0", "R90": "r90", "R180": "r180", "R270": "r270",
                "MX": "m0", "MY": "m90", "MXR90": "m45", "MYR90": "m135"}

misses = 0


def miss(item, detail):
    global misses
    misses += 1
    print(f"MISS {item}: {detail}")


def passed(item, detail):
    print(f"ok   {item}: {detail}")


def setting(name):
    value = os.environ.get(name, "")
    if not value:
        miss("inputs", f"{name} is not set")
    return value


def shape_counts(layout, cell):
    counts = {}
    for index in layout.layer_indexes():
        size = cell.shapes(index).size()
        if size:
            info = layout.get_info(index)
            counts[(info.layer, info.datatype)] = size
    return counts


def lef_size(path, macro):
    text = open(path).read()
    found = re.search(r"MACRO\s+" + re.escape(macro) + r"\b.*?SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.S)
    if not found:
        return None
    return float(found.group(1)), float(found.group(2))


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
gds_path = setting("HANDOFF_GDS")
lane_gds_path = setting("HANDOFF_LANE_GDS")
placement_path = setting("HANDOFF_PLACEMENT")
lef_path = setting("HANDOFF_LEF")
top_name = setting("HANDOFF_TOP")
sram_name = setting("HANDOFF_SRAM")
lane_name = setting("HANDOFF_LANE")
for path in (gds_path, lane_gds_path, placement_path, lef_path):
    if path and not os.path.isfile(path):
        miss("inputs", f"cannot read {path}")
if misses:
    sys.exit(1)

layout = kdb.Layout()
layout.read(gds_path)
lane_layout = kdb.Layout()
lane_layout.read(lane_gds_path)

# ----------------------------------------------------------------------------
# Top cell and outline
# ----------------------------------------------------------------------------
tops = [cell.name for cell in layout.top_cells()]
if tops != [top_name]:
    miss("top", f"top cells {tops}, wanted only {top_name}")
    sys.exit(1)
top = layout.cell(top_name)

size = lef_size(lef_path, top_name)
box = top.dbbox()
if size is None:
    miss("outline", f"no SIZE of {top_name} in {lef_path}")
elif abs(box.left) > 1e-6 or abs(box.bottom) > 1e-6 or abs(box.right - size[0]) > 1e-6 or abs(box.top - size[1]) > 1e-6:
    miss("outline", f"layout box {box}, abstract {size[0]} x {size[1]} um")
else:
    passed("outline", f"{size[0]} x {size[1]} um, as the abstract")

# ----------------------------------------------------------------------------
# Macro placements
# ----------------------------------------------------------------------------
# Every block instance of the database, at its origin and orientation, and
# no other instance of those cells in the top cell
wanted = {}
for line in open(placement_path):
    name, master, x, y, orient = line.split()
    wanted.setdefault(master, []).append((name, float(x), float(y), ORIENTATIONS[orient]))

for master, places in sorted(wanted.items()):
    cell = layout.cell(master)
    if cell is None:
        miss("placement", f"no cell {master} in the layout")
        continue
    found = []
    for instance in top.each_inst():
        if instance.cell_index != cell.cell_index():
            continue
        if instance.size() != 1:
            miss("placement", f"{master} is placed as an array")
            continue
        trans = instance.dcplx_trans
        code = str(trans).split()[0]
        found.append((trans.disp.x, trans.disp.y, code))
    for name, x, y, orient in places:
        match = [place for place in found if abs(place[0] - x) < 1e-3 and abs(place[1] - y) < 1e-3 and place[2] == orient]
        if match:
            found.remove(match[0])
        else:
            miss("placement", f"{name} ({master}) not at {x}, {y} {orient}")
    if found:
        miss("placement", f"{len(found)} instance(s) of {master} that the database does not hold")
    else:
        passed("placement", f"{len(places)} x {master}, each at its database origin and orientation")

# ----------------------------------------------------------------------------
# Partition cell against the partition's own GDS
# ----------------------------------------------------------------------------
lane = layout.cell(lane_name)
lane_tops = lane_layout.top_cells()
if lane is None or len(lane_tops) != 1 or lane_tops[0].name != lane_name:
    miss("partition", f"{lane_name} missing from the block or not the top of {lane_gds_path}")
else:
    merged = shape_counts(layout, lane)
    own = shape_counts(lane_layout, lane_tops[0])
    merged_children = sorted(layout.cell(index).name for index in lane.each_child_cell())
    own_children = sorted(lane_layout.cell(index).name for index in lane_tops[0].each_child_cell())
    if not merged:
        miss("partition", f"{lane_name} holds no shapes")
    elif merged != own or merged_children != own_children or lane.dbbox() != lane_tops[0].dbbox():
        miss("partition", f"{lane_name} differs from its final GDS: {sum(merged.values())} shapes against {sum(own.values())}")
    else:
        passed("partition", f"{lane_name} matches its final GDS: {sum(merged.values())} shapes on {len(merged)} layers, "
               f"{len(merged_children)} child cells, box {lane.dbbox()}")

# ----------------------------------------------------------------------------
# SRAM abstracts
# ----------------------------------------------------------------------------
# The kit gives the SRAM as LEF and Liberty only, so its cell stays empty
# here and chip integration puts the SRAM layout in its place.
sram = layout.cell(sram_name)
placed = 0
if sram is not None:
    for parent_index in sram.each_parent_cell():
        parent = layout.cell(parent_index)
        count = sum(instance.size() for instance in parent.each_inst() if instance.cell_index == sram.cell_index())
        uses = 1 if parent.name == top_name else sum(
            instance.size() for instance in top.each_inst() if instance.cell_index == parent.cell_index())
        placed += count * uses
if sram is None:
    miss("sram", f"no cell {sram_name}")
elif shape_counts(layout, sram) or sram.child_cells():
    miss("sram", f"{sram_name} holds shapes, which the kit does not provide")
else:
    passed("sram", f"{sram_name} is an empty abstract cell, placed {placed} times")

# Every other cell has content
empty = [cell.name for cell in layout.each_cell()
         if cell.name != sram_name and cell.is_empty()]
if empty:
    miss("cells", f"{len(empty)} empty cell(s) besides the SRAM, first: {', '.join(sorted(empty)[:5])}")
else:
    passed("cells", f"{layout.cells()} cells, none empty besides {sram_name}")

print(f"gds_check: {misses} miss(es)")
sys.exit(1 if misses else 0)
