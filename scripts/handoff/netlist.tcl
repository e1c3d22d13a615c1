# ============================================================================
# netlist.tcl : gate netlist of one level from its final database
# ============================================================================

source [file join [file dirname [info script]] session.tcl]

set output [handoff_setting HANDOFF_OUT]
handoff_read_db [handoff_setting HANDOFF_ODB]

# Fill, decap and tap cells have no signal pins and stay out.
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] { $inst getMaster }]] {
    set signals [lmap term [$master getMTerms] {
        if {[$term getSigType] in {POWER GROUND}} continue
        set term
    }]
    if {![llength $signals]} { lappend physical [$master getName] }
}
puts "netlist: [llength $physical] physical-only masters left out"

write_verilog -remove_cells $physical $output
puts "netlist: $output"
