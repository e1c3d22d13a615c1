# ============================================================================
# abstract.tcl : partition LEF or one corner's timing model
# ============================================================================

# Each view is written in a session of its own. With several corners loaded,
# every model would get the slow corner's clock-to-output and hide hold at
# the top. The SDC is read without port drivers, because the model would
# otherwise count the clock driver into every arc. The setup and hold
# values are written again with on-chip variation (below).
set results $::env(LANE_RESULTS)
set source  $::env(LANE_SOURCE)
set view    $::env(LANE_VIEW)
set views   $::env(LANE_VIEWS)
file mkdir $views

if {$view ne "lef"} {
    source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
    foreach library $::env(LANE_LIBS) {
        read_liberty $library
    }
}
read_db $results/$source.odb

if {$view eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $views/vce_lane.lef
    exit
}

# ============================================================================
# Timing model
# ============================================================================

if {[regexp {^[4-6]_} $source]} {
    set ::clock_tree_built 1
}
set ::env(SDC_PORT_DRIVERS) 0
read_sdc $::env(LANE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

if {[file exists $results/$source.spef]} {
    read_spef $results/$source.spef
} else {
    estimate_parasitics -placement
}

# The top adds the latency up to the partition pin itself
set_clock_latency -source 0 [all_clocks]

set model $views/vce_lane_$view.lib
write_timing_model -library_name vce_lane_$view -cell_name vce_lane $model

# write_timing_model writes nominal setup and hold values, to which the
# top's derates do not reach, so that a lane input read about 6 ps of hold
# better through this view than in flat timing. Each value is taken again
# with the derates of the SDC (scripts/timing_model.tcl).
source $::env(LANE_ROOT)/scripts/timing_model.tcl
sta::set_analysis_type_cmd on_chip_variation
set values [check_values_with_ocv]
set rewritten [rewrite_model $model $model vce_lane_$view $values {} {}]
puts "abstract: [dict size $values] inputs checked again with on-chip variation, $rewritten tables rewritten"
if {$rewritten == 0} {
    error "abstract: no setup or hold value of $model was rewritten"
}
