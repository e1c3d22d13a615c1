# ============================================================================
# pre_cts.tcl : bank clocks off the tree, clock wire estimate
# ============================================================================

# The tree builder would put both banks on one macro branch, far from the
# flops' arrival. Their clock pins are taken off before the tree is built and
# each gets a buffer of its own afterwards (post_cts.tcl).
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    [$inst findITerm clk] disconnect
    puts "pre_cts: clock pin of [$inst getName] taken off the tree"
}

# The platform estimates clock wires at 51 ohm/um; the tree routes on M4 and M5.
set_wire_rc -clock -layer M4
