# ============================================================================
# grid_vias.tcl : supply-grid vias against the layer width rules
# ============================================================================
#
# GRID_ODB names the database. Every stripe and every via of the supply nets
# is read. Stripes, and the landings of each via definition on layers where
# the grid has no stripe, are held to the kit's width rules across their
# layer (W.1, W.2, and W.3, the rule that a width is not an even multiple of
# the minimum) and along it (W.5). A landing on a stripe layer merges into
# the stripe, whose width is what counts. Each cut must lie inside the
# landings above and below it (V*.AUX.1). The enclosure of each cut on its
# four sides is printed for the record. A broken rule is a MISS line and the
# exit status is 1.

set misses 0
proc miss {text} {
    global misses
    puts "MISS $text"
    incr misses
}

if {![info exists ::env(GRID_ODB)] || ![file readable $::env(GRID_ODB)]} {
    miss "inputs: cannot read database [expr {[info exists ::env(GRID_ODB)] ? $::env(GRID_ODB) : {(GRID_ODB unset)}}]"
    puts "grid_vias: $misses miss(es)"
    exit 1
}
read_db $::env(GRID_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Width rules in nm: minimum across, maximum across, minimum along, and
# whether even multiples of the minimum are barred
set rules {
    M1 {18   0    0  0}
    M2 {18   0    0  0}
    M3 {18   0    0  0}
    M4 {24 480   44  1}
    M5 {24 480   44  1}
    M6 {32 640   44  1}
    M7 {32 640   44  1}
    M8 {40 2000   0  0}
    M9 {40 2000   0  0}
}

proc nm {value} {
    return [expr {round($value * 1000.0 / $::dbu)}]
}

proc judge_width {label layer across along} {
    global rules
    if {![dict exists $rules $layer]} return
    lassign [dict get $rules $layer] low high along_low even_barred
    if {$across < $low} {
        miss "$label: $layer $across nm across, under $low nm ($layer.W.1)"
    }
    if {$high && $across > $high} {
        miss "$label: $layer $across nm across, over $high nm ($layer.W.2)"
    }
    if {$even_barred && $across <= $high && $across % (2 * $low) == 0} {
        miss "$label: $layer $across nm across is an even multiple of $low nm ($layer.W.3)"
    }
    if {$along < $along_low} {
        miss "$label: $layer $along nm along, under $along_low nm ($layer.W.5)"
    }
}

# ----------------------------------------------------------------------------
# Stripes and vias in use
# ----------------------------------------------------------------------------
set uses {}
set stripes {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                set layer [$box getTechLayer]
                set width  [nm [expr {[$box xMax] - [$box xMin]}]]
                set height [nm [expr {[$box yMax] - [$box yMin]}]]
                set across [expr {[$layer getDirection] eq "HORIZONTAL" ? $height : $width}]
                set along  [expr {[$layer getDirection] eq "HORIZONTAL" ? $width : $height}]
                dict incr stripes "[$layer getName] $across"
                dict set stripe_along "[$layer getName] $across" $along
                continue
            }
            set via [$box getTechVia]
            if {$via eq "NULL"} {
                set via [$box getBlockVia]
            }
            dict incr uses [$via getName]
            dict set defs [$via getName] $via
        }
    }
}
if {![dict size $uses]} {
    miss "inputs: no supply via in $::env(GRID_ODB)"
}
set stripe_layers {}
foreach key [lsort [dict keys $stripes]] {
    lassign $key layer across
    lappend stripe_layers $layer
    judge_width "stripe" $layer $across [dict get $stripe_along $key]
    puts [format "stripe %-4s %5d nm across  %6d shapes" $layer $across [dict get $stripes $key]]
}

# ----------------------------------------------------------------------------
# Each definition
# ----------------------------------------------------------------------------
dict for {name count} $uses {
    set via [dict get $defs $name]
    set metals {}
    set cuts {}
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        set rect [list [nm [$box xMin]] [nm [$box yMin]] [nm [$box xMax]] [nm [$box yMax]]]
        if {[$layer getType] eq "CUT"} {
            lappend cuts [list [$layer getName] $rect]
        } else {
            lappend metals [list [$layer getName] [$layer getDirection] $rect]
        }
    }

    set shapes {}
    foreach metal $metals {
        lassign $metal layer direction rect
        lassign $rect x0 y0 x1 y1
        set across [expr {$direction eq "HORIZONTAL" ? $y1 - $y0 : $x1 - $x0}]
        set along  [expr {$direction eq "HORIZONTAL" ? $x1 - $x0 : $y1 - $y0}]
        if {$layer in $stripe_layers} {
            lappend shapes "$layer ${along}x${across} on stripe"
            continue
        }
        lappend shapes "$layer ${along}x${across}"
        judge_width "$name landing" $layer $across $along
    }

    set enclosures {}
    foreach cut $cuts {
        lassign $cut layer rect
        lassign $rect cx0 cy0 cx1 cy1
        regexp {V(\d)} $layer -> index
        foreach metal_name [list M$index M[expr {$index + 1}]] {
            set found ""
            foreach metal $metals {
                lassign $metal mlayer direction mrect
                if {$mlayer ne $metal_name} continue
                lassign $mrect mx0 my0 mx1 my1
                if {$mx0 <= $cx0 && $my0 <= $cy0 && $mx1 >= $cx1 && $my1 >= $cy1} {
                    set found [list [expr {$cx0 - $mx0}] [expr {$cy0 - $my0}] [expr {$mx1 - $cx1}] [expr {$my1 - $cy1}]]
                }
            }
            if {$found eq ""} {
                miss "$name: a $layer cut is not inside the via's $metal_name landing ($layer.AUX.1)"
            } else {
                lappend enclosures "$layer/$metal_name [join $found /]"
            }
        }
    }
    puts [format "via %-36s %6d  %s  enclosure w/s/e/n nm: %s" $name $count [join $shapes ", "] \
        [join [lsort -unique $enclosures] ", "]]
}

puts "grid_vias: $misses miss(es)"
exit [expr {$misses ? 1 : 0}]
