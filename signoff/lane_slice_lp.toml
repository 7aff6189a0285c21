# ============================================================================
# lane_slice_lp.toml : sign-off of the clock-gated partition while imaging
# ============================================================================

include = ["signoff/lane_slice_lp.limits.toml", "signoff/lane_slice_lp.common.toml"]

# ----------------------------------------------------------------------------
# Power while imaging
# ----------------------------------------------------------------------------

# The workload's sustained phase, between its two plane-count reads
# (acknowledge of the first at 696.207 us, request of the second at
# 849.545 us), 2 us inside each end
[power]
from_ns = 699000
to_ns   = 847000

# Power goals of the revision: each at least 30% below release 1.1's
# partition over the same window (26.42 mW, lane_slice_window.toml)
[[goal]]
figure = "power_mw"
max    = 18.49
