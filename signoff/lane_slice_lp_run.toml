# ============================================================================
# lane_slice_lp_run.toml : power of the clock-gated partition over the whole workload
# ============================================================================

# The same set-up as lane_slice_lp.toml, with power over the whole workload run
# beside the window that sign-off judges
include = ["signoff/lane_slice_lp.limits.toml", "signoff/lane_slice_lp.common.toml"]
name    = "lane_slice_lp_run"
