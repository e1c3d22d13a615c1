# ============================================================================
# readback_views.tcl : hand-off abstracts, models and netlists read back
# ============================================================================

source [file join [file dirname [info script]] session.tcl]
source [handoff_setting HANDOFF_PLATFORM]/liberty_suppressions.tcl

set views   [handoff_setting HANDOFF_VIEWS]
set levels  [handoff_setting HANDOFF_LEVELS]
set corners [handoff_setting HANDOFF_CORNERS]
set name    "readback views"

# Signal pins of a Liberty cell as written by write_timing_model, with the
# arcs of each pin: {pin direction} and {pin related type}.
proc liberty_pins {file cell} {
    set in [open $file]
    set pins {}
    set arcs {}
    set pin ""
    set related ""
    while {[gets $in line] >= 0} {
        if {[regexp {^\s*bus\(} $line]} {
            set pin ""
        } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        } elseif {[regexp {^\s*direction\s*:\s*(\w+)} $line -> direction] && $pin ne ""} {
            dict set pins $pin $direction
        } elseif {[regexp {related_pin\s*:\s*"([^"]+)"} $line -> related]} {
        } elseif {[regexp {timing_type\s*:\s*(\w+)} $line -> type]} {
            lappend arcs [list $pin $related $type]
        }
    }
    close $in
    return [list $pins [lsort $arcs]]
}

# Port bits of the first module of a netlist, {bit direction}
proc netlist_ports {file} {
    set in [open $file]
    set ports {}
    while {[gets $in line] >= 0} {
        if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);} $line -> direction high low port]} {
            if {$high eq ""} {
                dict set ports $port $direction
            } else {
                for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
                    dict set ports "$port\[$bit\]" $direction
                }
            }
        } elseif {[dict size $ports]} {
            break
        }
    }
    close $in
    return $ports
}

# ============================================================================
# Abstracts
# ============================================================================

read_lef [handoff_setting HANDOFF_TECH_LEF]
read_lef [handoff_setting HANDOFF_SRAM_LEF]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach level $levels {
    set file $views/$level.lef
    if {[catch {read_lef $file} message]} {
        handoff_miss lef "$file: $message"
        continue
    }
    set master [[ord::get_db] findMaster $level]
    if {$master eq "NULL" || ![$master isBlock]} {
        handoff_miss lef "$file holds no block $level"
        continue
    }
    set signals {}
    set supplies {}
    foreach term [$master getMTerms] {
        if {[$term getSigType] in {POWER GROUND}} {
            set layers {}
            foreach pin [$term getMPins] {
                foreach box [$pin getGeometry] { lappend layers [[$box getTechLayer] getName] }
            }
            lappend supplies "[$term getName] on [join [lsort -unique $layers] {, }]"
        } else {
            dict set signals [$term getName] [string tolower [$term getIoType]]
        }
    }
    set lef_pins($level) $signals
    if {[llength $supplies] != 2} {
        handoff_miss lef "$level has supply pins [join $supplies {; }], wanted VDD and VSS"
    }
    handoff_pass lef [format "%s %.3f x %.3f um, %d signal pins, %s" $level \
        [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}] \
        [dict size $signals] [join $supplies {; }]]

    # Ports of the netlist
    set ports [netlist_ports $views/$level.v]
    set differ [list]
    dict for {port direction} $ports {
        if {![dict exists $signals $port] || [dict get $signals $port] ne $direction} { lappend differ $port }
    }
    dict for {port direction} $signals {
        if {![dict exists $ports $port]} { lappend differ $port }
    }
    if {[llength $differ]} {
        handoff_miss netlist "$level: [llength $differ] ports differ from the abstract, first: [join [lrange $differ 0 4] {, }]"
    } else {
        handoff_pass netlist "$level: the [dict size $ports] ports of $level.v are the abstract's signal pins"
    }
}

# ============================================================================
# Timing models
# ============================================================================

# Every model reads, holds the abstract's signal pins with their directions,
# and holds the same arcs as the other corners and as its early twin.
foreach level $levels {
    set reference ""
    foreach corner $corners {
        foreach file [list $views/${level}_$corner.lib $views/${level}_${corner}_early.lib] {
            if {[catch {read_liberty $file} message]} {
                handoff_miss liberty "$file: $message"
                continue
            }
            lassign [liberty_pins $file $level] pins arcs
            set supplies [lmap pin {VDD VSS} { if {![dict exists $pins $pin]} continue; set pin }]
            foreach pin $supplies { dict unset pins $pin }
            set differ {}
            dict for {pin direction} $pins {
                if {![info exists lef_pins($level)] || ![dict exists $lef_pins($level) $pin]
                    || [dict get $lef_pins($level) $pin] ne $direction} { lappend differ $pin }
            }
            if {[info exists lef_pins($level)]} {
                dict for {pin direction} $lef_pins($level) {
                    if {![dict exists $pins $pin]} { lappend differ $pin }
                }
            }
            if {[llength $differ]} {
                handoff_miss liberty "[file tail $file]: [llength $differ] pins differ from the abstract, first: [join [lrange $differ 0 4] {, }]"
            }
            if {$reference eq ""} {
                set reference $arcs
            } elseif {$arcs ne $reference} {
                handoff_miss liberty "[file tail $file] has other arcs than ${level}_[lindex $corners 0].lib"
            }
            handoff_pass liberty "[file tail $file]: [dict size $pins] signal pins, [llength $arcs] arcs[expr {[llength $supplies] ? ", supplies [join $supplies {, }] as plain pins" : ""}]"
        }
    }
}

# ============================================================================
# Netlists against sign-off
# ============================================================================

# The hand-off netlist must be the one that sign-off timed.
foreach level $levels {
    set signoff [handoff_setting HANDOFF_SIGNOFF_NETLIST_$level]
    set files {}
    foreach file [list $views/$level.v $signoff] {
        if {[catch {open $file} channel]} {
            handoff_miss netlist "cannot read $file"
            continue
        }
        lappend files [read $channel]
        close $channel
    }
    if {[llength $files] != 2} continue
    if {[lindex $files 0] ne [lindex $files 1]} {
        handoff_miss netlist "$level.v differs from $signoff"
    } else {
        handoff_pass netlist "$level.v is the netlist of $signoff"
    }
}

handoff_finish $name
