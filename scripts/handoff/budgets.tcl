# ============================================================================
# budgets.tcl : measured clock latency and port budget slacks
# ============================================================================

source [file join [file dirname [info script]] session.tcl]

set step [handoff_setting HANDOFF_STEP]
if {$step ni {lane top table}} { error "budgets: unknown step $step" }

# ============================================================================
# Port groups of the budget sheet
# ============================================================================

set lane_groups {
    north_in  {rx_valid rx_sample[*] rx_symbol[*]}
    south_in  {rst_n cfg_enable rd_req rd_addr[*] est_release}
    south_out {rd_valid rd_data[*] est_done est_dropped}
    west_in   {scan_en scan_in[*]}
    east_out  {scan_out[*]}
}
set top_groups {
    lane_in    {rx*_valid rx*_sample[*] rx*_symbol[*]}
    stream_out {coef*_valid coef*_first coef*_last coef*_data[*]}
    stream_in  {coef*_ready}
    ring_in    {ring_in_valid ring_in_data[*] ring_rst_n}
    ring_out   {ring_out_valid ring_out_data[*]}
    scan_in    {scan_en scan_in[*]}
    scan_out   {scan_out[*]}
    other      {}
}
set group_labels {
    north_in   {``rx_valid``, ``rx_sample``, ``rx_symbol``}
    south_in   {``rst_n``, ``cfg_enable``, ``rd_req``, ``rd_addr``, ``est_release``}
    south_out  {``rd_valid``, ``rd_data``, ``est_done``, ``est_dropped``}
    west_in    {``scan_en``, ``scan_in``}
    east_out   {``scan_out``}
    lane_in    {``rxL_valid``, ``rxL_sample``, ``rxL_symbol``}
    stream_out {``coefL_valid``, ``coefL_first``, ``coefL_last``, ``coefL_data``}
    stream_in  {``coefL_ready``}
    ring_in    {``ring_in_valid``, ``ring_in_data``, ``ring_rst_n``}
    ring_out   {``ring_out_valid``, ``ring_out_data``}
    scan_in    {``scan_en``, ``scan_in``}
    scan_out   {``scan_out``}
    other      {every other port}
}
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}

proc figure {value} {
    if {![string is double -strict $value] || abs($value) > 1e20} { return none }
    return [format %.1f $value]
}

# Arrival plus or less a slack, none unless both are finite
proc shifted {arrival sign slack} {
    if {[figure $arrival] eq "none" || [figure $slack] eq "none"} { return none }
    return [figure [expr {$arrival + $sign * $slack}]]
}

# Clock arrival of the rising clk edge at a pin: early, late and midway, in ps
proc clock_arrival {pin} {
    set vertex [lindex [[sta::get_port_pin_error pin $pin] vertices] 0]
    set times {}
    foreach side {min max} {
        dict for {key time} [::clock_arrival::edges $vertex rise $side] {
            lassign $key clock - edge
            if {$clock eq "clk" && $edge eq "rise"} { lappend times [sta::time_sta_ui $time] }
        }
    }
    if {[llength $times] != 2} { error "budgets: no rising clk edge at [get_full_name $pin]" }
    lassign $times early late
    return [list $early $late [expr {($early + $late) / 2.0}]]
}

# A port or pin held by case analysis is timed by no path. The timer still
# gives it a slack property, which means nothing there.
proc constant {object} {
    return [expr {[sta::pin_sim_logic_value [sta::get_port_pin_error pin $object]] in {0 1}}]
}

# Worst of a list of {value name} pairs: the lowest figure, else none when
# a member is untimed, else constant
proc worst {pairs} {
    set timed [lsearch -all -inline -not -index 0 -regexp $pairs {^(none|constant)$}]
    if {[llength $timed]} { return [lindex [lsort -real -index 0 $timed] 0] }
    if {[lsearch -index 0 $pairs none] >= 0} { return {none -} }
    return {constant -}
}

# ============================================================================
# Table
# ============================================================================

