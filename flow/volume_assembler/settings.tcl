# ============================================================================
# settings.tcl : volume_assembler sizes, macros and margins
# ============================================================================

set top_module    volume_assembler
set sram_masters  {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
                   RM_IHPSG13_2P_256x16_c2_bm_bist}
set block_masters {lane_slice}

# floorplan
set margin_x           4.8
set margin_y           7.56
set macro_halo         12.0
set partition_channel  20.0
set macro_gap          26.0
set stream_gap         90.0
set strip_utilization  0.50
set least_strip        150.0

# placement and routing
set signal_layers      Metal2-Metal5
set place_density      0.60

# scan: the top's own four chains
set scan_in_ports    {scan_in[16] scan_in[17] scan_in[18] scan_in[19]}
set scan_out_ports   {scan_out[16] scan_out[17] scan_out[18] scan_out[19]}
set scan_band_height 40.0
set scan_clock_port  core_clk

# clock tree and repair
set hold_margin      0.1
