# ============================================================================
# layout_picture.tcl : small PNG of a placed or routed database
# ============================================================================

# Usage: openroad -no_init -gui -exit scripts/layout_picture.tcl
# with PICTURE_ODB, PICTURE_PNG and PICTURE_WIDTH (pixels) in the environment,
# and optionally PICTURE_AREA (x0 y0 x1 y1 in um) and PICTURE_HIGHLIGHT (a
# list of instance name patterns)

read_db $::env(PICTURE_ODB)

# Supply straps hide the cells, so only signal layers and instances are shown
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/*" visible true

set die [[ord::get_db_block] getDieArea]
set scale [ord::dbu_to_microns 1]
set area [list 0 0 [expr {[$die xMax] * $scale}] [expr {[$die yMax] * $scale}]]
if {[info exists ::env(PICTURE_AREA)] && $::env(PICTURE_AREA) ne ""} {
    set area $::env(PICTURE_AREA)
}
# A highlighted picture shows cells alone, so that the wires hide nothing
if {[info exists ::env(PICTURE_HIGHLIGHT)] && $::env(PICTURE_HIGHLIGHT) ne ""} {
    gui::set_display_controls "Nets/*" visible false
    foreach pattern $::env(PICTURE_HIGHLIGHT) {
        select -type Inst -name $pattern -highlight 0
    }
}
save_image -area $area -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
