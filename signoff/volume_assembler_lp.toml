# ============================================================================
# volume_assembler_lp.toml : sign-off of the clock-gated block while imaging
# ============================================================================

include = ["signoff/volume_assembler_lp.limits.toml", "signoff/volume_assembler_lp.common.toml"]

# ----------------------------------------------------------------------------
# Power while imaging
# ----------------------------------------------------------------------------

# The workload's sustained phase, between its two plane-count reads
# (acknowledge of the first at 696.207 us, request of the second at
# 849.545 us), 2 us inside each end. Each partition counts at its own run's
# power over the same window.
[power]
from_ns = 699000
to_ns   = 847000

# Power goals of the revision: each at least 30% below release 1.1 over the
# same window (volume_assembler_eco1_window.toml): the block with its
# partitions 156.16 mW, the top's own logic 49.46 mW
[[goal]]
figure = "power_mw"
max    = 109.30

[[goal]]
figure = "own_power_mw"
value  = "power_mw - macro_power_mw"
max    = 34.62

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------

# hardened partition, placed four times
[[macro]]
name   = "lane_slice"
lef    = "build/lp/lane_slice/views/lane_slice.lef"
gds    = "build/lp/lane_slice/6_final.gds"
report = "build/lp/signoff/lane_slice/report.json"
# the func view in func and the shift view in scan shift, at each corner
lib    = { slow_1p08V_125C = "build/lp/lane_slice/views/lane_slice_slow.lib", typ_1p20V_25C = "build/lp/lane_slice/views/lane_slice_typ.lib", fast_1p32V_m40C = "build/lp/lane_slice/views/lane_slice_fast.lib", shift_slow = "build/lp/lane_slice/views/lane_slice_shift_slow.lib", shift_typ = "build/lp/lane_slice/views/lane_slice_shift_typ.lib", shift_fast = "build/lp/lane_slice/views/lane_slice_shift_fast.lib" }
