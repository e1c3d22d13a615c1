# ============================================================================
# bad_block_sdc_untied_pin.sed : partition pin held at 1 against its tie
# ============================================================================
$a\
set_case_analysis 1 [get_pins {u_lane2/rd_data[1]}]
