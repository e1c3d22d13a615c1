# ============================================================================
# scan_swap.tcl : replace plain flops by scan flops
# ============================================================================

# The flow's scan_replace crashes on this kit, so the swap is done in odb.
# SDFH has two more pins than DFFHQN, so each flop is rebuilt under its own
# name. SI is tied to the flop's own QN until the chains are stitched.

# Defaults, each overridden by a global of the same name
proc scan_setting {name default} {
    if {[info exists ::$name]} { return [set ::$name] }
    return $default
}
set scan_enable_port [scan_setting scan_enable_port scan_en]
set scan_keep        [scan_setting scan_keep        {*u_sync_*}]

set block [ord::get_db_block]
set db    [ord::get_db]

set enable_term [$block findBTerm $scan_enable_port]
if {$enable_term eq "NULL"} {
    error "scan_swap: no port $scan_enable_port"
}
set enable_net [$enable_term getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block $scan_enable_port]
    $enable_term connect $enable_net
}

# ----------------------------------------------------------------- swap
set swapped 0
set kept    0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavor]} continue

    set name [$inst getName]
    set skip 0
    foreach pattern $scan_keep {
        if {[string match $pattern $name]} { set skip 1 }
    }
    if {$skip} {
        incr kept
        continue
    }

    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${flavor}]
    if {$scan_master eq "NULL"} {
        error "scan_swap: no scan flop for $master"
    }

    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    if {[dict get $nets QN] eq "NULL"} {
        dict set nets QN [odb::dbNet_create $block "${name}_scan_qn"]
    }
    set status [$inst getPlacementStatus]
    set origin [$inst getOrigin]
    set orient [$inst getOrient]

    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
    }
    [$inst findITerm SE] connect $enable_net
    [$inst findITerm SI] connect [dict get $nets QN]
    if {$status ne "NONE" && $status ne "UNPLACED"} {
        $inst setOrient $orient
        $inst setOrigin {*}$origin
        $inst setPlacementStatus $status
    }
    incr swapped
}

puts "scan_swap: $swapped flops swapped to SDFH, $kept kept by pattern"
