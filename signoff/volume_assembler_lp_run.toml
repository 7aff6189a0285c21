# ============================================================================
# volume_assembler_lp_run.toml : power of the clock-gated block over the whole workload
# ============================================================================

# The same set-up as volume_assembler_lp.toml, with power over the whole workload run
# beside the window that sign-off judges
include = ["signoff/volume_assembler_lp.limits.toml", "signoff/volume_assembler_lp.common.toml"]
name    = "volume_assembler_lp_run"

# each partition at the power of its own whole run
[[macro]]
name   = "lane_slice"
lef    = "build/lp/lane_slice/views/lane_slice.lef"
gds    = "build/lp/lane_slice/6_final.gds"
report = "build/lp/signoff/lane_slice_run/report.json"
# the func view in func and the shift view in scan shift, at each corner
lib    = { slow_1p08V_125C = "build/lp/lane_slice/views/lane_slice_slow.lib", typ_1p20V_25C = "build/lp/lane_slice/views/lane_slice_typ.lib", fast_1p32V_m40C = "build/lp/lane_slice/views/lane_slice_fast.lib", shift_slow = "build/lp/lane_slice/views/lane_slice_shift_slow.lib", shift_typ = "build/lp/lane_slice/views/lane_slice_shift_typ.lib", shift_fast = "build/lp/lane_slice/views/lane_slice_shift_fast.lib" }
