# ============================================================================
# readback.tcl : hand-off netlist, parasitics, SDC and models timed again
# ============================================================================

source [file join [file dirname [info script]] session.tcl]

# The kit's libraries time some output pins, which the reader reports at
# every one of them, and clk and ring_clk share no period, which the timer
# repeats at every path report. Their crossings are bounded in the SDC.
suppress_msg 1212 1010

set step   [handoff_setting HANDOFF_STEP]
set level  [handoff_setting HANDOFF_LEVEL]
set corner [handoff_setting HANDOFF_CORNER]
set mode   [handoff_setting HANDOFF_MODE func]
set views  [handoff_setting HANDOFF_VIEWS]
set slack  [handoff_setting HANDOFF_SLACK]
set name   "readback $step $level $mode $corner"
if {$step ni {netlist flat model}} {
    handoff_miss inputs "unknown step $step"
    handoff_finish $name
}

# Slack files of two sessions, compared port by port and side by side.
# Every difference beyond the tolerance is a miss, and so is a side that
# one session times and the other does not.
proc compare_slacks {reference current tolerance samples} {
    foreach file [list $reference $current] {
        if {![file readable $file]} {
            handoff_miss inputs "cannot read $file"
            return
        }
    }
    foreach file [list $reference $current] key {reference current} {
        set channel [open $file]
        while {[gets $channel line] >= 0} {
            lassign [split $line \t] port direction setup hold
            dict set table($key) $port [list $direction $setup $hold]
        }
        close $channel
    }
    set compared 0
    set listed   0
    set worst    {setup {0 -} hold {0 -}}
    foreach port [lsort -dictionary [dict keys $table(reference)]] {
        if {![dict exists $table(current) $port]} {
            handoff_miss ports "$port is missing"
            continue
        }
        lassign [dict get $table(reference) $port] direction was(setup) was(hold)
        lassign [dict get $table(current) $port] - now(setup) now(hold)
        foreach side {setup hold} {
            if {$was($side) eq "none" && $now($side) eq "none"} continue
            if {$was($side) eq "none" || $now($side) eq "none"} {
                handoff_miss $side "$port is timed in one session only ($now($side) against $was($side))"
                continue
            }
            incr compared
            set difference [expr {$now($side) - $was($side)}]
            if {abs($difference) > abs([lindex [dict get $worst $side] 0])} {
                dict set worst $side [list $difference $port]
            }
            if {abs($difference) > $tolerance} {
                if {[incr listed] <= 20} {
                    handoff_miss $side [format "%s %s slack %.2f ps against %.2f ps, %+.2f ps" \
                        $direction $port $now($side) $was($side) $difference]
                } else {
                    incr ::handoff_misses
                }
            }
        }
    }
    foreach port [dict keys $table(current)] {
        if {![dict exists $table(reference) $port]} { handoff_miss ports "$port is not in $reference" }
    }
    if {$listed > 20} { puts "MISS ... [expr {$listed - 20}] more beyond the tolerance" }

    puts ""
    puts [format "%-18s %-6s %10s %10s %10s %10s" port dir "setup" "was" "hold" "was"]
    foreach port $samples {
        if {![dict exists $table(current) $port] || ![dict exists $table(reference) $port]} continue
        lassign [dict get $table(current) $port] direction setup hold
        lassign [dict get $table(reference) $port] - setup_was hold_was
        puts [format "%-18s %-6s %10s %10s %10s %10s" $port $direction $setup $setup_was $hold $hold_was]
    }
    puts ""
    dict for {side figures} $worst {
        lassign $figures difference port
        puts [format "largest %s difference %+.2f ps at %s, tolerance %.1f ps" $side $difference $port $tolerance]
    }
    handoff_pass compared "$compared port slacks against [file tail $reference]"
}

# ============================================================================
# Libraries and netlist
# ============================================================================

handoff_read_libraries $corner

# A model is read as a pair, its late file for setup and its early file
# for hold, as chip integration must read it.
set model_cell [expr {$level eq "coquimbo_vce" ? "vce_lane" : ""}]
if {$step eq "model"} {
    set model_cell $level
}
if {$model_cell ne ""} {
    set late  [handoff_setting HANDOFF_MODEL $views/${model_cell}_$corner.lib]
    set early [handoff_setting HANDOFF_MODEL_EARLY $views/${model_cell}_${corner}_early.lib]
    foreach file [list $late $early] side {-max -min} {
        if {[catch {read_liberty $side $file} message]} {
            handoff_miss liberty "$file: $message"
            handoff_finish $name
        }
    }
}

