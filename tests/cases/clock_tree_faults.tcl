# ============================================================================
# clock_tree_faults.tcl : slow lane clock mux and one slow core leaf
# ============================================================================

# the lane clock mux of u_lane2 twenty times slower: lane_clk2 insertion
# goes over 2.7 ns
set_timing_derate -late -cell_delay 20.0 [get_cells u_lane2/*lane_clock_mux*]

# the core_clk leaf buffer of one u_lane1 flop twelve times slower: skew
# across the block goes over 0.8 ns
set sink [lindex [get_pins u_lane1/u_run_extractor.*/CLK] 0]
set leaf [get_pins -of_objects [get_nets -of_objects $sink] -filter "direction == output"]
set_timing_derate -late -cell_delay 12.0 [get_cells -of_objects $leaf]
