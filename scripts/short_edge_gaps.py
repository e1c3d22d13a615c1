#!/usr/bin/env python3
"""Gaps at the short edges of the metal layers of an ASAP7 GDS, over the whole die.

The ASAP7 design rule manual sets the spacing of two metal edges by the
lengths of those edges: tip-to-side and tip-to-tip on M1 to M3 (section 3.12,
rules S.2 to S.5) and on M8 and M9 (section 3.18, rules S.2 to S.4), and
tip-to-tip on adjacent tracks on M4 to M7 (sections 3.14 and 3.16, rule S.3).
The flow's KLayout deck codes the first two groups so that a marker touching a
long edge is dropped, which loses every tip-to-side gap. This script measures
each gap from the merged layer of the whole top cell, cells and partitions
included, and prints one line per rule:

    GAP PASS|FAIL <layer>.<rule> <limit> nm: <count> gaps under it, least <nm>

Edges are those of the merged layer; an edge's length is its whole length.
Gaps are measured between parallel edges that face each other from outside
with overlapping projections (M1 to M3, M8, M9), or, for M4 to M7 rule S.3,
between opposite tips on adjacent tracks whose projections along the track
do not overlap, as the distance along the track.

M1 holds the kit's cells, whose layout is taken as the kit gives it: on M1 a
gap counts only when one of its edges touches a shape drawn in the top
cell itself (the database's wires and vias).

Not measured: M4 to M7 rules S.4 (tip-to-tip with a parallel run) and S.5
(parallel run length), whose distance the rule text does not define without
its figure; the corner-to-corner rules S.6 of M1 to M3; and rules S.5 to S.8
of M8 and M9, which concern edges of 80 nm and longer.

Exit status: 0 when every rule passes, 1 when any gap is under its limit, 2
when the check cannot run (missing file, no such top cell, an empty metal
layer, an unreadable argument).

    short_edge_gaps.py GDS [--top CELL] [--markers FILE] [--limit-list N] [--layers M1,M2,...]
"""

import argparse
import sys

try:
    import klayout.db as db
except ImportError:  # inside klayout -b
    import pya as db

# GDS layer numbers of the platform's layer map
LAYERS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}

# (layer, rule, limit nm, first edge class, second edge class); classes are
# half-open length ranges in nm, both ends given as the manual states them.
# M1-M3: short <= 36 nm, long > 36 nm; mid 24..36 nm; small < 24 nm.
# M8-M9: short < 80 nm, long >= 80 nm; 60..80 nm for S.4.
EDGE_RULES = []
for name in ("M1", "M2", "M3"):
    EDGE_RULES += [
        (name, "S.2", 25, (0, 37), (37, None)),   # tip-to-side
        (name, "S.3", 27, (24, 37), (24, 37)),    # tip-to-tip, both 24..36
        (name, "S.4", 31, (0, 24), (0, 24)),      # tip-to-tip, both < 24
        (name, "S.5", 31, (24, 37), (0, 24)),     # tip-to-tip, mixed
    ]
for name in ("M8", "M9"):
    EDGE_RULES += [
        (name, "S.2", 43, (0, 80), (80, None)),   # tip-to-side
        (name, "S.3", 46, (0, 80), (0, 80)),      # tip-to-tip
        (name, "S.4", 60, (60, 80), (0, None)),   # one edge 60..80 nm
    ]

# M4-M7 rule S.3: (layer, limit nm, minimum width nm, track pitch nm, direction)
TRACK_RULES = [
    ("M4", 40, 24, 48, "horizontal"),
    ("M5", 40, 24, 48, "vertical"),
    ("M6", 40, 32, 64, "horizontal"),
    ("M7", 40, 32, 64, "vertical"),
]


def nm(value, dbu):
    return value * dbu * 1000.0


def units(value_nm, dbu):
    return int(round(value_nm / (dbu * 1000.0)))


def edge_class(edges, bounds, dbu):
    low, high = bounds
    return edges.with_length(units(low, dbu), None if high is None else units(high, dbu), False)


def edge_gaps(region, first, second, limit, dbu, own=None):
    """Edge pairs under the limit between the two classes of the region's edges.

    With own (a region), only pairs with at least one edge touching it count.
    """
    edges = region.edges()
    a = edge_class(edges, first, dbu)
    b = edge_class(edges, second, dbu)
    d = units(limit, dbu)
    metrics = db.Metrics.Projection
    if own is None:
        if first == second:
            return list(a.space_check(d, False, metrics).each())
        return list(a.separation_check(b, d, False, metrics).each())
    pairs = list(a.interacting(own).separation_check(b, d, False, metrics).each())
    pairs += list(a.separation_check(b.interacting(own), d, False, metrics).each())
    unique = {}
    for pair in pairs:
        key = tuple(sorted((str(pair.first), str(pair.second))))
        unique.setdefault(key, pair)
    return list(unique.values())


