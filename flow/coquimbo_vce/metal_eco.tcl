# ============================================================================
# metal_eco.tcl : release 2.1 change in metal on spare cells
# ============================================================================

# Run through the flow's 'run' target with both corners' libraries. ECO_IN is
# release 2.0's final top, ECO_SPEF its parasitics, ECO_NETS the existing
# nets that net_search.py found for the functions below, ECO_OUT the
# database written here and ECO_REPORTS the folder of this stage's reports.
# ECO_PART limits a trial: "revision" moves the revision bit alone, "lane0"
# adds lane 0's flag and the read data bit 16 as well, "all" makes the whole
# change.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_IN)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
    source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_SPEF)
}
read_sdc $::env(ECO_SDC)

set part   [expr {[info exists ::env(ECO_PART)] ? $::env(ECO_PART) : "all"}]
set block  [ord::get_db_block]
set db     [ord::get_db]
set dbu    [$block getDefUnits]
set report [open $::env(ECO_REPORTS)/metal_eco.rpt w]

proc note {text} {
    utl::report "eco: $text"
    puts $::report $text
    flush $::report
}

proc um {value} {
    return [format %.2f [expr {double($value) / $::dbu}]]
}

note "part $part"

# ============================================================================
# Queries
# ============================================================================

# Names without the escapes of the database
set by_name [dict create]
foreach inst [$block getInsts] {
    dict set by_name [string map {\\ ""} [$inst getName]] $inst
}

proc inst_matching {pattern} {
    set found {}
    dict for {name inst} $::by_name {
        if {[regexp "^${pattern}\$" $name]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "eco: [llength $found] cells match $pattern"
    }
    return [lindex $found 0]
}

proc register {name} {
    return [inst_matching "[string map {. \\. [ \\[ ] \\]} $name]\\\$\\S+"]
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: [$inst getName]/$pin has no net"
    }
    return [$iterm getNet]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc sequential {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return 1
    }
    return [regexp {DFF|SDF|DLL|DHL|ICG} [$master getName]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# ----------------------------------------------------------------------------
# Existing nets by function
# ----------------------------------------------------------------------------
set existing [dict create]
set handle [open $::env(ECO_NETS)]
while {[gets $handle line] >= 0} {
    if {[string match "#*" $line]} continue
    lassign [split $line \t] function polarity net_name driver_name
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "eco: net $net_name of $function is not in the database"
    }
    dict lappend existing "$function $polarity" $net
}
close $handle

# The copy whose driver is nearest to a place, so that a buffered net is
# taken from the buffer nearest the spare that reads it
proc existing_net {function polarity near} {
    if {![dict exists $::existing "$function $polarity"]} {
        error "eco: no existing net carries $function ($polarity)"
    }
    set best ""
    set best_distance 0
    foreach net [dict get $::existing "$function $polarity"] {
        set source [driver_of $net]
        if {$source eq ""} continue
        set far [distance [centre [$source getInst]] $near]
        if {$best eq "" || $far < $best_distance} {
            set best $net
            set best_distance $far
        }
    }
    if {$best eq ""} {
        error "eco: no driven net carries $function ($polarity)"
    }
    dict set ::reused [$best getName] "$function $polarity"
    return $best
}
set reused [dict create]

# ============================================================================
# Spares
# ============================================================================

# A spare is free while every input is on its group's tie net and its
# output is open. Groups near the register block and the ring node are
# counted as the spare check counts them: every cell of the group within 50
# um, Manhattan, of the centroid of each unit.
set near_limit 50.0
set spare_kind_of [dict create \
    SDFHx1_ASAP7_75t_L sdff NAND2xp5_ASAP7_75t_L nand2 NOR2xp33_ASAP7_75t_L nor2 INVx1_ASAP7_75t_L inv \
    BUFx4_ASAP7_75t_L buf AOI22xp5_ASAP7_75t_L aoi22 OAI21xp5_ASAP7_75t_L oai21 NAND4xp25_ASAP7_75t_L nand4 \
    NOR4xp25_ASAP7_75t_L nor4]

proc free_spare {inst} {
    set tie [$::block findInst "[regsub {_[a-z0-9]+_\d+$} [$inst getName] {}]_tie"]
    if {$tie eq "NULL"} {
        return 0
    }
    set tie_net [[$tie findITerm L] getNet]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne $tie_net} {
            return 0
        }
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            return 0
        }
    }
    return 1
}

