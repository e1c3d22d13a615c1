# ============================================================================
# dropin.tcl : abstract outline and pins against the frozen pin table
# ============================================================================

source [file join [file dirname [info script]] session.tcl]

set level [handoff_setting HANDOFF_LEVEL]
set lef   [handoff_setting HANDOFF_LEF]
set table [handoff_setting HANDOFF_PIN_TABLE]
set name  "dropin $level"
foreach file [list [handoff_setting HANDOFF_TECH_LEF] $lef $table] {
    if {![file readable $file]} {
        handoff_miss inputs "cannot read $file"
    }
}
if {$::handoff_misses} { handoff_finish $name }

# ----------------------------------------------------------------------------
# Frozen table
# ----------------------------------------------------------------------------
# The table gives the outline in its text and one row for each bus on one
# edge and layer: bits, and the first and last pin centre along the edge.
set in [open $table]
set text [read $in]
close $in
if {![regexp {outline of ``(\S+)`` is ([0-9.]+) x ([0-9.]+) um} $text -> table_level frozen_width frozen_height]} {
    handoff_miss table "no outline in $table"
    handoff_finish $name
}
if {$table_level ne $level} {
    handoff_miss table "$table is the table of $table_level"
}
set frozen {}
foreach line [split $text \n] {
    if {[regexp {^\|\s*``([^`]+)``\s*\|\s*(\w+)\s*\|\s*(\w+)\s*\|\s*(\d+)\s*\|\s*([0-9.]+)\s*\|\s*([0-9.]+)\s*\|$} \
             $line -> bus side layer bits first last]} {
        dict set frozen "$bus $side $layer" [list $bits $first $last]
    } elseif {[regexp {^\|\s*``} $line]} {
        handoff_miss table "cannot read row: $line"
    }
}
if {![dict size $frozen]} {
    handoff_miss table "no pin rows in $table"
    handoff_finish $name
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
read_lef [handoff_setting HANDOFF_TECH_LEF]
read_lef $lef
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
    handoff_miss abstract "no macro $level in $lef"
    handoff_finish $name
}
set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
set width  [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
if {abs($width - $frozen_width) > 0.0011 || abs($height - $frozen_height) > 0.0011} {
    handoff_miss outline [format "%.3f x %.3f um, frozen %.3f x %.3f um" $width $height $frozen_width $frozen_height]
} else {
    handoff_pass outline [format "%.3f x %.3f um, as frozen" $width $height]
}

# Pin centres grouped by bus, edge and layer as the table groups them. The
# table rounds to 1 nm and the abstract to its own grid, so positions agree
# within 1 nm.
set found {}
foreach term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set pin_name [$term getName]
    regsub {\[[0-9]+\]$} $pin_name {} bus
    set boxes {}
    foreach pin [$term getMPins] {
        lappend boxes {*}[$pin getGeometry]
    }
    if {[llength $boxes] != 1} {
        handoff_miss pins "$pin_name has [llength $boxes] shapes, wanted one"
        continue
    }
    set box [lindex $boxes 0]
    set layer [[$box getTechLayer] getName]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    if {[$box yMax] == [$master getHeight]} {
        set side north
        set along $x
    } elseif {[$box yMin] == 0} {
        set side south
        set along $x
    } elseif {[$box xMin] == 0} {
        set side west
        set along $y
    } elseif {[$box xMax] == [$master getWidth]} {
        set side east
        set along $y
    } else {
        handoff_miss pins "$pin_name is not on an edge"
        continue
    }
    dict lappend found "$bus $side $layer" [expr {$along / $dbu}]
}

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
set matched 0
dict for {key positions} $found {
    set positions [lsort -real $positions]
    set figures [list [llength $positions] [format %.3f [lindex $positions 0]] [format %.3f [lindex $positions end]]]
    if {![dict exists $frozen $key]} {
        handoff_miss pins "[lindex $key 0] ([lrange $key 1 end]) is not in the table"
        continue
    }
    lassign [dict get $frozen $key] bits first last
    lassign $figures count start end
    if {$count != $bits || abs($start - $first) > 0.0011 || abs($end - $last) > 0.0011} {
        handoff_miss pins "[lindex $key 0] ([lrange $key 1 end]): $count bits from $start to $end um, frozen $bits from $first to $last um"
    } else {
        incr matched
    }
}
dict for {key figures} $frozen {
    if {![dict exists $found $key]} {
        handoff_miss pins "[lindex $key 0] ([lrange $key 1 end]) is frozen but not in the abstract"
    }
}
handoff_pass pins "$matched of [dict size $frozen] frozen groups match in bits, edge, layer and span"

handoff_finish $name
