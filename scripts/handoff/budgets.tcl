# ============================================================================
# budgets.tcl : partition port budgets and clock latency, both sides
# ============================================================================

source [file join [file dirname [info script]] session.tcl]

set step [handoff_setting HANDOFF_STEP]
if {$step ni {lane top table}} { error "budgets: unknown step $step" }

# ============================================================================
# Port groups of the budget sheet
# ============================================================================

# Partition groups carry the names of the partition SDC
set lane_groups {
    rx       {rx_valid rx_sample[*] rx_symbol[*]}
    control  {rst_n cfg_enable rd_req rd_addr[*] est_release}
    readout  {rd_valid rd_data[*] est_done est_dropped}
    scan_in  {scan_en scan_in[*]}
    scan_out {scan_out[*]}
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
set lane_labels {
    rx       {``rx_valid``, ``rx_sample``, ``rx_symbol``}
    control  {``rst_n``, ``cfg_enable``, ``rd_req``, ``rd_addr``, ``est_release``}
    readout  {``rd_valid``, ``rd_data``, ``est_done``, ``est_dropped``}
    scan_in  {``scan_en``, ``scan_in``}
    scan_out {``scan_out``}
}
set top_labels {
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

# Where the budget sheet lets a partition port read other than a figure.
# scan_en (of group scan_in) is held by case analysis in both sign-off
# modes, and scan_out has the SDC's false path in func, which also leaves
# its outside unjudged.
set lane_held     {scan_en scan_in}
set lane_excepted {scan_out func}

proc figure {value} {
    if {![string is double -strict $value] || abs($value) > 1e20} { return none }
    return [format %.1f $value]
}

# Arrival plus or less a slack, none unless both are finite
proc shifted {arrival sign slack} {
    if {[figure $arrival] eq "none" || [figure $slack] eq "none"} { return none }
    return [figure [expr {$arrival + $sign * $slack}]]
}

# Worst of a list of {value name} pairs: the lowest figure, else none when
# a member is untimed, else excepted when a member has a false path, else
# constant
proc worst {pairs} {
    if {![llength $pairs]} { return {none -} }
    set timed [lsearch -all -inline -not -index 0 -regexp $pairs {^(none|constant|excepted)$}]
    if {[llength $timed]} { return [lindex [lsort -real -index 0 $timed] 0] }
    foreach kind {none excepted} {
        if {[lsearch -index 0 $pairs $kind] >= 0} { return [list $kind -] }
    }
    return {constant -}
}

# Members of a list of {value name} pairs that read untimed
proc untimed {pairs} {
    return [llength [lsearch -all -index 0 $pairs none]]
}

# ============================================================================
# Table and verdict
# ============================================================================

if {$step eq "table"} {
    set figures {}
    foreach file [handoff_setting HANDOFF_FIGURES] {
        set in [open $file]
        while {[gets $in line] >= 0} {
            if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
            set fields [split $line \t]
            if {[llength $fields] < 2} { error "budgets: $file: unparsed line '$line'" }
            dict set figures {*}[lrange $fields 0 end-1] [lindex $fields end]
        }
        close $in
    }

    proc value {args} {
        if {![dict exists $::figures {*}$args]} { error "budgets: no figure for $args" }
        return [dict get $::figures {*}$args]
    }

    proc optional {args} {
        if {![dict exists $::figures {*}$args]} { return "" }
        return [dict get $::figures {*}$args]
    }

    proc ps {value} {
        if {$value in {none constant excepted}} {
            return [dict get {none untimed constant held excepted excepted} $value]
        }
        return "$value ps"
    }

    set corners   [handoff_setting HANDOFF_CORNERS]
    set modes     [handoff_setting HANDOFF_MODES]
    set tolerance [handoff_setting HANDOFF_LATENCY_TOLERANCE]

    # ------------------------------------------------------------------------
    # Verdict
    # ------------------------------------------------------------------------
    set misses {}
    set missed_groups {}
    proc miss {item detail {group ""}} {
        lappend ::misses "$item: $detail"
        if {$group ne ""} { dict incr ::missed_groups $group }
        handoff_miss $item $detail
    }

    # Clock latency at the partition pins, equal within the tolerance
    foreach mode $modes {
        foreach corner $corners {
            set times {}
            foreach lane $lanes {
                set time [value latency $lane $mode $corner mid]
                if {$time eq "none"} {
                    miss latency "no rising clk edge at $lane/clk, $mode $corner"
                    continue
                }
                lappend times [list $time $lane]
            }
            if {[llength $times] != [llength $lanes]} continue
            set times [lsort -real -index 0 $times]
            lassign [lindex $times 0] earliest first
            lassign [lindex $times end] latest last
            set spread [format %.1f [expr {$latest - $earliest}]]
            if {$spread > $tolerance} {
                miss latency "$mode $corner, $last/clk at $latest ps is $spread ps after $first/clk at $earliest ps, tolerance $tolerance ps"
            } else {
                handoff_pass latency "$mode $corner, $earliest to $latest ps over the four placements"
            }
        }
    }

    # Both sides of every group. A side passes with a figure of 0 ps or
    # more, or with excepted where the sheet gives the SDC's false path. It
    # fails when untimed, or held where every port of the group is held.
    set judged {}
    set tied   {}
    set partly {}
    foreach {group patterns} $lane_groups {
        foreach mode $modes {
            set excepted [expr {[dict exists $lane_excepted $group] && $mode in [dict get $lane_excepted $group]}]
            foreach corner $corners {
                foreach check {setup hold} {
                    set inside [value slack vce_lane inside $group $mode $corner $check]
                    foreach side {inside outside} {
                        set slack [value slack vce_lane $side $group $mode $corner $check]
                        set where "$side $group $mode $corner $check"
                        if {$side eq "outside" && $inside eq "excepted" && $excepted} {
                            dict set judged $side $group $mode $corner $check 0
                            continue
                        }
                        dict set judged $side $group $mode $corner $check 1
                        switch -- $slack {
                            excepted {
                                if {!$excepted} { miss excepted "$where has a false path that the budget sheet does not give" $group }
                            }
                            constant {
                                miss held "$where, every port of the group is held by case analysis" $group
                            }
                            none {
                                miss untimed "$where reads no timed path" $group
                            }
                            default {
                                if {![string is double -strict $slack]} {
                                    miss figures "$where reads '$slack'" $group
                                } elseif {$slack < 0} {
                                    miss slack "$where $slack ps at [value port vce_lane $side $group $mode $corner $check]" $group
                                }
                            }
                        }
                        set count [optional untimed vce_lane $side $group $mode $corner $check]
                        if {[string is double -strict $slack] && [string is integer -strict $count] && $count > 0} {
                            dict lappend partly "$side $group" $count
                        }
                    }
                }
                foreach side {inside outside} {
                    foreach port [optional held vce_lane $side $group $mode $corner] {
                        if {![dict exists $lane_held $port]} {
                            miss held "$side $group $mode $corner, $port is held by case analysis" $group
                        }
                    }
                }
                foreach port [optional tied vce_lane inside $group $mode $corner] {
                    dict set tied $port $group
                }
            }
        }
    }

    # One line a group that met its budgets: its worst judged figures
    foreach {group patterns} $lane_groups {
        if {[dict exists $missed_groups $group]} continue
        set parts {}
        foreach side {outside inside} {
            foreach check {setup hold} {
                set values {}
                foreach mode $modes {
                    foreach corner $corners {
                        set slack [value slack vce_lane $side $group $mode $corner $check]
                        if {[dict get $judged $side $group $mode $corner $check] && [string is double -strict $slack]} {
                            lappend values $slack
                        }
                    }
                }
                if {[llength $values]} {
                    lappend parts "$side $check [tcl::mathfunc::min {*}$values] ps"
                }
            }
        }
        handoff_pass $group "worst [join $parts {, }]"
    }

    # Ports held where the sheet expects it
    dict for {port group} $lane_held {
        set places {}
        foreach mode $modes {
            foreach side {inside outside} {
                foreach corner $corners {
                    if {$port in [optional held vce_lane $side $group $mode $corner]} {
                        lappend places $mode
                    }
                }
            }
        }
        if {[llength [lsort -unique $places]]} {
            handoff_pass held "$port in [join [lsort -unique $places] { and }], bound in the flow only"
        }
    }

    # A group with a figure may still hold ports that no path times
    dict for {where counts} $partly {
        puts "note untimed: $where, up to [tcl::mathfunc::max {*}$counts] ports read no timed path beside the group's figure"
    }

    # Outputs driven by tie cells carry no budget
    if {[dict size $tied]} {
        puts "note tied: [join [lsort -dictionary [dict keys $tied]] {, }] driven by tie cells, timed by no path"
    }

    # The constant of shift on the scan flops in the partition's session
    foreach corner $corners {
        if {"shift" ni $modes} break
        set count [value enables vce_lane shift $corner]
        if {![string is integer -strict $count] || $count == 0} {
            miss enables "shift $corner, the partition session held no scan flop SE pin, so its clock gates stop the clock"
        }
    }

    # ------------------------------------------------------------------------
    # Table
    # ------------------------------------------------------------------------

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

    set root    [handoff_setting HANDOFF_ROOT]
    set sources [lmap file [handoff_setting HANDOFF_SOURCES] { string map [list $root/ {}] $file }]
    set output  [handoff_setting HANDOFF_OUT]
    set out [open $output w]
    puts $out ".. [string repeat = 75]"
    puts $out "   [file tail $output] : measured clock latency and port budget slacks"
    puts $out "   [string repeat = 75]"
    puts $out ""
    puts $out ".. Generated by scripts/handoff/budgets.tcl (make check-budgets). Do not edit."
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
    foreach mode $modes {
        foreach lane $lanes {
            lappend rows [list "Block pin to ``$lane/clk``" $mode \
                {*}[lmap corner $corners { ps [value latency $lane $mode $corner mid] }]]
        }
        lappend rows [list "Spread over the four partition pins" $mode {*}[lmap corner $corners {
            set times [lsearch -all -inline -not [lmap lane $lanes { value latency $lane $mode $corner mid }] none]
            if {[llength $times] != [llength $lanes]} { ps none } else {
                ps [format %.1f [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
            }
        }]]
    }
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
    puts $out "The latency at the four partition pins must be equal within $tolerance ps in"
    puts $out "each mode and at each corner."
    puts $out ""

    # ---------------------------------------------------------- partition budgets
    puts $out "The budgets that the partition's sessions read from its SDC, as the input"
    puts $out "and output delays on each port of the group, are given below."
    puts $out ""
    set rows [list [list Ports Mode "Outside, max" "Outside, min"]]
    foreach {group patterns} $lane_groups {
        foreach mode $modes {
            set corner [lindex $corners 0]
            lappend rows [list [dict get $lane_labels $group] $mode \
                [ps [value budget vce_lane $group $mode $corner max]] [ps [value budget vce_lane $group $mode $corner min]]]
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
    puts $out "its driver delay. A group without a timed path reads untimed, and one whose"
    puts $out "every port has a false path reads excepted. ``scan_en`` is held by case"
    puts $out "analysis in both modes, so the ``scan_in`` figures are those of ``scan_in``"
    puts $out "alone, and the budget of ``scan_en`` binds in the flow only. ``scan_out`` has"
    puts $out "a false path in func, so its outside is not judged in func either. In the"
    puts $out "shift sessions of both levels the constant on ``scan_en`` is moved from the"
    puts $out "port to the SE pins of the scan flops, so that the clock gates pass the clock."
    puts $out ""
    set rows [list [list Ports Mode Corner "Outside setup" "Outside hold" "Inside setup" "Inside hold"]]
    foreach {group patterns} $lane_groups {
        foreach mode $modes {
            foreach corner $corners {
                set row [list [dict get $lane_labels $group] $mode $corner]
                foreach side {outside inside} {
                    foreach check {setup hold} {
                        set cell [ps [value slack vce_lane $side $group $mode $corner $check]]
                        if {![dict get $judged $side $group $mode $corner $check]} { append cell ", not judged" }
                        lappend row $cell
                    }
                }
                lappend rows $row
            }
        }
    }
    puts $out [grid $rows]
    puts $out ""
    if {[dict size $tied]} {
        puts $out "The outputs [join [lmap port [lsort -dictionary [dict keys $tied]] { string cat ``$port`` }] {, }]"
        puts $out "are driven by tie cells, so no path times them and no budget applies."
        puts $out ""
    }
    if {[llength $misses]} {
        puts $out "These figures miss the budget sheet as follows."
        puts $out ""
        foreach line $misses {
            puts $out "* $line"
        }
    } else {
        puts $out "Every figure above meets the budget sheet."
    }
    puts $out ""

    # ---------------------------------------------------------------- top ports
    puts $out "The top ports are given below by group, as the worst setup and hold slack"
    puts $out "inside the block under the top SDC. The outside of a top port is the chip's,"
    puts $out "so only its budget stands there."
    puts $out ""
    set rows [list [list Ports Mode {*}[concat {*}[lmap corner $corners { list "Setup, $corner" "Hold, $corner" }]]]]
    foreach {group patterns} $top_groups {
        foreach mode $modes {
            set row [list [dict get $top_labels $group] $mode]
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
    handoff_finish budgets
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

# The figures reach their file only when the session ends well, so that
# make never takes a broken session's file for a result.
set out [open $output.part w]
proc emit {args} {
    puts $::out [join $args \t]
    puts [join $args "  "]
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The port delays, case analysis and false paths are noted as the SDC sets
# them, so that the budgets are those that the session sees.
set port_delays    {}
set held_ports     {}
set excepted_ports {}

# Port names among SDC objects, which are lists of ports or pins or patterns
proc sdc_ports {objects} {
    set names {}
    foreach object $objects {
        if {[regexp {^_[0-9a-f]+_p_(\w+)$} $object -> type]} {
            if {$type eq "Port"} { lappend names [get_full_name $object] }
        } else {
            foreach port [get_ports -quiet $object] { lappend names [get_full_name $port] }
        }
    }
    return $names
}

# Only the partition's delays are budgets of the sheet
proc note_delay {words} {
    if {$::level ne "vce_lane"} return
    set sides {}
    set values {}
    for {set index 0} {$index < [llength $words]} {incr index} {
        set word [lindex $words $index]
        if {[string is double -strict $word]} {
            lappend values $word
            continue
        }
        switch -- $word {
            -clock - -reference_pin { incr index }
            -max - -min { lappend sides [string range $word 1 end] }
            -network_latency_included - -source_latency_included {}
            -rise - -fall - -clock_fall - -add_delay {
                error "budgets: a port delay with $word, which the budget read does not follow"
            }
            default { lappend values $word }
        }
    }
    if {![llength $sides]} { set sides {max min} }
    lassign $values delay objects
    foreach name [sdc_ports $objects] {
        foreach side $sides { dict set ::port_delays $name $side $delay }
    }
}

proc note_false_path {words} {
    set sides {setup hold}
    if {"-setup" in $words} { set sides setup }
    if {"-hold" in $words}  { set sides hold }
    for {set index 0} {$index < [llength $words]} {incr index} {
        set word [lindex $words $index]
        switch -glob -- $word {
            -comment { incr index }
            -*from - -*to - -*through {
                incr index
                foreach name [sdc_ports [lindex $words $index]] {
                    foreach side $sides { dict set ::excepted_ports $name $side 1 }
                }
            }
        }
    }
}

# OpenSTA stops the rising edge at an ICG whose SE is held at 1, so in a
# shift session every register behind a clock gate would be unclocked and
# the scan and lane ports behind them untimed, at both levels. The constant
# on scan_en is therefore moved from the port to the scan flops' SE pins as
# the SDC sets it, before the SDC measures its reference, so that the gates
# pass the clock and every chain is still held in shift.
set gates_pass    [expr {$mode eq "shift"}]
set scan_enables  {}

proc note_case {value objects} {
    set kept {}
    foreach object $objects {
        set names [sdc_ports [list $object]]
        foreach name $names { dict set ::held_ports $name $value }
        if {$::gates_pass && $value eq "1" && $names eq "scan_en"} {
            set ::scan_enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name=~SDFH*"] -filter "name==SE"]
            if {![llength $::scan_enables]} { error "budgets: no scan flop SE pin for the constant of scan_en" }
            lappend kept {*}$::scan_enables
            puts "note shift: scan_en held at 1 on [llength $::scan_enables] scan flop SE pins instead of at the port"
            continue
        }
        lappend kept $object
    }
    return $kept
}

# The wrappers call through linsert, because the timer reads the command of
# each frame as a list to name the SDC line in its warnings.
foreach command {set_input_delay set_output_delay set_case_analysis set_false_path} {
    rename $command sdc_$command
}
proc set_input_delay {args} {
    note_delay $args
    uplevel 1 [linsert $args 0 sdc_set_input_delay]
}
proc set_output_delay {args} {
    note_delay $args
    uplevel 1 [linsert $args 0 sdc_set_output_delay]
}
proc set_false_path {args} {
    note_false_path $args
    uplevel 1 [linsert $args 0 sdc_set_false_path]
}
proc set_case_analysis {value objects} {
    set objects [note_case $value $objects]
    if {[llength $objects]} { uplevel 1 [list sdc_set_case_analysis $value $objects] }
}

foreach name {SIGNOFF_MODE SDC_MODE} {
    set ::$name $mode
}
set ::clock_tree_built 1
set here [pwd]
cd [handoff_setting HANDOFF_ROOT]
set status [catch {source [handoff_setting HANDOFF_SDC]} message options]
cd $here
foreach command {set_input_delay set_output_delay set_case_analysis set_false_path} {
    rename $command {}
    rename sdc_$command $command
}
if {$status} { return -options $options $message }
handoff_analysis
handoff_read_spef $spef

if {$gates_pass} {
    emit enables vce_lane $mode $corner [llength $scan_enables]
}

# A port or pin at a constant is timed by no path, though the timer still
# gives it a slack property. It is held where the SDC's case analysis sets
# it (the constant of a port that the SDC held may sit on the SE pins), and
# tied where the netlist drives a partition output from a tie cell. A pin
# of a partition placement is counted as held.
proc constant {object} {
    if {[sta::object_type $object] eq "Port" && [dict exists $::held_ports [get_full_name $object]]} { return held }
    set pin [sta::get_port_pin_error pin $object]
    if {[sta::pin_sim_logic_value $pin] ni {0 1}} { return "" }
    if {[sta::object_type $object] eq "Port" && [sta::pin_case_logic_value $pin] ni {0 1}} { return tied }
    return held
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
    if {[llength $times] != 2} { return {none none none} }
    lassign $times early late
    return [list $early $late [expr {($early + $late) / 2.0}]]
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
    set held  {}
    set tied  {}
    foreach port $ports {
        set name [get_full_name $port]
        dict set grouped $name $group
        switch -- [constant $port] {
            held {
                lappend setup [list constant $name]
                lappend hold  [list constant $name]
                lappend held $name
                continue
            }
            tied {
                lappend tied $name
                continue
            }
        }
        foreach check {setup hold} side {max min} {
            set slack [figure [get_property $port slack_$side]]
            if {$slack eq "none" && [dict exists $excepted_ports $name $check]} { set slack excepted }
            lappend $check [list $slack $name]
        }
    }
    foreach check {setup hold} {
        lassign [worst [set $check]] slack port
        emit slack $level inside $group $mode $corner $check $slack
        emit port $level inside $group $mode $corner $check $port
        emit untimed $level inside $group $mode $corner $check [untimed [set $check]]
    }
    emit held $level inside $group $mode $corner $held
    emit tied $level inside $group $mode $corner $tied
}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    if {![dict exists $grouped [get_full_name $port]]} {
        error "budgets: [get_full_name $port] is in no port group of $level"
    }
}

# ----------------------------------------------------------------------------
# Partition: budgets and reference from the clock pin
# ----------------------------------------------------------------------------
# The clock starts at the clk port at time zero, and the delay of the SDC's
# driver, which the timer counts to the loads of the port net, shows first
# at those loads. In the block the top's tree drives the pin instead, so the
# partition's reference is also given less the earliest of them.
if {$level eq "vce_lane"} {
    emit budget vce_lane $mode $corner period [figure $::lane_period]
    dict for {name delays} $port_delays {
        dict for {side delay} $delays {
            emit delay vce_lane $mode $corner $name $side [figure $delay]
        }
    }

    # Budget of each group as one figure, or the range over its ports
    foreach {group patterns} $lane_groups {
        foreach side {max min} {
            set values {}
            foreach port [get_ports $patterns] {
                set name [get_full_name $port]
                if {![dict exists $port_delays $name $side]} {
                    error "budgets: $name has no $side delay in the SDC"
                }
                lappend values [dict get $port_delays $name $side]
            }
            set values [lsort -real -unique $values]
            set budget [figure [lindex $values 0]]
            if {[llength $values] > 1} { set budget "$budget to [figure [lindex $values end]]" }
            emit budget vce_lane $group $mode $corner $side $budget
        }
    }

    set loads {}
    foreach load [get_fanout -from [get_ports clk] -flat -pin_levels 1] {
        if {[get_full_name $load] eq "clk"} continue
        set time [lindex [clock_arrival $load] 2]
        if {$time ne "none"} { lappend loads $time }
    }
    if {![llength $loads]} { error "budgets: clk reaches no load" }
    set driver [tcl::mathfunc::min {*}$loads]
    emit driver vce_lane $mode $corner clk [figure $driver]
    emit pin_reference vce_lane $mode $corner clk [figure [expr {[mean_clock_arrival clk] - $driver}]]
    close $out
    file rename -force $output.part $output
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

# Partition outputs driven by tie cells, which no path times
set lane_tied {}
dict for {group modes} [dict get $lane_figures tied vce_lane inside] {
    lappend lane_tied {*}[dict get $modes $mode $corner]
}

# Budget of a partition port as its session read it, none if it had none
proc lane_delay {port side} {
    if {![dict exists $::lane_figures delay vce_lane $::mode $::corner $port $side]} { return none }
    return [dict get $::lane_figures delay vce_lane $::mode $::corner $port $side]
}

# Clock arrival at each partition pin
foreach lane $lanes {
    lassign [clock_arrival [get_pins $lane/clk]] early late middle
    emit latency $lane $mode $corner early [figure $early]
    emit latency $lane $mode $corner late [figure $late]
    emit latency $lane $mode $corner mid [figure $middle]
    dict set pin_arrival $lane $middle
}

# Outside slack at every partition pin, against the reference of its
# placement and the budgets of its port. An input from the top must arrive
# within the max budget after the reference and not before the min budget.
# An output may arrive as late as the max budget before the next reference
# and change as early as the min budget before the reference itself, and
# the top must still capture it. Required times are the arrival and slack
# of the same edge, so they belong to the worst path through the pin.
foreach {group patterns} $lane_groups {
    set setup {}
    set hold  {}
    set held  {}
    foreach lane $lanes {
        if {[dict get $pin_arrival $lane] eq "none"} {
            set reference none
        } else {
            set reference [expr {[dict get $pin_arrival $lane] + $lane_reference}]
        }
        foreach pin [get_pins -quiet [lmap pattern $patterns { string cat $lane/ $pattern }]] {
            set name [get_full_name $pin]
            set port [string range $name [string length $lane/] end]
            if {$port in $lane_tied} continue
            if {[constant $pin] ne ""} {
                lappend setup [list constant $name]
                lappend hold  [list constant $name]
                lappend held $port
                continue
            }
            set maximum [lane_delay $port max]
            set minimum [lane_delay $port min]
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
            if {"none" in [list $reference $maximum $minimum] || ![llength $late] || ![llength $early]} {
                lappend setup [list none $name]
                lappend hold  [list none $name]
            } elseif {[get_property $pin direction] eq "input"} {
                set latest   [tcl::mathfunc::max {*}$late]
                set earliest [tcl::mathfunc::min {*}$early]
                lappend setup [list [figure [expr {$reference + $maximum - $latest}]] $name]
                lappend hold  [list [figure [expr {$earliest - ($reference + $minimum)}]] $name]
            } else {
                set required_late  [tcl::mathfunc::min {*}$late]
                set required_early [tcl::mathfunc::max {*}$early]
                lappend setup [list [figure [expr {$required_late - ($reference + $lane_period - $maximum)}]] $name]
                lappend hold  [list [figure [expr {($reference - $minimum) - $required_early}]] $name]
            }
        }
    }
    if {![llength $setup]} { error "budgets: no partition pin in group $group" }
    foreach check {setup hold} {
        lassign [worst [set $check]] slack port
        emit slack vce_lane outside $group $mode $corner $check $slack
        emit port vce_lane outside $group $mode $corner $check $port
        emit untimed vce_lane outside $group $mode $corner $check [untimed [set $check]]
    }
    emit held vce_lane outside $group $mode $corner [lsort -unique $held]
}

close $out
file rename -force $output.part $output
