# volume_assembler_r22: the block of release 2.2, with four lane_slice placements

kind = "block"
kit  = "ihp-sg13g2"

# twice the planned 16,000 cells of the top's own logic
cells = 32000

[limits]
# half of the block's 3% static drop
ir_drop_pct = 1.5

[timing]
# Gray pointers and other crossings, launch to capture
max_delay_ns = 6.0

# clocks

[[timing.clock]]
name           = ["core_clk"]
modes          = ["func"]
period_ns      = 7.518
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = ["core_clk"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = ["lane_clk0", "lane_clk1", "lane_clk2", "lane_clk3"]
modes          = ["func"]
period_ns      = 9.998
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name           = ["cfg_clk"]
modes          = ["func"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.0]

# lane inputs, referenced to each lane clock at its pin

[[timing.port]]
name     = ["lane_data0*", "lane_data1*", "lane_data2*", "lane_data3*"]
modes    = ["func"]
input_ns = [0.8, 3.5]
against  = "pin"

# AXI4-Stream to the host DMA

[[timing.port]]
name      = ["m_axis_tdata*", "m_axis_tvalid", "m_axis_tlast"]
modes     = ["func"]
output_ns = [0.0, 3.4]

[[timing.port]]
name     = ["m_axis_tready"]
modes    = ["func"]
input_ns = [0.0, 3.4]

# register port

[[timing.port]]
name     = ["cfg_req", "cfg_write", "cfg_addr*", "cfg_wdata*"]
modes    = ["func"]
input_ns = [0.0, 18.0]

[[timing.port]]
name      = ["cfg_ack", "cfg_rdata*"]
modes     = ["func"]
output_ns = [0.0, 18.0]

# throughput of the sustained workload

# A lane line is at least 197 words, so the most the lanes can offer is
# 1024 pixels per 262.1 core cycles (3.907); the workload runs within 1.5% of it.
[[goal]]
figure = "bench_pixels_per_cycle"
min    = 3.85

[[goal]]
figure = "bench_runs_per_cycle"
min    = 0.95

# the outline of release 1.0, so the revision drops into the same place:
# die 1861.44 x 3008.88 um
[[goal]]
figure = "die_area_um2"
max    = 5600850

[[goal]]
figure = "die_width_um"
min    = 1861.43
max    = 1861.45

[[goal]]
figure = "die_height_um"
min    = 3008.87
max    = 3008.89

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"