set centroids {}
foreach unit {u_regs u_ring_node} {
    set sum_x 0
    set sum_y 0
    set count 0
    dict for {name inst} $by_name {
        if {![string match "$unit.*" $name]} continue
        lassign [centre $inst] x y
        incr sum_x $x
        incr sum_y $y
        incr count
    }
    lappend centroids [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set groups [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_([a-z0-9]+)_\d+$} [$inst getName] -> group kind]} {
        dict lappend groups $group $inst
    }
}
set near_spares {}
dict for {group cells} $groups {
    set inside 1
    foreach inst $cells {
        foreach centroid $centroids {
            if {[distance [centre $inst] $centroid] > $near_limit * $dbu} {
                set inside 0
            }
        }
    }
    if {$inside} {
        lappend near_spares {*}$cells
    }
}
set available [dict create]
foreach inst $near_spares {
    set kind [dict get $spare_kind_of [[$inst getMaster] getName]]
    if {[free_spare $inst]} {
        dict incr available $kind
    }
}

# ============================================================================
# Patch
# ============================================================================

# Each row is a gate: label, spare kind, inputs as pin and source, where a
# source is an existing net, a label, or a flop's label with .QN. The flag
# flops keep the polarity of the patched RTL's synthesis: D takes the next
# state, QN gives its complement. The bit-16 flop takes the complement, so
# that its QN net carries the bit under the read data's register name, as
# the crossing entry and the comparison with the RTL read it.
set flops {}
set gates {}
set lanes [expr {$part eq "all" ? {0 1 2 3} : ($part eq "lane0" ? {0} : {})}]

# Lane flags. drop_lost_next = core_reset_n & ~drop_read & (flag | dropped &
# saturated), and dropped & saturated is dropped & ~increment.
foreach lane $lanes {
    set seen [register "u_regs.dropped_seen\[$lane\]"]
    set place [centre $seen]
    lappend flops [list lost$lane $place]
    lappend gates [list lost${lane}_saturated nand2 $place \
        [list A [existing_net dropped$lane true $place] B [existing_net increment$lane inverted $place]]]
    lappend gates [list lost${lane}_held nand2 $place [list A lost$lane.QN B lost${lane}_saturated]]
    lappend gates [list lost${lane}_kept nand2 $place \
        [list A [existing_net drop_read$lane inverted $place] B lost${lane}_held]]
    lappend gates [list lost${lane}_next nor2 $place \
        [list A [existing_net core_reset_n inverted $place] B lost${lane}_kept]]
}

