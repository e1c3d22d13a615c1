# ============================================================================
# placed_timing.tcl : setup and hold of a placed database by mode
# ============================================================================

# Environment: TIMING_ODB, TIMING_SDC, TIMING_LIBS (SS cell and macro Liberty
# files), TIMING_MODE (func or shift), TIMING_MODE_VAR (the SDC's mode
# variable). Parasitics are the placement estimate, clocks are ideal.

set mode_variable $::env(TIMING_MODE_VAR)
set ::env($mode_variable) $::env(TIMING_MODE)
set ::$mode_variable $::env(TIMING_MODE)

foreach library $::env(TIMING_LIBS) {
    read_liberty $library
}
read_db $::env(TIMING_ODB)
read_sdc $::env(TIMING_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# Summary
puts "mode $::env(TIMING_MODE)"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# Worst paths
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 1
