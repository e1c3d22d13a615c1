# ============================================================================
# session.tcl : libraries, database and timer settings of hand-off sessions
# ============================================================================

proc handoff_setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default eq ""} { error "handoff: $name is not set" }
    return $default
}

# ============================================================================
# Check results
# ============================================================================

set ::handoff_misses 0

proc handoff_miss {item detail} {
    incr ::handoff_misses
    puts "MISS $item: $detail"
}

proc handoff_pass {item detail} {
    puts "ok   $item: $detail"
}

proc handoff_finish {name} {
    puts "$name: $::handoff_misses miss(es)"
    exit [expr {$::handoff_misses ? 1 : 0}]
}

# ============================================================================
# Libraries
# ============================================================================

# The kit's cells in the three flavors the flows use, then the SRAM's one
# view. A kit library comes first, so the session's units are ps and fF.
proc handoff_read_libraries {corner} {
    if {$corner ni {SS TT FF}} { error "handoff: unknown corner $corner" }
    set kit [file join [handoff_setting HANDOFF_PLATFORM] lib NLDM]
    foreach group {INVBUF_%_C_nldm_220122.lib.gz AO_%_C_nldm_211120.lib.gz OA_%_C_nldm_211120.lib.gz
                   SEQ_%_C_nldm_220123.lib SIMPLE_%_C_nldm_211120.lib.gz} {
        foreach flavor {LVT RVT SLVT} {
            read_liberty $kit/asap7sc7p5t_[string map [list % $flavor C $corner] $group]
        }
    }
    read_liberty $kit/fakeram7_128x64.lib
}

# The top reads the partition's late model for setup and its early model
# for hold.
proc handoff_read_partition_model {} {
    set late [handoff_setting HANDOFF_PARTITION_MODEL none]
    if {$late eq "none"} return
    read_liberty -max $late
    read_liberty -min [handoff_setting HANDOFF_PARTITION_MODEL_EARLY]
}

# A wrapper with the level's ports, from its netlist view, around one
# instance of its model
proc handoff_model_wrapper {level netlist file} {
    set header [open $netlist]
    set declarations {}
    while {[gets $header line] >= 0} {
        if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range port]} {
            lappend declarations [list $direction $range $port]
        } elseif {[llength $declarations]} {
            break
        }
    }
    close $header
    set out [open $file w]
    puts $out "module ${level}_model ([join [lmap item $declarations { lindex $item 2 }] {, }]);"
    foreach item $declarations {
        lassign $item direction range port
        puts $out "  $direction $range$port;"
    }
    puts $out "  $level u_model ([join [lmap item $declarations { format .%s(%s) [lindex $item 2] [lindex $item 2] }] {, }]);"
    puts $out "endmodule"
    close $out
}

# ============================================================================
# Database and parasitics
# ============================================================================

# Sign-off extracts the partition after making the tree builder's escaped
# slashes plain, where other names already hold plain ones. The same names
# are made here, so that its parasitics and netlist match the database.
proc handoff_read_db {file} {
    read_db $file
    # The flow's own extraction keeps the escaped names, so a session that
    # reads it keeps them too (HANDOFF_DB_NAMES as_built).
    if {[handoff_setting HANDOFF_DB_NAMES plain] eq "as_built"} return
    set block [ord::get_db_block]
    set named [concat [$block getInsts] [$block getNets]]
    if {[lsearch -regexp [lmap one $named { $one getName }] {[^\\]/}] < 0} return
    set renamed 0
    foreach one $named {
        if {[regsub -all {\\/} [$one getName] / plain]} {
            $one rename $plain
            incr renamed
        }
    }
    puts "handoff: $renamed names with escaped slashes made plain"
}

# The partition's parasitics name hierarchy with '|', because its net names
# hold '/' from synthesis. A database session takes the divider from the
# file, as sign-off does, and sets it back afterwards. The Verilog reader
# escapes those slashes itself, so a netlist session reads the file as is.
proc handoff_read_spef {file args} {
    # A placed database has no extraction: its wires are estimated, as the
    # flow estimates them.
    if {$file eq "placement"} {
        source [handoff_setting HANDOFF_PLATFORM]/setRC.tcl
        estimate_parasitics -placement
        return
    }
    if {[info commands ::ord::get_db_block] eq ""} {
        read_spef {*}$args $file
        return
    }
    set divider /
    set header [open $file]
    while {[gets $header line] >= 0} {
        if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
        if {[regexp {^\*NAME_MAP} $line]} break
    }
    close $header
    sta::set_path_divider $divider
    set failed [catch {read_spef {*}$args $file} message]
    sta::set_path_divider /
    if {$failed} { error $message }
}

# ============================================================================
# Timing
# ============================================================================

# A placed database, as CI times it, has no clock tree yet.
proc handoff_tree_built {} {
    return [expr {[handoff_setting HANDOFF_SPEF none] ne "placement"}]
}

# Analysis settings of the sign-off sessions, which no SDC carries
proc handoff_analysis {} {
    foreach clock [all_clocks] {
        if {![$clock is_virtual] && [handoff_tree_built]} { set_propagated_clock $clock }
    }
    sta::set_analysis_type_cmd on_chip_variation
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1
}

# Worst setup and hold slack at every signal port, one line a port:
# name, direction, setup (ps), hold (ps). An untimed side reads "none".
proc handoff_port_slacks {file} {
    set ports {}
    foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
        dict set ports [get_full_name $port] $port
    }
    set out [open $file w]
    foreach name [lsort -dictionary [dict keys $ports]] {
        set port [dict get $ports $name]
        set direction [get_property $port direction]
        if {$direction ni {input output}} continue
        set figures {}
        foreach side {max min} {
            set slack [get_property $port slack_$side]
            if {![string is double -strict $slack] || abs($slack) > 1e20} {
                lappend figures none
            } else {
                lappend figures [format %.2f $slack]
            }
        }
        puts $out [join [list $name $direction {*}$figures] \t]
    }
    close $out
}
