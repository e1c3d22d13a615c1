# ============================================================================
# eol_rules.tcl : the M2 and M3 short-edge spacing of the design rule manual,
#                 given to the detailed router
# ============================================================================
#
# The ASAP7 design rule manual (section 3.12, rules S.2 to S.5 of M1 to M3)
# spaces an edge of 36 nm or less by at least 25 nm from a longer edge
# (tip-to-side) and by 27 to 31 nm from another short edge (tip-to-tip). The
# platform's technology LEF gives the router an end-of-line rule only for
# edges under 25 nm, with 18 nm of spacing, so the router leaves
# tip-to-side gaps of 18 to 24 nm. The supply grid's M2-M5 via stacks have M3
# landings 34 nm tall, whose 34 nm sides the router passed at 21 nm on the
# next track.
#
# This hook adds one end-of-line rule to M2 and M3 in the database's
# technology before detailed routing: an edge shorter than 37 nm keeps 25 nm
# to any edge in front of it, and 31 nm to another such edge. The rule is
# stored with the database, so the ECO stages that route again keep it. The
# technology LEF is not changed. scripts/short_edge_gaps.py measures the
# result on the final GDS (make check-short-gaps).
#
# Used as PRE_DETAIL_ROUTE_TCL by both levels.

set tech [ord::get_db_tech]
set per_um [$tech getDbUnitsPerMicron]
foreach name {M2 M3} {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
        utl::error FLW 40 "eol_rules: no layer $name in the technology"
    }
    set rule [odb::dbTechLayerSpacingEolRule_create $layer]
    $rule setEolSpace     [expr {round(0.025 * $per_um)}]
    $rule setEolWidth     [expr {round(0.037 * $per_um)}]
    $rule setWithinValid  1
    $rule setEolWithin    0
    $rule setEndToEndValid 1
    $rule setEndToEndSpace [expr {round(0.031 * $per_um)}]
    utl::report [format "eol_rules: %s edges under %.3f um keep %.3f um, %.3f um end to end" $name \
        [expr {[$rule getEolWidth] / double($per_um)}] [expr {[$rule getEolSpace] / double($per_um)}] \
        [expr {[$rule getEndToEndSpace] / double($per_um)}]]
}
