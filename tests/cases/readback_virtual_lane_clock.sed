# ============================================================================
# readback_virtual_lane_clock.sed : lane_clk of a hand-off SDC without its
# port, so that every register of the lane clock is unclocked
# ============================================================================
s/^\(create_clock -name lane_clk -period [0-9.]*\) \[get_ports {lane_clk}\]$/\1/
