# ============================================================================
# lane_slice_window.toml : release 1.1 partition power while imaging
# ============================================================================

# Release 1.1's partition as signed off, with power taken over the workload's
# sustained phase only. It is the baseline of release 2.0's power goals.
include = "signoff/lane_slice.toml"

# Between the two plane-count reads of the workload run (acknowledge of the
# first at 696.207 us, request of the second at 849.545 us), 2 us inside each
[power]
from_ns = 699000
to_ns   = 847000