# Read data bit 16, on a flop of its own when release 2.0 merged it with
# the other bits of VCE_ID that are set
set ring_cut ""
if {[llength $lanes]} {
    set holder [register "u_ring_node.held_data\[16\]"]
    set cone [dict create]
    set sources {}
    set queue [list [pin_net $holder D]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set source [driver_of $net]
        if {$source eq ""} continue
        set inst [$source getInst]
        if {[sequential $inst]} {
            if {[string match "u_regs.ring_read_data*" [string map {\\ ""} [$inst getName]]]} {
                lappend sources $inst
            }
            continue
        }
        if {[dict exists $cone [$inst getName]]} continue
        dict set cone [$inst getName] 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend queue [$iterm getNet]
            }
        }
    }
    set sources [lsort -unique $sources]
    if {[llength $sources] != 1} {
        error "eco: [llength $sources] read data flops feed held_data\[16\]"
    }
    set merged [lindex $sources 0]
    note "read data bit 16 is held by [string map {\\ ""} [$merged getName]]"
    if {[string match {*ring_read_data\\\[16\\\]*} [$merged getName]]} {
        error "eco: read data bit 16 has a flop of its own, which this stage does not expect"
    }

    # From the merged flop to held_data[16], the last net that other bits
    # share is the merged bit ANDed with the node's load select
    set net [pin_net $merged QN]
    set chain {}
    while {1} {
        set inside {}
        set shared 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[dict exists $cone [[$iterm getInst] getName]]} {
                lappend inside $iterm
            } else {
                set shared 1
            }
        }
        if {[llength $inside] != 1} {
            error "eco: [llength $inside] loads of [$net getName] lead to held_data\[16\]"
        }
        set load [lindex $inside 0]
        set next_net [pin_net [$load getInst] Y]
        set next_shared 0
        foreach iterm [$next_net getITerms] {
            if {[$iterm isInputSignal] && ![dict exists $cone [[$iterm getInst] getName]]} {
                set next_shared 1
            }
        }
        lappend chain [list [[[$load getInst] getMaster] getName] [$load getMTerm] $load]
        if {!$next_shared && [llength $chain] >= 2} {
            set ring_cut $load
            break
        }
        set net $next_net
        if {[llength $chain] > 4} {
            error "eco: no cut point within four cells of the merged read data flop"
        }
    }
    set masters [lmap link [lrange $chain 0 end-1] {regsub {_ASAP7.*} [lindex $link 0] {}}]
    if {$masters ne {INVx1 AND2x2}} {
        error "eco: the path from the merged flop to the ring node is $masters, not an inverter and an AND"
    }
    set and_gate [[lindex [lindex $chain 1] 2] getInst]
    set select ""
    foreach iterm [$and_gate getITerms] {
        if {[$iterm isInputSignal] && $iterm ne [lindex [lindex $chain 1] 2]} {
            set select [$iterm getNet]
        }
    }
    note "ring node cut at [string map {\\ ""} [[$ring_cut getInst] getName]]/[[$ring_cut getMTerm] getName], load select [$select getName]"
    dict set reused [$select getName] "ring node load select"

    set place [centre $merged]
    lappend flops [list read16 $place]
    foreach lane {0 1 2 3} {
        if {$lane in $lanes} {
            lappend gates [list read16_lane$lane nor2 $place \
                [list A [existing_net drop_read$lane inverted $place] B lost$lane.QN]]
        }
    }
    set terms [lmap lane $lanes {string cat read16_lane $lane}]
    while {[llength $terms] < 4} {
        lappend terms [lindex $terms 0]
    }
    lappend gates [list read16_none nor4 $place [list A [lindex $terms 0] B [lindex $terms 1] C [lindex $terms 2] D [lindex $terms 3]]]
    set identifier [existing_net read_id true $place]
    lappend gates [list read16_kept_n aoi22 $place \
        [list A1 read16.QN A2 [existing_net perform inverted $place] B1 $identifier B2 $identifier]]
    lappend gates [list read16_set nand2 $place [list A read16_kept_n B read16_none]]
    lappend gates [list read16_next nand2 $place [list A read16_set B [existing_net core_reset_n true $place]]]
    set cut_place [centre [$ring_cut getInst]]
    lappend gates [list ring16_load_n nand2 $cut_place [list A read16.QN B $select]]
    lappend gates [list ring16_load inv $cut_place [list A ring16_load_n]]
}

# Bill by kind
set bill [dict create]
foreach flop $flops {
    dict incr bill sdff
}
foreach gate $gates {
    dict incr bill [lindex $gate 1]
}
note "bill of spares, used against free within $near_limit um of the register block and the ring node:"
set short 0
foreach kind {nand2 nor2 inv buf aoi22 oai21 nand4 nor4 sdff} {
    set need [expr {[dict exists $bill $kind] ? [dict get $bill $kind] : 0}]
    set have [expr {[dict exists $available $kind] ? [dict get $available $kind] : 0}]
    note [format "  %-6s %3d of %3d" $kind $need $have]
    if {$need > $have} {
        incr short
    }
}
if {$short} {
    error "eco: the spares near the register block cannot hold the patch"
}

# ----------------------------------------------------------------------------
# Spare for each gate, nearest its place
# ----------------------------------------------------------------------------
set taken [dict create]
proc take_spare {kind place} {
    set best ""
    set best_distance 0
    foreach inst $::near_spares {
        if {[dict get $::spare_kind_of [[$inst getMaster] getName]] ne $kind} continue
        if {[dict exists $::taken [$inst getName]] || ![free_spare $inst]} continue
        set far [distance [centre $inst] $place]
        if {$best eq "" || $far < $best_distance} {
            set best $inst
            set best_distance $far
        }
    }
    dict set ::taken [$best getName] 1
    return $best
}

set cell_of [dict create]
foreach flop $flops {
    lassign $flop label place
    dict set cell_of $label [take_spare sdff $place]
}
foreach gate $gates {
    lassign $gate label kind place
    dict set cell_of $label [take_spare $kind $place]
}

# ============================================================================
# Timing before
# ============================================================================

