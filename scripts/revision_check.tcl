# ============================================================================
# revision_check.tcl : revision tie pairs on the top database
# ============================================================================

# Run with openroad from the project root on REVISION_ODB. REVISION_METAL,
# when set, is the metal revision that the pairs must hold. Exit status 0
# on pass, 1 on a miss, 2 if the database can't be read.

set prefix     u_regs.u_revision
set bits       {0 1 2 3}
set low_master  TIELOx1_ASAP7_75t_R
set high_master TIEHIx1_ASAP7_75t_R

proc cannot_run {message} {
    puts "REVISION FAIL inputs: $message"
    exit 2
}

# Database names keep the escapes of bus brackets, which the report drops
proc plain {name} {
    string map {\\[ [ \\] ]} $name
}

proc um {value} {
    format %.3f [expr {$value / double($::dbu)}]
}

# ============================================================================
# Database
# ============================================================================

if {![info exists ::env(REVISION_ODB)] || $::env(REVISION_ODB) eq ""} {
    cannot_run "REVISION_ODB is not set"
}
set odb $::env(REVISION_ODB)
if {![file readable $odb] || [catch {read_db $odb} message]} {
    cannot_run "cannot read database $odb"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    cannot_run "$odb holds no block"
}
if {[$block getName] ne "coquimbo_vce"} {
    cannot_run "$odb holds [$block getName], not coquimbo_vce"
}
set dbu [$block getDbUnitsPerMicron]

set expected ""
if {[info exists ::env(REVISION_METAL)] && $::env(REVISION_METAL) ne ""} {
    set expected $::env(REVISION_METAL)
    if {![string is integer -strict $expected] || $expected < 0 || $expected > 15} {
        cannot_run "REVISION_METAL '$expected' is not 0 to 15"
    }
}

# ============================================================================
# Helpers
# ============================================================================

# Loads of a net other than the given pin: input pins and output ports
proc net_loads {net own} {
    set loads {}
    if {$net eq "NULL"} {
        return $loads
    }
    foreach iterm [$net getITerms] {
        if {$iterm ne $own && [$iterm isInputSignal]} {
            lappend loads "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] in {OUTPUT INOUT}} {
            lappend loads [$bterm getName]
        }
    }
    return $loads
}

# Drivers of a net other than the given pin
proc net_drivers {net own} {
    set drivers {}
    foreach iterm [$net getITerms] {
        if {$iterm ne $own && [$iterm isOutputSignal]} {
            lappend drivers "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] in {INPUT INOUT}} {
            lappend drivers [$bterm getName]
        }
    }
    return $drivers
}

proc row_of {inst} {
    set box [$inst getBBox]
    foreach row [$::block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMin] == [$box yMin] && [$row_box xMin] <= [$box xMin] && [$box xMax] <= [$row_box xMax]} {
            return $row
        }
    }
    return NULL
}

# ============================================================================
# Pairs
# ============================================================================

set failed   0
set revision 0
foreach bit $bits {
    set problems {}
    set cells [dict create]
    foreach {side master pin} [list low $low_master L high $high_master H] {
        set name $prefix.bit${bit}_$side
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            lappend problems "no instance $name"
            continue
        }
        if {[[$inst getMaster] getName] ne $master} {
            lappend problems "$name is [[$inst getMaster] getName], not $master"
            continue
        }
        if {![$inst isPlaced]} {
            lappend problems "$name is not placed"
        }
        if {![$inst isDoNotTouch]} {
            lappend problems "$name is not dont_touch"
        }
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        set loads [net_loads $net $iterm]
        dict set cells $side [dict create name $name inst $inst pin $pin net $net loads $loads iterm $iterm]
    }

    if {[dict size $cells] == 2} {
        set low  [dict get $cells low inst]
        set high [dict get $cells high inst]
        set low_box  [$low getBBox]
        set high_box [$high getBBox]
        set low_row  [row_of $low]
        set high_row [row_of $high]

        # Side by side: one row, one orientation, no gap
        if {$low_row eq "NULL" || $high_row eq "NULL" || $low_row ne $high_row} {
            lappend problems [format "not in one row (%s at y %s, %s at y %s)" \
                [dict get $cells low name] [um [$low_box yMin]] [dict get $cells high name] [um [$high_box yMin]]]
        } elseif {[$low getOrient] ne [$high getOrient]} {
            lappend problems "orientations differ ([$low getOrient] and [$high getOrient])"
        } elseif {[$low_box xMax] != [$high_box xMin] && [$high_box xMax] != [$low_box xMin]} {
            set gap [expr {max([$high_box xMin] - [$low_box xMax], [$low_box xMin] - [$high_box xMax])}]
            if {$gap > 0} {
                lappend problems "not abutted, [um $gap] um apart"
            } else {
                lappend problems "overlapping by [um [expr {-$gap}]] um"
            }
        }

        # One output on the bit's net, the other open
        set used {}
        foreach side {low high} {
            if {[llength [dict get $cells $side loads]] > 0} {
                lappend used $side
            }
        }
        if {[llength $used] != 1} {
            set nets [lmap side {low high} {
                set net [dict get $cells $side net]
                format "%s on %s with %d load(s)" [dict get $cells $side pin] \
                    [expr {$net eq "NULL" ? "no net" : [plain [$net getName]]}] [llength [dict get $cells $side loads]]
            }]
            lappend problems "expected exactly one output with loads, [join $nets {, }]"
        } else {
            set side [lindex $used 0]
            set net  [dict get $cells $side net]
            set drivers [net_drivers $net [dict get $cells $side iterm]]
            if {[llength $drivers] > 0} {
                lappend problems "[plain [$net getName]] has another driver, [join $drivers {, }]"
            }
            if {$side eq "high"} {
                set revision [expr {$revision | (1 << $bit)}]
            }
        }
    }

    if {[llength $problems] > 0} {
        puts "REVISION FAIL bit$bit: [join $problems {; }]"
        set failed 1
        continue
    }
    set side  [lindex $used 0]
    set open  [expr {$side eq "low" ? "high" : "low"}]
    set net   [dict get $cells $side net]
    set loads [dict get $cells $side loads]
    set open_net [dict get $cells $open net]
    puts [format "REVISION PASS bit%d: %s and %s abutted in %s (%s) at %s %s um, dont_touch, %s on %s (%d load(s), %s), %s %s, reads %d" \
        $bit [dict get $cells low name] [dict get $cells high name] [$low_row getName] [$low getOrient] \
        [um [expr {min([$low_box xMin], [$high_box xMin])}]] [um [$low_box yMin]] \
        [dict get $cells $side pin] [plain [$net getName]] [llength $loads] [lindex $loads 0] \
        [dict get $cells $open pin] [expr {$open_net eq "NULL" ? "open" : "on [plain [$open_net getName]] without loads"}] \
        [expr {$side eq "high"}]]
}

# ============================================================================
# Verdict
# ============================================================================

if {$failed} {
    puts "REVISION FAIL: a revision pair is not as a metal-only change needs it"
    exit 1
}
if {$expected ne "" && $revision != $expected} {
    puts "REVISION FAIL metal: the pairs hold revision $revision, expected $expected"
    exit 1
}
puts "REVISION PASS: four pairs, metal revision $revision"
exit 0
