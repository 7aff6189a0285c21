# ============================================================================
# clock_slew_limit.sdc : functional constraints with a clock-slew limit
# ============================================================================

source constraints/volume_assembler_func.sdc

# far below what the tree can reach, so that the check must fail
set_max_transition 0.05 -clock_path [all_clocks]