proc worst {pins kind} {
    set worst 1e9
    foreach pin $pins {
        set slack [get_property $pin [expr {$kind eq "max" ? "slack_max" : "slack_min"}]]
        if {$slack ne "INF" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc worst_slack_of {kind} {
    return [sta::format_time [sta::worst_slack_cmd $kind] 3]
}

proc timing_pins {inst pin} {
    return [get_pins -of_objects [get_nets [[pin_net $inst $pin] getName]] -filter "direction == input"]
}

note [format "before: worst setup %.1f ps, worst hold %.1f ps (flow mode, both corners, released parasitics)" \
    [worst_slack_of max] [worst_slack_of min]]

# ============================================================================
# Rewiring
# ============================================================================

# The global router follows every change from here, new nets included
source $::env(PLATFORM_DIR)/fastroute.tcl
global_route -start_incremental

# dont_touch is released on the cells and nets rewired here, and set again
# once they are routed
set released_cells {}
set released_nets [dict create]
set touched [dict create]
proc touch {net} {
    dict set ::touched [$net getName] $net
    if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
        dict set ::released_nets [$net getName] $net
    }
}
proc release {inst} {
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend ::released_cells $inst
    }
}
proc move_pin {iterm net} {
    release [$iterm getInst]
    if {[$iterm getNet] ne "NULL"} {
        touch [$iterm getNet]
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
}
proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} {
        error "eco: cannot create net $name"
    }
    return $net
}

# ----------------------------------------------------------------------------
# Revision field bit 0: from its TIELO to its TIEHI
# ----------------------------------------------------------------------------
set low  [inst_matching {u_regs\.u_revision\.bit0_low}]
set high [inst_matching {u_regs\.u_revision\.bit0_high}]
set bit_net [pin_net $low L]
if {[[$high findITerm H] getNet] ne "NULL"} {
    error "eco: the TIEHI of revision bit 0 is not open"
}
release $low
touch $bit_net
[$low findITerm L] disconnect
move_pin [$high findITerm H] $bit_net
note "revision bit 0: net [$bit_net getName] from [$low getName] to [$high getName]"

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------
set output_of [dict create]
foreach flop $flops {
    set label [lindex $flop 0]
    set cell [dict get $cell_of $label]
    if {$label eq "read16"} {
        set name {u_regs.ring_read_data\[16\]}
    } else {
        set name "u_regs.drop_lost_n\\\[[string range $label 4 end]\\\]"
    }
    set net [new_net $name]
    release $cell
    [$cell findITerm QN] connect $net
    touch $net
    dict set output_of $label.QN $net
}
foreach gate $gates {
    set label [lindex $gate 0]
    set cell [dict get $cell_of $label]
    set net [new_net "eco_$label"]
    release $cell
    [$cell findITerm Y] connect $net
    touch $net
    dict set output_of $label $net
}

# ----------------------------------------------------------------------------
# Gate inputs
# ----------------------------------------------------------------------------
set connections {}
foreach gate $gates {
    lassign $gate label kind place inputs
    set cell [dict get $cell_of $label]
    foreach {pin source} $inputs {
        if {[dict exists $output_of $source]} {
            set net [dict get $output_of $source]
        } else {
            set net $source
        }
        move_pin [$cell findITerm $pin] $net
    }
}

# ----------------------------------------------------------------------------
# Flops: data, clock, scan enable and chain
# ----------------------------------------------------------------------------
# Candidate clocks are the leaf nets of the counters, which share their
# gating, measured at a counter's clock pin
set leaves [dict create]
dict for {name inst} $by_name {
    if {![regexp {^u_regs\.(drop_count|set_count|dropped_seen)} $name]} continue
    set net [pin_net $inst CLK]
    if {[dict exists $leaves [$net getName]]} continue
    set pin [lindex [timing_pins $inst CLK] 0]
    dict set leaves [$net getName] [list $net [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]]
}
set arrivals [lsort -real [lmap {name leaf} $leaves {lindex $leaf 1}]]
set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]

proc chain_successor {place} {
    set best ""
    set best_distance 0
    dict for {name inst} $::by_name {
        if {![regexp {^u_regs\.} $name] || ![string match SDFH* [[$inst getMaster] getName]]} continue
        if {[dict exists $::successors [$inst getName]]} continue
        if {![dict exists $::leaves [[pin_net $inst CLK] getName]]} continue
        set far [distance [centre $inst] $place]
        if {$best eq "" || $far < $best_distance} {
            set best $inst
            set best_distance $far
        }
    }
    dict set ::successors [$best getName] 1
    return $best
}
set successors [dict create]

