# ============================================================================
# readback_virtual_core_clock.sed : core_clk of a hand-off SDC without its
# port, so that the registers of the core clock are unclocked beside the
# spare flops
# ============================================================================
s/^\(create_clock -name core_clk -period [0-9.]*\) \[get_ports {core_clk}\]$/\1/
