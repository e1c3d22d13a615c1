# ============================================================================
# block_sdc.tcl : block hand-off SDC without partition pin constants
# ============================================================================

# The top's SDC holds some partition output pins at a constant, because the
# partition views give those pins no arc. A user of the hand-off reads the
# block as one model, which has no partition pins, so those lines are left
# out of the block's plain SDC. A line is left out only where the partition
# netlist ties the pin to the same value, so flat timing loses nothing.
# Run with tclsh.

source [file join [file dirname [info script]] session.tcl]

proc read_text {name} {
    set channel [open $name]
    set text [read $channel]
    close $channel
    return $text
}

set source    [handoff_setting HANDOFF_IN]
set output    [handoff_setting HANDOFF_OUT]
set partition [handoff_setting HANDOFF_PARTITION vce_lane]

# ----------------------------------------------------------------------------
# Partition instances and tied partition ports
# ----------------------------------------------------------------------------
set instances {}
foreach {- name} [regexp -all -line -inline "^\\s*$partition\\s+(\\S+)\\s*\\(" \
                      [read_text [handoff_setting HANDOFF_BLOCK_NETLIST]]] {
    lappend instances $name
}
if {![llength $instances]} {
    error "block_sdc: no instance of $partition in [handoff_setting HANDOFF_BLOCK_NETLIST]"
}

set ties {}
foreach {- cell net} [regexp -all -line -inline {^\s*(TIELO|TIEHI)\S*\s+\S+\s*\(\.[LH]\(([^()\s]+)\)\);} \
                          [read_text [handoff_setting HANDOFF_PARTITION_NETLIST]]] {
    dict set ties $net [expr {$cell eq "TIEHI" ? 1 : 0}]
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
set kept {}
set left {}
foreach line [split [string trimright [read_text $source] \n] \n] {
    if {![regexp {^set_case_analysis (\S+) \[get_pins \{([^\}]+)\}\]$} $line -> value pins]} {
        lappend kept $line
        continue
    }
    set inside 0
    foreach pin $pins {
        set instance [join [lrange [split $pin /] 0 end-1] /]
        set port     [lindex [split $pin /] end]
        if {$instance ni $instances} continue
        incr inside
        if {![dict exists $ties $port] || [dict get $ties $port] != $value} {
            error "block_sdc: $pin is held at $value, but $partition does not tie $port to $value"
        }
        dict lappend left $instance "$port=$value"
    }
    if {$inside && $inside != [llength $pins]} {
        error "block_sdc: $line mixes partition pins with others"
    }
    if {!$inside} {
        lappend kept $line
    }
}

# ----------------------------------------------------------------------------
# Output, with the lines left out named in the header
# ----------------------------------------------------------------------------
set note {}
if {[dict size $left]} {
    lappend note "# Case analysis on the partition pins below is left out, since the"
    lappend note "# partition netlist ties each one to the value shown and the block"
    lappend note "# model has no partition pins (scripts/handoff/block_sdc.tcl)."
    dict for {instance held} $left {
        lappend note [format "#   %-9s %s" $instance [join $held " "]]
    }
}
if {[llength $note]} {
    lappend note ""
}
set body [lsearch -regexp $kept {^[^#\s]}]
if {$body < 0} {
    error "block_sdc: $source holds no constraint"
}
set channel [open $output w]
puts $channel [join [linsert $kept $body {*}$note] \n]
close $channel

set count [llength [concat {*}[dict values $left]]]
puts "block_sdc: $count case analyses on partition pins left out of [file tail $output]"
