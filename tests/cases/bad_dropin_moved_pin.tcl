# ============================================================================
# bad_dropin_moved_pin.tcl : block abstract copy with clk moved
# ============================================================================

# clk sits at the middle of the north edge. The copy moves it 0.864 um east,
# so the drop-in check must fail on it. Run with tclsh.
set shift 0.864
set in  [open $::env(CASE_LEF)]
set out [open $::env(CASE_OUT) w]
set inside 0
set moved 0
while {[gets $in line] >= 0} {
    if {[regexp {^\s*PIN clk$} $line]} {
        set inside 1
    } elseif {[regexp {^\s*END clk$} $line]} {
        set inside 0
    } elseif {$inside && [regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s*;.*)$} $line -> head x1 y1 x2 y2 tail]} {
        set line [format "%s%.3f %s %.3f %s%s" $head [expr {$x1 + $shift}] $y1 [expr {$x2 + $shift}] $y2 $tail]
        incr moved
    }
    puts $out $line
}
close $in
close $out
if {!$moved} {
    puts stderr "bad_dropin_moved_pin: no shape of clk in $::env(CASE_LEF)"
    exit 1
}
