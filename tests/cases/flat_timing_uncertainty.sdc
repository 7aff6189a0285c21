# ============================================================================
# flat_timing_uncertainty.sdc : functional constraints with a setup miss
# ============================================================================

source constraints/volume_assembler_func.sdc

# half the period as setup uncertainty, so that core_clk paths must fail
set_clock_uncertainty -setup 3.8 [get_clocks core_clk]
