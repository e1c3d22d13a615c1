# ============================================================================
# check_floorplan_moved_pin.tcl : placed lane copy with one pin moved
# ============================================================================

# rx_sample[5] belongs on the north edge. The copy puts it on the south edge,
# west of the readout pins, so check_floorplan must fail on it.
read_db $::env(CASE_ODB)

place_pin -pin_name {rx_sample[5]} -layer M5 -location {19.2 0.0} \
    -pin_size {0.024 0.240} -force_to_die_boundary

write_db $::env(CASE_OUT)
