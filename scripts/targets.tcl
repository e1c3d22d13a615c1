# ============================================================================
# targets.tcl : area, channel, Vt and hold-buffer targets
# ============================================================================

# Run with openroad on one level's database, from the project root:
#   TARGETS_ODB    the database (placed or later; final for sign-off)
#   TARGETS_ONLY   optional list of targets: utilization channels slvt hold
# The level is the database's top block. vce_lane is held to utilization,
# slvt and hold, coquimbo_vce to channels, slvt and hold. A miss or a
# database that can't be read ends the run with exit status 1.

set misses 0

proc miss {item detail} {
    incr ::misses
    puts "MISS $item: $detail"
}

proc pass {item detail} {
    puts "ok   $item: $detail"
}

proc finish {} {
    puts "targets: $::misses miss(es)"
    exit [expr {$::misses ? 1 : 0}]
}

# ============================================================================
# Targets
# ============================================================================

# Utilization is the partition's sizing rule: standard cells over the core
# less the SRAMs, on the final database. The tolerance of 2 points (about
# 150 um2 of cells on the planned outline, 4% of the cell area) covers what
# repair and ECOs add or recover on a fixed outline. A wider miss means the
# outline no longer fits the design and must be derived again.
set utilization_target    53.0
set utilization_tolerance  2.0
set channel_limit         12.0
set slvt_limit            32.0
set hold_limit             8.0

set level_targets {
    vce_lane     {utilization slvt hold}
    coquimbo_vce {channels slvt hold}
}
set partition_master vce_lane
set partitions {u_lane0 u_lane1 u_lane2 u_lane3}

# ============================================================================
# Database
# ============================================================================

if {![info exists ::env(TARGETS_ODB)] || $::env(TARGETS_ODB) eq ""} {
    miss inputs "TARGETS_ODB is not set"
    finish
}
set odb $::env(TARGETS_ODB)
if {![file readable $odb] || [catch {read_db $odb} message]} {
    miss inputs "cannot read database $odb"
    finish
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    miss inputs "$odb holds no block"
    finish
}

set level [$block getName]
if {![dict exists $level_targets $level]} {
    miss inputs "no targets for block $level"
    finish
}
set checked [dict get $level_targets $level]
if {[info exists ::env(TARGETS_ONLY)] && $::env(TARGETS_ONLY) ne ""} {
    foreach name $::env(TARGETS_ONLY) {
        if {$name ni $checked} {
            miss inputs "target $name does not apply to $level"
        }
    }
    set checked $::env(TARGETS_ONLY)
}
if {$misses} { finish }

set dbu [expr {double([$block getDefUnits])}]
proc area_um2 {master} {
    return [expr {[$master getWidth] * [$master getHeight] / ($::dbu * $::dbu)}]
}
proc um {value} {
    return [format %.2f [expr {$value / $::dbu}]]
}
puts "targets: $level from $odb"

# ============================================================================
# Cells
# ============================================================================

# Standard cells are the instances with a logic function. Taps, fill and
# decap are physical only, and macros (SRAMs, partitions) are counted apart.
set cell_count  0
set cell_area   0.0
set slvt_count  0
set hold_count  0
set hold_area   0.0
set macro_area  0.0
set macros      {}
set spare_count 0
set spare_area  0.0
set spare_slvt  0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [area_um2 $master]}]
        lappend macros $inst
        continue
    }
    if {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}
        || [string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
        continue
    }
    incr cell_count
    set cell_area [expr {$cell_area + [area_um2 $master]}]
    if {[string match *_ASAP7_75t_SL $name]} {
        incr slvt_count
    }

    # Spare cells count as cells in every target, as the specification
    # counts them, and are reported apart below.
    if {[string match spare_* [$inst getName]]} {
        incr spare_count
        set spare_area [expr {$spare_area + [area_um2 $master]}]
        if {[string match *_ASAP7_75t_SL $name]} {
            incr spare_slvt
        }
    }

    # Hold buffers are the cells that hold repair inserted: OpenROAD's
    # repair_timing names each one hold<N>.
    if {[string match hold* [$inst getName]]} {
        incr hold_count
        set hold_area [expr {$hold_area + [area_um2 $master]}]
    }
}
if {$cell_count == 0} {
    miss inputs "$odb holds no standard cells"
    finish
}
puts [format "note spares: %d cells (%.2f%% of cells, %d SLVT), %.1f um2 (%.2f%% of cell area), counted in every target below" \
    $spare_count [expr {100.0 * $spare_count / $cell_count}] $spare_slvt $spare_area [expr {100.0 * $spare_area / $cell_area}]]

# ============================================================================
# Partition utilization
# ============================================================================

