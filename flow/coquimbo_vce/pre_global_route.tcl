# ============================================================================
# pre_global_route.tcl : hold repair settings at global route
# ============================================================================

# The repair after the tree left every hold path with its margin. At global
# route the margin drops to 2 ps, so that estimate noise of a few ps does not
# buy a chain of buffers on each lane input.
set ::env(HOLD_SLACK_MARGIN) 2

# The hold buffers HB1 to HB4 stay usable here too. The stage bars every
# xp cell again after this hook, so the other xp cells are named one by one.
set barred {}
foreach cell [get_lib_cells *xp*_ASAP7_75t_*] {
    set name [get_name $cell]
    if {![string match HB* $name] && $name ni $barred} {
        lappend barred $name
    }
}
set ::env(DONT_USE_CELLS) [concat [lsearch -all -inline -not -exact $::env(DONT_USE_CELLS) *xp*_ASAP7*] $barred]
utl::report "pre_global_route: hold margin 2 ps, [llength $barred] xp cells barred by name"
