# ============================================================================
# exception_endpoints.tcl : endpoints that each top exception covers
# ============================================================================

# Run with openroad from the project root, one mode a session, on the top's
# final database with the partition views of the slow corner. Each path
# exception of the SDC is listed with the endpoints of the paths it matches,
# at the setup and hold side, so that a change in the count between two runs
# can be named endpoint by endpoint.
fconfigure stdout -buffering line

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "exception_endpoints: $name is not set" }
    return $::env($name)
}

set mode   [setting SIGNOFF_MODE]
set output [setting EXCEPTION_OUT]
set platform [setting EXCEPTION_PLATFORM]

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
source $platform/liberty_suppressions.tcl
set kit $platform/lib/NLDM
foreach group {INVBUF_%_SS_nldm_220122.lib.gz AO_%_SS_nldm_211120.lib.gz OA_%_SS_nldm_211120.lib.gz
               SEQ_%_SS_nldm_220123.lib SIMPLE_%_SS_nldm_211120.lib.gz} {
    foreach flavor {LVT RVT SLVT} {
        read_liberty $kit/asap7sc7p5t_[string map [list % $flavor] $group]
    }
}
read_liberty $kit/fakeram7_128x64.lib
read_liberty [setting EXCEPTION_LANE_LIB]
read_db [setting EXCEPTION_ODB]

# ----------------------------------------------------------------------------
# Constraints, with every path exception recorded as it is read
# ----------------------------------------------------------------------------
set exceptions {}
foreach command {set_false_path set_max_delay set_min_delay set_multicycle_path} {
    rename $command recorded_$command
    proc $command {args} [format {
        set frame [info frame -1]
        set line [expr {[dict exists $frame line] ? [dict get $frame line] : 0}]
        set text [expr {[dict exists $frame cmd] ? [dict get $frame cmd] : "%1$s $args"}]
        lappend ::exceptions [list %1$s $line $args $text]
        # OpenSTA reads its caller's command as a list, so the call is made
        # as one.
        return [uplevel 1 [linsert $args 0 recorded_%1$s]]
    } $command]
}
set ::clock_tree_built 1
source [setting EXCEPTION_SDC]
foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
}

# ----------------------------------------------------------------------------
# Endpoints of each exception
# ----------------------------------------------------------------------------
# An endpoint counts once for an exception, whichever side matches it. Bus
# bits are grouped under their register name in the summary.
set out [open $output w]
set total 0
foreach exception $exceptions {
    lassign $exception command line arguments text
    set filter {}
    for {set at 0} {$at < [llength $arguments]} {incr at} {
        set word [lindex $arguments $at]
        if {[regexp {^-(rise_|fall_)?(from|to|through)$} $word]} {
            lappend filter $word [lindex $arguments [incr at]]
        }
    }
    set ends {}
    if {[catch {find_timing_paths {*}$filter -path_delay min_max -group_path_count 1000000 \
                    -endpoint_path_count 1 -unique_paths_to_endpoint} paths]} {
        error "exception_endpoints: paths of line $line not found: $paths"
    }
    foreach path $paths {
        dict set ends [get_full_name [$path pin]] 1
    }
    set count [dict size $ends]
    incr total $count
    set groups {}
    foreach end [dict keys $ends] {
        regsub -all {\[\d+\]} $end {[*]} name
        dict incr groups $name
    }
    puts [format "exception line %3d  %4d endpoints  %s" $line $count $text]
    puts $out [format "%d\t%d\t%s" $line $count $text]
    foreach name [lsort [dict keys $groups]] {
        puts $out [format "\t\t%4d  %s" [dict get $groups $name] $name]
    }
}
puts "mode $mode: [llength $exceptions] path exceptions, $total endpoints"
puts $out "total\t$total"
close $out