if {"utilization" in $checked} {
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / ($dbu * $dbu)}]
    set sram_area 0.0
    foreach inst $macros {
        if {[string match fakeram* [[$inst getMaster] getName]]} {
            set sram_area [expr {$sram_area + [area_um2 [$inst getMaster]]}]
        }
    }
    set free_area [expr {$core_area - $sram_area}]
    set utilization [expr {100.0 * $cell_area / $free_area}]
    set figure [format "%.1f%% (%.0f um2 of cells in %.0f um2 of core less %.0f um2 of SRAM), target %.1f +- %.1f" \
        $utilization $cell_area $core_area $sram_area $utilization_target $utilization_tolerance]
    puts [format "note spares: utilization %.1f%% without the spare cells" \
        [expr {100.0 * ($cell_area - $spare_area) / $free_area}]]
    if {abs($utilization - $utilization_target) > $utilization_tolerance} {
        miss utilization $figure
    } else {
        pass utilization $figure
    }
}

# ============================================================================
# Top channels
# ============================================================================

# Along the strip, every gap between the outlines of neighbouring macros
# (partitions and SRAMs) and between the outer partitions and the die edge
# is a channel. The widest gap between u_lane1 and u_lane2 holds the top
# core and its logic, so it is reported but not held to the channel limit.
# Across the strip, the gaps from each partition to the north and south die
# edges are the two long channels.
if {"channels" in $checked} {
    set die [$block getDieArea]
    set outlines {}
    foreach inst $macros {
        set box [$inst getBBox]
        lappend outlines [list [$box xMin] [$box xMax] [$inst getName]]
    }
    foreach name $partitions {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [[$inst getMaster] getName] ne $partition_master} {
            miss channels "no partition $name"
        }
    }

    # spans of the strip covered by macros, merged where they overlap in x
    set spans {}
    foreach outline [lsort -integer -index 0 $outlines] {
        lassign $outline x0 x1 name
        if {[llength $spans] && $x0 <= [lindex $spans end 1]} {
            lassign [lindex $spans end] start end names
            set spans [lreplace $spans end end [list $start [expr {max($end, $x1)}] [concat $names $name]]]
        } else {
            lappend spans [list $x0 $x1 [list $name]]
        }
    }

    set gaps {}
    set previous_end  [$die xMin]
    set previous_name "west die edge"
    foreach span $spans {
        lassign $span x0 x1 names
        lappend gaps [list [expr {$x0 - $previous_end}] $previous_name [lindex $names 0]]
        set previous_end  $x1
        set previous_name [lindex $names end]
    }
    lappend gaps [list [expr {[$die xMax] - $previous_end}] $previous_name "east die edge"]

    # the top core: the widest gap from u_lane1 eastward to u_lane2
    set first [lsearch -index 1 $gaps u_lane1]
    set last  [lsearch -index 2 $gaps u_lane2]
    set top_core -1
    if {$first >= 0 && $last >= $first} {
        set widest -1
        for {set index $first} {$index <= $last} {incr index} {
            if {[lindex $gaps $index 0] > $widest} {
                set widest [lindex $gaps $index 0]
                set top_core $index
            }
        }
    } else {
        miss channels "u_lane1 and u_lane2 do not stand in order along the strip"
    }

    set widest_channel 0
    set index 0
    foreach gap $gaps {
        lassign $gap width from to
        set figure "[um $width] um from $from to $to"
        if {$index == $top_core} {
            puts "     channels: top core [um $width] um wide from $from to $to"
        } elseif {$width > $channel_limit * $dbu} {
            miss channels "$figure, limit $channel_limit um"
        } else {
            pass channels $figure
        }
        incr index
    }

    foreach name $partitions {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        set box [$inst getBBox]
        foreach {side width} [list north [expr {[$die yMax] - [$box yMax]}] south [expr {[$box yMin] - [$die yMin]}]] {
            set figure "[um $width] um $side of $name"
            if {$width > $channel_limit * $dbu} {
                miss channels "$figure, limit $channel_limit um"
            } else {
                pass channels $figure
            }
        }
    }
}

# ============================================================================
# SLVT share
# ============================================================================

if {"slvt" in $checked} {
    set share [expr {100.0 * $slvt_count / $cell_count}]
    set figure [format "%.1f%% of cells (%d of %d), limit %.0f%%" $share $slvt_count $cell_count $slvt_limit]
    if {$share > $slvt_limit} {
        miss slvt $figure
    } else {
        pass slvt $figure
    }
}

# ============================================================================
# Hold buffers
# ============================================================================

if {"hold" in $checked} {
    set share [expr {100.0 * $hold_area / $cell_area}]
    set figure [format "%.2f%% of cell area (%d cells, %.1f of %.0f um2), limit under %.0f%%" \
        $share $hold_count $hold_area $cell_area $hold_limit]
    puts [format "note spares: hold buffers %.2f%% of the cell area without the spare cells" \
        [expr {100.0 * $hold_area / ($cell_area - $spare_area)}]]
    if {$share >= $hold_limit} {
        miss hold $figure
    } else {
        pass hold $figure
    }
}

finish
