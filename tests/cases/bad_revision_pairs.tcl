# ============================================================================
# bad_revision_pairs.tcl : top database copy with one revision pair broken
# ============================================================================

# Run with openroad. CASE_KIND split moves the tie-high cell of bit 1 four
# sites away from its partner, renamed gives the tie-low cell of bit 2 the
# kind of name that a tie repair would leave. CASE_ODB is read, CASE_OUT
# written.
read_db $::env(CASE_ODB)
set block [ord::get_db_block]

switch -- $::env(CASE_KIND) {
    split {
        set inst [$block findInst u_regs.u_revision.bit1_high]
        if {$inst eq "NULL"} {
            puts stderr "bad_revision_pairs: no u_regs.u_revision.bit1_high in $::env(CASE_ODB)"
            exit 1
        }
        set partner [$block findInst u_regs.u_revision.bit1_low]
        set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
        set step [expr {4 * $site_width}]
        lassign [$inst getLocation] x y
        if {$partner ne "NULL" && [lindex [$partner getLocation] 0] > $x} {
            set step [expr {-$step}]
        }
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x + $step}] $y
        $inst setPlacementStatus FIRM
    }
    renamed {
        set inst [$block findInst u_regs.u_revision.bit2_low]
        if {$inst eq "NULL"} {
            puts stderr "bad_revision_pairs: no u_regs.u_revision.bit2_low in $::env(CASE_ODB)"
            exit 1
        }
        $inst rename u_regs.u_revision.bit2_low_1
    }
    default {
        puts stderr "bad_revision_pairs: CASE_KIND '$::env(CASE_KIND)' is neither split nor renamed"
        exit 1
    }
}

write_db $::env(CASE_OUT)
