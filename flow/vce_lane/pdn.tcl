# ============================================================================
# pdn.tcl : lane power grid on M1 to M5
# ============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells: rails on M1 and M2, straps on M5. The M5 straps are the
# partition's supply pins, which the top reaches from M6. Straps of 0.216 um
# every 2.7 um keep the static drop under the partition's 1%; at 0.12 um every
# 5.4 um the flow's own estimate read 2.6%.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe  -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe  -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe  -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 2.7 -offset 1.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Banks: the core's M5 straps cross them and drop onto their M4 rails. The
# vias that pdngen makes here land on the whole 0.096 um pin height, which
# M4.W.3 forbids; bank_vias.tcl (from POST_PDN_TCL) replaces each by a one-row via
# with 0.072 um landings.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeram7_128x64 \
    -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid banks -layers {M4 M5}
