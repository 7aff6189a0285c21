# lane_slice_r22: the partition of release 2.2, placed four times

kind = "block"
kit  = "ihp-sg13g2"

# twice the planned 14,000 cells
cells = 28000

[limits]
# half of the block's 3% static drop
ir_drop_pct = 1.5

[timing]
# Gray pointers and other crossings, launch to capture
max_delay_ns = 6.0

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
name           = ["lane_clk"]
modes          = ["func"]
period_ns      = 9.998
uncertainty_ns = [0.05, 0.30]

# the outline of release 1.0, so the revision drops into the same place:
# die 1080.00 x 725.76 um
[[goal]]
figure = "die_area_um2"
max    = 783821

[[goal]]
figure = "die_width_um"
min    = 1079.99
max    = 1080.01

[[goal]]
figure = "die_height_um"
min    = 725.75
max    = 725.77

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"