if {$step eq "table"} {
    set figures {}
    foreach file [handoff_setting HANDOFF_FIGURES] {
        set in [open $file]
        while {[gets $in line] >= 0} {
            set fields [split $line \t]
            dict set figures {*}[lrange $fields 0 end-1] [lindex $fields end]
        }
        close $in
    }

    # One grid table: rows of cells, the first row the header
    proc grid {rows} {
        set widths [lrepeat [llength [lindex $rows 0]] 0]
        foreach row $rows {
            set widths [lmap cell $row width $widths { expr {max($width, [string length $cell])} }]
        }
        set rule  "+[join [lmap width $widths { string repeat - [expr {$width + 2}] }] +]+"
        set ruled "+[join [lmap width $widths { string repeat = [expr {$width + 2}] }] +]+"
        set lines [list $rule]
        foreach row $rows index [lsearch -all $rows *] {
            lappend lines "| [join [lmap cell $row width $widths { format %-*s $width $cell }] { | }] |"
            lappend lines [expr {$index == 0 ? $ruled : $rule}]
        }
        return [join $lines \n]
    }

    proc value {args} {
        if {![dict exists $::figures {*}$args]} { error "budgets: no figure for $args" }
        return [dict get $::figures {*}$args]
    }

    proc ps {value} {
        if {$value in {none constant}} {
            return [dict get {none untimed constant held} $value]
        }
        return "$value ps"
    }

    set corners [handoff_setting HANDOFF_CORNERS]
    set modes   [handoff_setting HANDOFF_MODES]
    set root    [handoff_setting HANDOFF_ROOT]
    set sources [lmap file [handoff_setting HANDOFF_SOURCES] { string map [list $root/ {}] $file }]
    set output  [handoff_setting HANDOFF_OUT]
    set out [open $output w]
    puts $out ".. [string repeat = 75]"
    puts $out "   [file tail $output] : measured clock latency and port budget slacks"
    puts $out "   [string repeat = 75]"
    puts $out ""
    puts $out ".. Generated by scripts/handoff/budgets.tcl (make handoff-budgets). Do not edit."
    puts $out ""
    set runs [handoff_setting HANDOFF_RUNS none]
    puts $out "The figures below are measured[expr {$runs eq "none" ? "" : " on runs $runs"}], from the final databases"
    puts $out ""
    foreach file $sources {
        puts $out "* ``$file``"
    }
    puts $out ""
    puts $out "with the extracted parasitics of sign-off, one corner a session. The top"
    puts $out "session times the partitions by the hand-off timing model of the same corner."
    puts $out ""

    # ------------------------------------------------------------------ clock
    puts $out "The clock arrival at each partition clock pin is counted from the block pin"
    puts $out "``clk`` with the SDC's driver on that pin, midway between early and late."
    puts $out "The port reference of each level is the mean clock arrival that its SDC"
    puts $out "counts the port budgets from. The partition's own session drives its"
    puts $out "``clk`` port through the SDC's driver, whose delay is also given."
    puts $out ""
    set rows [list [list Quantity Mode {*}$corners]]
    foreach lane $lanes {
        lappend rows [list "Block pin to ``$lane/clk``" func \
            {*}[lmap corner $corners { ps [value latency $lane func $corner mid] }]]
    }
    lappend rows [list "Spread over the four partition pins" func {*}[lmap corner $corners {
        set times [lmap lane $lanes { value latency $lane func $corner mid }]
        ps [format %.1f [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
    }]]
    foreach mode $modes {
        lappend rows [list "Port reference of ``vce_lane``, ``clk``" $mode \
            {*}[lmap corner $corners { ps [value reference vce_lane $mode $corner clk] }]]
        lappend rows [list "Delay of the SDC's driver on ``vce_lane`` ``clk``" $mode \
            {*}[lmap corner $corners { ps [value driver vce_lane $mode $corner clk] }]]
    }
    foreach mode $modes {
        foreach clock {clk ring_clk} {
            if {![dict exists $figures reference coquimbo_vce $mode [lindex $corners 0] $clock]} continue
            lappend rows [list "Port reference of ``coquimbo_vce``, ``$clock``" $mode \
                {*}[lmap corner $corners { ps [value reference coquimbo_vce $mode $corner $clock] }]]
        }
    }
    puts $out [grid $rows]
    puts $out ""

    # ---------------------------------------------------------- partition ports
    puts $out "The partition ports are given below by group, each as the worst setup and"
    puts $out "hold slack over the group and, outside, over the four placements. Inside is"
    puts $out "the partition's own session under its SDC. Outside is the top's path to or"
    puts $out "from the partition pin against the budget of the partition SDC, counted from"
    puts $out "the clock arrival at the partition pin plus the partition's reference less"
    puts $out "its driver delay. A negative outside slack means that the top path uses"
    puts $out "more than its budget and relies on the partition's side being faster than"
    puts $out "its budget. A port held by case analysis reads held, and a group without a"
    puts $out "timed path reads untimed. In the partition's own shift session the timer"
    puts $out "stops the clock at every clock gate whose test enable is held at 1, so the"
    puts $out "scan ports read untimed there."
    puts $out ""
    set rows [list [list Ports Mode Corner "Outside setup" "Outside hold" "Inside setup" "Inside hold"]]
    foreach {group patterns} $lane_groups {
        foreach mode $modes {
            foreach corner $corners {
                set row [list [dict get $group_labels $group] $mode $corner]
                foreach side {outside inside} {
                    lappend row [ps [value slack vce_lane $side $group $mode $corner setup]]
                    lappend row [ps [value slack vce_lane $side $group $mode $corner hold]]
                }
                lappend rows $row
            }
        }
    }
    puts $out [grid $rows]
    puts $out ""

    # ---------------------------------------------------------------- top ports
    puts $out "The top ports are given below by group, as the worst setup and hold slack"
    puts $out "inside the block under the top SDC. The outside of a top port is the chip's,"
    puts $out "so only its budget stands there."
    puts $out ""
    set rows [list [list Ports Mode {*}[concat {*}[lmap corner $corners { list "Setup, $corner" "Hold, $corner" }]]]]
    foreach {group patterns} $top_groups {
        foreach mode $modes {
            set row [list [dict get $group_labels $group] $mode]
            foreach corner $corners {
                lappend row [ps [value slack coquimbo_vce inside $group $mode $corner setup]]
                lappend row [ps [value slack coquimbo_vce inside $group $mode $corner hold]]
            }
            lappend rows $row
        }
    }
    puts $out [grid $rows]
    close $out
    puts "budgets: $output"
    exit 0
}

# ============================================================================
# Design as sign-off times it
# ============================================================================

set level  [expr {$step eq "lane" ? "vce_lane" : "coquimbo_vce"}]
set mode   [handoff_setting HANDOFF_MODE]
set corner [handoff_setting HANDOFF_CORNER]
set output [handoff_setting HANDOFF_OUT]

source [handoff_setting HANDOFF_PLATFORM]/liberty_suppressions.tcl
suppress_message STA 1010

handoff_read_libraries $corner
handoff_read_partition_model
handoff_read_db [handoff_setting HANDOFF_ODB]
set spef [handoff_setting HANDOFF_SPEF]
handoff_read_spef $spef

foreach name {SIGNOFF_MODE SDC_MODE} {
    set ::$name $mode
}
set ::clock_tree_built 1
set here [pwd]
cd [handoff_setting HANDOFF_ROOT]
source [handoff_setting HANDOFF_SDC]
cd $here
handoff_analysis
handoff_read_spef $spef

set out [open $output w]
proc emit {args} {
    puts $::out [join $args \t]
    puts [join $args "  "]
}

# ----------------------------------------------------------------------------
# Port reference
# ----------------------------------------------------------------------------
foreach clock [all_clocks] {
    set name [get_name $clock]
    lassign [::clock_arrival::measure $name] - registers
    emit reference $level $mode $corner $name [figure [mean_clock_arrival $name]]
    emit registers $level $mode $corner $name [dict size $registers]
}

# ----------------------------------------------------------------------------
# Inside: port slack under the level's own SDC
# ----------------------------------------------------------------------------
set groups [expr {$level eq "vce_lane" ? $lane_groups : $top_groups}]
set grouped {}
foreach {group patterns} $groups {
    set ports {}
    if {[llength $patterns]} {
        set ports [get_ports -quiet $patterns]
    } else {
        foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
            if {![dict exists $grouped [get_full_name $port]]} { lappend ports $port }
        }
    }
    if {![llength $ports]} { error "budgets: no port of $level in group $group" }
    set setup {}
    set hold  {}
    foreach port $ports {
        set name [get_full_name $port]
        dict set grouped $name $group
        if {[constant $port]} {
            lappend setup [list constant $name]
            lappend hold  [list constant $name]
            continue
        }
        lappend setup [list [figure [get_property $port slack_max]] $name]
        lappend hold  [list [figure [get_property $port slack_min]] $name]
    }
    lassign [worst $setup] setup_slack setup_port
    lassign [worst $hold] hold_slack hold_port
    emit slack $level inside $group $mode $corner setup $setup_slack
    emit slack $level inside $group $mode $corner hold $hold_slack
    emit port $level inside $group $mode $corner setup $setup_port
    emit port $level inside $group $mode $corner hold $hold_port
}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    if {![dict exists $grouped [get_full_name $port]]} {
        error "budgets: [get_full_name $port] is in no port group of $level"
    }
}

