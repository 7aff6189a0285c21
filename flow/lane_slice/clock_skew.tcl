# ============================================================================
# clock_skew.tcl : planned clock offsets of lane_slice
# ============================================================================

# The tree builds these offsets as real skew and then drops the latencies.

# SRAM clock pins ahead of the register tree, for the read paths
set_clock_latency -0.30 [get_pins -of_objects [get_cells -filter "is_memory" *] -filter "name == A_CLK"]

# Lane input flops on the first branch of the lane tree, so that the
# 0.8 ns minimum input delay needs few hold buffers
set_clock_latency -0.35 [get_pins -of_objects [get_cells u_elastic_buffer.data_q*] -filter "name == CLK"]
