# ============================================================================
# settings.tcl : volume_assembler sizes, macros and margins
# ============================================================================

set top_module    volume_assembler
set sram_masters  {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
                   RM_IHPSG13_2P_256x16_c2_bm_bist}
set block_masters {lane_slice}

# floorplan: outline fixed at RTL freeze
set die_width          1861.44
set die_height         3008.88
set margin_x           4.8
set margin_y           7.56

# Rows west of the partitions, 12 um wide inside the keep-out, hold the port
# buffers of the lane inputs next to their pins
set input_column       24.0

set macro_halo         12.0
set partition_channel  20.0
set trunk_channel      48.0
set column_channel     24.0
set macro_gap          26.0
set stream_gap         90.0
set least_strip        150.0

# The strip was sized at RTL freeze for its cells at 0.42 of the rows. With
# the placer's padding they then fill about 0.51, so a density of 0.60
# leaves the placer room to keep logic together, and the strip enough
# Metal2 and Metal4 tracks for its north-to-south wiring. At 0.50 the padded
# cells filled the rows to the density itself and spread evenly, and global
# routing overflowed.

# placement and routing
set signal_layers      Metal2-Metal5
set place_density      0.60

# The second placement also looks at global routes and gives cells room
# where they crowd. In front of the SRAM pin fields the labeler's logic
# otherwise left one or two gcell edges a track over.
set place_aims         -routability_driven

# scan: the top's own four chains
set scan_in_ports    {scan_in[16] scan_in[17] scan_in[18] scan_in[19]}
set scan_out_ports   {scan_out[16] scan_out[17] scan_out[18] scan_out[19]}
set scan_band_height 40.0
set scan_clock_port  core_clk

# clock tree and repair
set hold_margin      0.1

# The top's routed slack read 0.84 to 0.87 ns below its global-route estimate
# (+0.737 against -0.128 ns at commit a7b73bc, on the allocator's offer loop)
set route_setup_margin 0.9

