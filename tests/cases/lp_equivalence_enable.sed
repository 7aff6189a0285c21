# ============================================================================
# lp_equivalence_enable.sed : tag gate of lane_aligner opened by lane 0 alone
# ============================================================================

s/^\(    assign tag_open = \)align_tag_valid != 4'b0000 || !rst_n;$/\1align_tag_valid[0] || !rst_n;/