switch $step {
    netlist {
        set netlists [list $views/$level.v]
    }
    flat {
        set netlists [list $views/vce_lane.v $views/$level.v]
    }
    model {
        set wrapper [file rootname $slack].wrapper.v
        handoff_model_wrapper $level $views/$level.v $wrapper
        set netlists [list $wrapper]
    }
}

foreach netlist $netlists {
    if {[catch {read_verilog $netlist} message]} {
        handoff_miss netlist "$netlist: $message"
    }
}
if {$::handoff_misses} { handoff_finish $name }
set top [expr {$step eq "model" ? "${level}_model" : $level}]
if {[catch {link_design $top} message]} {
    handoff_miss netlist "$top does not link: $message"
    handoff_finish $name
}

# ============================================================================
# Constraints
# ============================================================================

# The SDC must read in a plain session, with no helper procedures defined.
set sdc $views/${level}_${mode}_$corner.sdc
if {[llength [info commands *mean_arrival*]]} {
    handoff_miss constraints "the session already holds the sign-off helpers"
}
# The reader's messages are caught, and the body runs in a scope of its own.
if {[catch {with_output_to_variable messages [list read_sdc $sdc]} message]} {
    handoff_miss constraints "$sdc: $message"
    handoff_finish $name
}

# The wrapper of a model is not the design the SDC names, which the timer
# notes (347). Any other message means a constraint that found no object.
set warnings [lsearch -all -inline -regexp [split $messages \n] {^(Warning|Error)}]
if {$step eq "model"} {
    set warnings [lsearch -all -inline -not -regexp $warnings {Warning 347:}]
}
if {[llength [info commands *mean_arrival*]]} {
    handoff_miss constraints "$sdc loads the sign-off helpers"
} elseif {[llength $warnings]} {
    handoff_miss constraints "$sdc: [llength $warnings] messages, first: [lindex $warnings 0]"
} else {
    handoff_pass constraints "$sdc reads in a plain session without messages"
}
handoff_analysis

# ============================================================================
# Parasitics
# ============================================================================

if {$step ne "model"} {
    handoff_read_spef $views/${level}_$corner.spef
    if {$step eq "flat"} {
        set lanes [get_cells -filter "ref_name == vce_lane" *]
        if {![llength $lanes]} {
            handoff_miss netlist "no instance of vce_lane in $level"
        }
        foreach lane $lanes {
            handoff_read_spef $views/vce_lane_$corner.spef -path [get_full_name $lane]
        }
    }
    # A driver without a load (a clock tree dummy load, an unused SRAM
    # output bit) has no net to extract and is only counted.
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> count]} {
        handoff_miss parasitics "report_parasitic_annotation gave no summary"
    } else {
        set loaded {}
        set dangling 0
        foreach line [split $annotation \n] {
            if {![regexp {^\s+(\S.*\S)\s*$} $line -> driver]} continue
            set pin [get_pins -quiet $driver]
            if {$pin eq ""} {
                set pin [get_ports -quiet $driver]
            }
            if {$pin eq ""} {
                handoff_miss parasitics "cannot find unannotated driver $driver"
            } elseif {[llength [get_fanout -from $pin -flat -pin_levels 1]] > 1} {
                lappend loaded $driver
            } else {
                incr dangling
            }
        }
        set allowed [handoff_setting HANDOFF_UNANNOTATED 0]
        set figure "[llength $loaded] loaded drivers without parasitics ($allowed allowed), $dangling without a load"
        if {[llength $loaded] > $allowed} {
            handoff_miss parasitics "$figure, first: [join [lrange $loaded 0 4] {, }]"
        } else {
            handoff_pass parasitics $figure
        }
    }
}

# ============================================================================
# Port slack
# ============================================================================

handoff_port_slacks $slack
set reference [handoff_setting HANDOFF_REFERENCE]
set tolerance [handoff_setting HANDOFF_TOLERANCE]
set samples   [handoff_setting HANDOFF_SAMPLES none]
if {$reference ne "none"} {
    compare_slacks $reference $slack $tolerance $samples
}

handoff_finish $name