foreach flop $flops {
    set label [lindex $flop 0]
    set cell [dict get $cell_of $label]
    set place [centre $cell]

    set next_gate [expr {$label eq "read16" ? "read16_next" : "${label}_next"}]
    move_pin [$cell findITerm D] [dict get $output_of $next_gate]

    set best ""
    set best_distance 0
    dict for {name leaf} $leaves {
        lassign $leaf net arrival slew
        if {abs($arrival - $median) > 10.0} continue
        set far [distance [centre [[driver_of $net] getInst]] $place]
        if {$best eq "" || $far < $best_distance} {
            set best $name
            set best_distance $far
        }
    }
    lassign [dict get $leaves $best] clock_net arrival slew
    move_pin [$cell findITerm CLK] $clock_net
    note [format "flop %s on %s: clock leaf %s, arrival %.1f ps, slew %.1f ps at SS (counters' median %.1f ps)" \
        $label [$cell getName] $best $arrival $slew $median]

    set successor [chain_successor $place]
    set scan_net [pin_net $successor SI]
    move_pin [$cell findITerm SE] [pin_net $successor SE]
    move_pin [$cell findITerm SI] $scan_net
    move_pin [$successor findITerm SI] [dict get $output_of $label.QN]
    note "flop $label: scan enable [[pin_net $successor SE] getName], chain from [$scan_net getName] through it to [string map {\\ ""} [$successor getName]]"
}

# ----------------------------------------------------------------------------
# Ring node load of bit 16
# ----------------------------------------------------------------------------
if {$ring_cut ne ""} {
    move_pin $ring_cut [dict get $output_of ring16_load]
}

# ----------------------------------------------------------------------------
# Spare list
# ----------------------------------------------------------------------------
set listing [open $::env(ECO_REPORTS)/eco_spares.tsv w]
puts $listing "# spare\tmaster\tfunction\tpins"
foreach item [concat $flops $gates] {
    set label [lindex $item 0]
    set cell [dict get $cell_of $label]
    set pins {}
    foreach iterm [$cell getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
        lappend pins "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
    }
    puts $listing "[$cell getName]\t[[$cell getMaster] getName]\t$label\t[join $pins { }]"
}
close $listing
note "spares used: [llength [concat $flops $gates]] ([llength $flops] flops), listed in eco_spares.tsv"
dict for {name function} $reused {
    note "reused net $name: $function"
}

# ============================================================================
# Route
# ============================================================================

dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
note "nets given new wires: [dict size $touched]"
global_route -end_incremental
detailed_route -output_drc $::env(ECO_REPORTS)/metal_eco_drc.rpt -verbose 1 -droute_end_iter 64
set unrouted {}
dict for {name net} $touched {
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unrouted $name
    }
}
if {[llength $unrouted] || ![design_is_routed -verbose]} {
    write_db $::env(ECO_OUT).unrouted
    error "eco: nets left unrouted, of those rewired: $unrouted"
}

foreach inst $released_cells {
    $inst setDoNotTouch 1
}
dict for {name net} $released_nets {
    $net setDoNotTouch 1
}
note "dont_touch set again on [llength $released_cells] cells and [dict size $released_nets] nets"

write_db $::env(ECO_OUT)

# ============================================================================
# Timing after
# ============================================================================

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_REPORTS)/metal_eco.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_REPORTS)/metal_eco.spef
}
read_sdc $::env(ECO_SDC)
note [format "after: worst setup %.1f ps, worst hold %.1f ps (flow mode, both corners, extracted)" \
    [worst_slack_of max] [worst_slack_of min]]

set used_pins {}
foreach label [dict keys $cell_of] {
    set cell [dict get $cell_of $label]
    foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend used_pins [get_pins "[$cell getName]/[[$iterm getMTerm] getName]"]
        }
    }
}
if {[llength $used_pins]} {
    note [format "paths into the used spares: worst setup %.1f ps, hold %.1f ps" \
        [worst $used_pins max] [worst $used_pins min]]
    report_checks -path_delay max -through $used_pins -group_path_count 3 -format full_clock_expanded \
        -fields {slew cap fanout} > $::env(ECO_REPORTS)/metal_eco_paths.rpt
    report_checks -path_delay min -through $used_pins -group_path_count 3 -format full_clock_expanded \
        -fields {slew cap fanout} >> $::env(ECO_REPORTS)/metal_eco_paths.rpt
}

# Window of the used spares for the picture
set x0 [[$block getCoreArea] xMax]
set y0 [[$block getCoreArea] yMax]
set x1 0
set y1 0
foreach label [dict keys $cell_of] {
    set box [[dict get $cell_of $label] getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
}
if {[dict size $cell_of]} {
    set margin [expr {5 * $dbu}]
    note "window [um [expr {$x0 - $margin}]] [um [expr {$y0 - $margin}]] [um [expr {$x1 + $margin}]] [um [expr {$y1 + $margin}]] um"
}
close $report