# ----------------------------------------------------------------------------
# Partition: budget and reference from the clock pin
# ----------------------------------------------------------------------------
# The clock starts at the clk port at time zero, and the delay of the SDC's
# driver, which the timer counts to the loads of the port net, shows first
# at those loads. In the block the top's tree drives the pin instead, so the
# partition's reference is also given less the earliest of them.
if {$level eq "vce_lane"} {
    emit budget vce_lane $mode $corner period [figure $::lane_period]
    emit budget vce_lane $mode $corner outside [figure $::lane_budget]
    set loads {}
    foreach load [get_fanout -from [get_ports clk] -flat -pin_levels 1] {
        if {[get_full_name $load] eq "clk"} continue
        lappend loads [lindex [clock_arrival $load] 2]
    }
    if {![llength $loads]} { error "budgets: clk reaches no load" }
    set driver [tcl::mathfunc::min {*}$loads]
    emit driver vce_lane $mode $corner clk [figure $driver]
    emit pin_reference vce_lane $mode $corner clk [figure [expr {[mean_clock_arrival clk] - $driver}]]
    close $out
    exit 0
}

# ============================================================================
# Top: partition clock pins and the outside of the partition ports
# ============================================================================

set lane_figures {}
set in [open [handoff_setting HANDOFF_LANE_FIGURES]]
while {[gets $in line] >= 0} {
    set fields [split $line \t]
    dict set lane_figures {*}[lrange $fields 0 end-1] [lindex $fields end]
}
close $in
set lane_reference [dict get $lane_figures pin_reference vce_lane $mode $corner clk]
set lane_period    [dict get $lane_figures budget vce_lane $mode $corner period]
set lane_outside   [dict get $lane_figures budget vce_lane $mode $corner outside]

