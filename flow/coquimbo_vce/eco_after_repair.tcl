# ============================================================================
# eco_after_repair.tcl : the top's own steps after the ECO's hold repair
# ============================================================================
# Sourced by flow/common/eco.tcl (ECO_AFTER_REPAIR) in the ECO session of
# the top, with both corners, the SDC and the extracted parasitics loaded,
# before the stage's own slew rounds.

source [file join [file dirname [info script]] eco_budgets.tcl]
source [file join [file dirname [info script]] eco_slew_vt.tcl]
