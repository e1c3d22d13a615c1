# ============================================================================
# pre_global_route.tcl : cell settings of the repair at global route
# ============================================================================

# Hold keeps the margin of the repair after the tree (config.mk): the full
# repair comes on the routed database.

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
utl::report "pre_global_route: [llength $barred] xp cells barred by name"