def track_gaps(region, limit, width, pitch, direction, dbu):
    """Opposite tips on adjacent tracks closer than the limit along the track.

    A tip is an edge across the track no longer than three minimum widths.
    Two tips count when they face each other (the first closes a shape that
    runs towards the second's gap), their spans across the track are apart by
    at most one track spacing (adjacent tracks, not the same one), and the
    gap along the track is under the limit.
    """
    horizontal = direction == "horizontal"
    tips = region.edges().with_angle(90 if horizontal else 0, False).with_length(0, units(3 * width + 1, dbu), False)
    lim = units(limit, dbu)
    across_gap = units(pitch - width, dbu)
    ends, starts = [], []  # ends close a shape towards +axis, starts open one
    for edge in tips.each():
        # KLayout hulls run clockwise: on a horizontal wire the tip at its
        # +x end points down (p1.y > p2.y), the tip at its -x end points up.
        if horizontal:
            along = edge.p1.x
            low, high = sorted((edge.p1.y, edge.p2.y))
            forward = edge.p1.y > edge.p2.y
        else:
            along = edge.p1.y
            low, high = sorted((edge.p1.x, edge.p2.x))
            forward = edge.p1.x < edge.p2.x
        (ends if forward else starts).append((along, low, high, edge))
    starts.sort(key=lambda item: item[0])
    keys = [item[0] for item in starts]
    import bisect
    found = []
    for along, low, high, edge in ends:
        first = bisect.bisect_right(keys, along)
        last = bisect.bisect_left(keys, along + lim)
        for index in range(first, last):
            s_along, s_low, s_high, s_edge = starts[index]
            apart = max(s_low - high, low - s_high)
            if 0 < apart <= across_gap:
                found.append((s_along - along, edge, s_edge))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("gds")
    parser.add_argument("--top", help="top cell (default: the file's only top cell)")
    parser.add_argument("--markers", help="write each gap under its limit here, one line each")
    parser.add_argument("--limit-list", type=int, default=3, help="places printed per failing rule")
    parser.add_argument("--layers", default=",".join(LAYERS),
                        help="comma-separated layers to measure (default: M1 to M9); each must hold shapes")
    args = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except Exception as error:  # noqa: BLE001 - any read failure is a check that cannot run
        print(f"GAP ERROR cannot read {args.gds}: {error}")
        return 2
    if args.top:
        index = layout.cell_by_name(args.top) if layout.has_cell(args.top) else None
        if index is None:
            print(f"GAP ERROR no cell {args.top} in {args.gds}")
            return 2
        top = layout.cell(index)
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            print(f"GAP ERROR {len(tops)} top cells in {args.gds}; name one with --top")
            return 2
        top = tops[0]
    dbu = layout.dbu
    print(f"GAP file {args.gds}, top cell {top.name}, {layout.cells()} cells, database unit {dbu * 1000:g} nm")

    chosen = args.layers.split(",")
    if set(chosen) - set(LAYERS) or "M1" not in chosen:
        print(f"GAP ERROR --layers {args.layers}: names outside M1 to M9, or without M1")
        return 2
    regions = {}
    for name, number in LAYERS.items():
        if name not in chosen:
            continue
        index = layout.find_layer(number, 0)
        if index is None:
            print(f"GAP ERROR layer {name} ({number}/0) is not in the file")
            return 2
        region = db.Region(top.begin_shapes_rec(index))
        region.merge()
        if region.is_empty():
            print(f"GAP ERROR layer {name} ({number}/0) has no shape under {top.name}")
            return 2
        regions[name] = (index, region)

    # Shapes drawn in the top cell itself, for the M1 filter
    m1_index = regions["M1"][0]
    m1_own = db.Region(top.shapes(m1_index))
    m1_own.merge()

    failed = 0
    markers = []
    edge_rules = [rule for rule in EDGE_RULES if rule[0] in regions]
    track_rules = [rule for rule in TRACK_RULES if rule[0] in regions]
    order = list(LAYERS)
    checks = sorted([("edge", rule) for rule in edge_rules] + [("track", rule) for rule in track_rules],
                    key=lambda item: order.index(item[1][0]))
    for kind, params in checks:
        if kind == "edge":
            name, rule, limit, first, second = params
            pairs = edge_gaps(regions[name][1], first, second, limit, dbu, m1_own if name == "M1" else None)
            found = [(pair.distance(), pair.bbox()) for pair in pairs]
        else:
            name, limit, width, pitch, direction = params
            rule = "S.3"
            found = [(gap, first_edge.bbox() + second_edge.bbox())
                     for gap, first_edge, second_edge in track_gaps(regions[name][1], limit, width, pitch,
                                                                    direction, dbu)]
        count = len(found)
        least = min((nm(gap, dbu) for gap, _ in found), default=None)
        status = "FAIL" if count else "PASS"
        failed += bool(count)
        text = f"least {least:.1f} nm" if count else "none"
        print(f"GAP {status} {name}.{rule} {limit} nm: {count} gaps under it, {text}")
        for number, (gap, box) in enumerate(found):
            place = (f"{name}.{rule} {nm(gap, dbu):.1f} nm at "
                     f"({nm(box.left, dbu) / 1000:.3f}, {nm(box.bottom, dbu) / 1000:.3f}) "
                     f"({nm(box.right, dbu) / 1000:.3f}, {nm(box.top, dbu) / 1000:.3f}) um")
            markers.append(place)
            if number < args.limit_list:
                print(f"      {place}")

    if args.markers:
        with open(args.markers, "w") as handle:
            handle.write("".join(line + "\n" for line in markers))
    rules = len(edge_rules) + len(track_rules)
    if len(chosen) < len(LAYERS):
        print(f"GAP note: only {','.join(chosen)} measured (--layers)")
    print(f"GAP {'FAIL' if failed else 'PASS'} {rules - failed} of {rules} rules met")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
