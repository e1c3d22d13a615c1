# ============================================================================
# bad_eco_spare_tied.tcl : ECO'd top copy with one used spare tied again
# ============================================================================

# Run with openroad. CASE_ODB is the ECO'd top, CASE_LIST its spare list and
# CASE_OUT the copy. The first listed gate goes back to its release 2.0 state,
# every input on its group's tie net and its output open, while the list
# still names it. Its name is written to CASE_OUT.spare.
read_db $::env(CASE_ODB)
set block [ord::get_db_block]

set chosen ""
set handle [open $::env(CASE_LIST)]
while {[gets $handle line] >= 0} {
    if {[string match "#*" $line]} continue
    lassign [split $line \t] spare master
    if {$spare ne "" && ![string match SDF* $master]} {
        set chosen $spare
        break
    }
}
close $handle
if {$chosen eq ""} {
    error "bad_eco_spare_tied: no gate in $::env(CASE_LIST)"
}
set inst [$block findInst $chosen]
set tie [$block findInst "[regsub {_[a-z0-9]+_\d+$} $chosen {}]_tie"]
if {$inst eq "NULL" || $tie eq "NULL"} {
    error "bad_eco_spare_tied: $chosen or its group tie is not in $::env(CASE_ODB)"
}
set tie_net [[$tie findITerm L] getNet]

# odb refuses to reconnect dont_touch cells and nets, so dont_touch is
# lifted around the change and put back as it was
set held {}
foreach object [list $inst $tie_net] {
    if {[$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend held $object
    }
}
foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net ne "NULL"} {
        if {[$net isDoNotTouch]} {
            $net setDoNotTouch 0
            lappend held $net
        }
        $iterm disconnect
    }
    if {[$iterm isInputSignal]} {
        $iterm connect $tie_net
    }
}
foreach object $held {
    $object setDoNotTouch 1
}

write_db $::env(CASE_OUT)
set channel [open $::env(CASE_OUT).spare w]
puts $channel $chosen
close $channel
puts "bad_eco_spare_tied: $chosen back on [$tie_net getName] with its output open"
