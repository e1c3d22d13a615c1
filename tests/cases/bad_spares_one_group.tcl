# ============================================================================
# bad_spares_one_group.tcl : database copy with one spare group removed
# ============================================================================

# CASE_KIND core removes the lowest-numbered group holding a four-input
# NAND, so the count near the register block drops. CASE_KIND any removes
# the lowest-numbered group. The removed group is named in CASE_OUT.group.
read_db $::env(CASE_ODB)
set block [ord::get_db_block]

set pattern [expr {$::env(CASE_KIND) eq "core" ? {^spare_(\d+)_nand4_} : {^spare_(\d+)_}}]
set chosen ""
foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName] -> index]} {
        if {$chosen eq "" || [scan $index %d] < [scan $chosen %d]} {
            set chosen $index
        }
    }
}
if {$chosen eq ""} {
    error "bad_spares_one_group: no $::env(CASE_KIND) spare group in $::env(CASE_ODB)"
}

# The cells and the tie net are dont_touch, which odb refuses to destroy
set net [$block findNet spare_${chosen}_low]
if {$net ne "NULL"} {
    $net setDoNotTouch 0
}
set removed 0
foreach inst [$block getInsts] {
    if {[string match spare_${chosen}_* [$inst getName]]} {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
        incr removed
    }
}
if {$net ne "NULL"} {
    odb::dbNet_destroy $net
}

write_db $::env(CASE_OUT)
set channel [open $::env(CASE_OUT).group w]
puts $channel spare_$chosen
close $channel
puts "bad_spares_one_group: spare_$chosen removed, $removed cells"
