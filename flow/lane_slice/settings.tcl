# ============================================================================
# settings.tcl : lane_slice sizes, macros and margins
# ============================================================================

set top_module    lane_slice
set sram_masters  {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set block_masters {}

# floorplan
# outline fixed at RTL freeze, sized then for 56% utilization
set die_width          1080.00
set die_height         725.76
set target_utilization 0.56
set margin_x           4.8
set margin_y           7.56
set macro_halo         12.0
set rail_channel       20.0

# placement and routing
set signal_layers      Metal2-Metal5
set place_density      0.64

# scan: four chains, in bands of this height
set scan_in_ports   {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}
set scan_out_ports  {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}
set scan_band_height 40.0
set scan_clock_port  core_clk

# clock tree and repair
set hold_margin      0.1
set setup_margin     0.15

# sinks reported apart from the rest of their clock
set clock_report_groups [list {lane_clk inputs} {u_elastic_buffer.data_q*/CLK}]