# Clock arrival at each partition pin
foreach lane $lanes {
    lassign [clock_arrival [get_pins $lane/clk]] early late middle
    emit latency $lane $mode $corner early [figure $early]
    emit latency $lane $mode $corner late [figure $late]
    emit latency $lane $mode $corner mid [figure $middle]
    dict set pin_arrival $lane $middle
}

# Outside slack at every partition pin, against the reference of its
# placement. An input from the top must arrive within the budget after the
# reference and not before it. An output may arrive as late as the budget
# before the next reference and change at the reference itself, and the top
# must still capture it. Required times are the arrival and slack of the
# same edge, so they belong to the worst path through the pin.
foreach {group patterns} $lane_groups {
    set setup {}
    set hold  {}
    foreach lane $lanes {
        set reference [expr {[dict get $pin_arrival $lane] + $lane_reference}]
        foreach pin [get_pins -quiet [lmap pattern $patterns { string cat $lane/ $pattern }]] {
            set name [get_full_name $pin]
            if {[constant $pin]} {
                lappend setup [list constant $name]
                lappend hold  [list constant $name]
                continue
            }
            set late  {}
            set early {}
            foreach edge {rise fall} {
                set arrival_late  [get_property $pin arrival_max_$edge]
                set arrival_early [get_property $pin arrival_min_$edge]
                if {[get_property $pin direction] eq "input"} {
                    lappend late  [figure $arrival_late]
                    lappend early [figure $arrival_early]
                } else {
                    lappend late  [shifted $arrival_late 1 [get_property $pin slack_max_$edge]]
                    lappend early [shifted $arrival_early -1 [get_property $pin slack_min_$edge]]
                }
            }
            set late  [lsearch -all -inline -not $late none]
            set early [lsearch -all -inline -not $early none]
            if {![llength $late] || ![llength $early]} {
                lappend setup [list none $name]
                lappend hold  [list none $name]
            } elseif {[get_property $pin direction] eq "input"} {
                set latest   [tcl::mathfunc::max {*}$late]
                set earliest [tcl::mathfunc::min {*}$early]
                lappend setup [list [figure [expr {$reference + $lane_outside - $latest}]] $name]
                lappend hold  [list [figure [expr {$earliest - $reference}]] $name]
            } else {
                set required_late  [tcl::mathfunc::min {*}$late]
                set required_early [tcl::mathfunc::max {*}$early]
                lappend setup [list [figure [expr {$required_late - ($reference + $lane_period - $lane_outside)}]] $name]
                lappend hold  [list [figure [expr {$reference - $required_early}]] $name]
            }
        }
    }
    if {![llength $setup]} { error "budgets: no partition pin in group $group" }
    lassign [worst $setup] setup_slack setup_port
    lassign [worst $hold] hold_slack hold_port
    emit slack vce_lane outside $group $mode $corner setup $setup_slack
    emit slack vce_lane outside $group $mode $corner hold $hold_slack
    emit port vce_lane outside $group $mode $corner setup $setup_port
    emit port vce_lane outside $group $mode $corner hold $hold_port
}

close $out
