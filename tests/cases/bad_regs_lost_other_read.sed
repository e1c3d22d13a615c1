# ============================================================================
# bad_eco_regs_lost_other_read.sed : a read of any lane clears DROP_LOST
# ============================================================================
/if (drop_read\[lane\])/{
N
s/if (drop_read\[lane\])\(\n *drop_lost\)/if (drop_count_read)\1/
}
