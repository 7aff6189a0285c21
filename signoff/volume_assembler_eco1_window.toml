# ============================================================================
# volume_assembler_eco1_window.toml : release 1.1 block power while imaging
# ============================================================================

# Release 1.1's block as signed off, with power taken over the workload's
# sustained phase only, and each partition counted at the power of the same
# window. It is the baseline of release 2.0's power goals.
include = "signoff/volume_assembler_eco1.toml"

[[macro]]
name   = "lane_slice"
lef    = "build/lane_slice/views/lane_slice.lef"
gds    = "build/lane_slice/6_final.gds"
report = "build/signoff/lane_slice_window/report.json"
lib    = { slow = "build/lane_slice/views/lane_slice_slow.lib", typical = "build/lane_slice/views/lane_slice_typ.lib", fast = "build/lane_slice/views/lane_slice_fast.lib" }

[power]
from_ns = 699000
to_ns   = 847000
