# ============================================================================
# eco_slew_vt.tcl : slew pins whose driver has no larger size
# ============================================================================
# Sourced by flow/coquimbo_vce/eco_after_repair.tcl in the top's ECO
# session, ahead of the slew rounds of flow/common/eco.tcl, which size a
# slew pin's buffer or inverter driver up within its own threshold voltage.
#
# A ring input on the west edge crosses u_lane0 to its first buffer in the
# channel east of it (142 um), since the top places no cell over a
# partition. In R46 that net, driven by a BUFx24_ASAP7_75t_R, the largest
# RVT buffer, read 320.24 ps at place5414/A against the 320 ps limit after
# both ECO passes; repair_design found the pin but, timing the routed nets
# without wires (EST-0027), changed nothing. The same size in LVT drives the
# wire with less resistance and read 317.2 ps in a session on R46's final
# database and extraction.
#
# Here each slew pin whose driver is a buffer or an inverter of the largest
# size of its RVT family gets that driver in LVT, a threshold voltage that
# the top already uses (ASAP7_USE_VT). The cell keeps its place and pins, so
# the net keeps its extracted parasitics. Drivers that have a larger RVT
# size are left to the stage's slew rounds.

proc eco_vt_slew_pins {} {
    with_output_to_variable text { report_check_types -max_slew -violators }
    set found {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
            lappend found $pin
        }
    }
    return $found
}

proc eco_vt_drive {name} {
    set whole 0
    set part ""
    regexp {x([0-9]+)(p([0-9]+))?f?_} $name -> whole - part
    return [expr {$whole + ($part eq "" ? 0 : double("0.$part"))}]
}

set eco_vt_swapped 0
foreach pin_name [eco_vt_slew_pins] {
    set net [get_nets -of_objects [get_pins $pin_name]]
    foreach driver [get_pins -of_objects $net -filter "direction == output"] {
        set inst   [get_cells -of_objects $driver]
        set master [get_name [get_lib_cells -of_objects $inst]]
        if {![regexp {^(BUF|INV)x[0-9p]+f?_ASAP7_75t_R$} $master -> kind]} continue
        set drive [eco_vt_drive $master]
        set larger 0
        foreach cell [get_lib_cells */${kind}x*_ASAP7_75t_R] {
            if {![get_property $cell dont_use] && [eco_vt_drive [get_name $cell]] > $drive} {
                set larger 1
            }
        }
        if {$larger} continue
        set faster [lindex [get_lib_cells */[regsub {_R$} $master _L]] 0]
        if {$faster eq "" || [get_property $faster dont_use]} {
            utl::report "eco slew vt: [get_full_name $inst] ($master) has no LVT twin and is left"
            continue
        }
        replace_cell $inst $faster
        utl::report "eco slew vt: [get_full_name $inst] $master to [get_name $faster] for $pin_name"
        incr eco_vt_swapped
    }
}
utl::report "eco slew vt: $eco_vt_swapped drivers to LVT"
