# ============================================================================
# lane_slice_r22.toml : sign-off of release 2.2's partition
# ============================================================================

include = ["signoff/lane_slice_r22.limits.toml"]

design  = "designs/lane_slice_r22.json"

[files]
synth = "build/r22/lane_slice/synth/lane_slice.v"
def   = "build/r22/lane_slice/6_final.def"
gds   = "build/r22/lane_slice/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/lane_slice_r22_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lane_slice_r22_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# in the top's testbench, which the partition is tested in
[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

# ----------------------------------------------------------------------------
# Port budgets of the partition
# ----------------------------------------------------------------------------

[timing]
max_slew_ns = 1.0
max_fanout  = 8

# The block's lane budget plus 0.1 ns of top-level wire from the west pins
[[timing.port]]
name     = ["lane_data*"]
modes    = ["func"]
input_ns = [0.8, 3.6]
against  = "pin"

# In scan shift the lane inputs feed flops on core_clk
[[timing.port]]
name      = ["lane_data*"]
modes     = ["shift"]
input_pct = [0.0, 65.0]

# In scan shift the tester drives the raw resets on core_clk
[[timing.port]]
name      = ["core_rst_n", "lane_rst_n"]
modes     = ["shift"]
input_pct = [0.0, 65.0]

# Registered on both sides; the top takes 65% of the period
[[timing.port]]
name       = ["align_*", "run_*", "reg_*", "lane_enabled", "scan_in*", "scan_out*"]
input_pct  = [0.0, 65.0]
output_pct = [0.0, 65.0]

# every port: a mid-size buffer drives it, 10 fF loads it
[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 10

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_elastic_buffer.write_gray*", "u_elastic_buffer.lane_held", "u_elastic_buffer.locked",
          "u_elastic_buffer.overflow_toggle", "u_elastic_buffer.framing_toggle"]
reason = "Gray write pointer, lock state and event toggles into core_clk through sync_bits"

[[crossing]]
scheme = "synchroniser"
from   = ["u_elastic_buffer.read_gray*", "u_elastic_buffer.core_active", "u_elastic_buffer.enable_core"]
reason = "Gray read pointer, read-side state and lane enable into lane_clk through sync_bits"

[[crossing]]
scheme = "qualified"
from   = ["u_elastic_buffer.entries*"]
reason = "an entry is read only behind the synchronised write pointer, which passes it after the write"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "lane_rst_n"]
modes  = ["func"]
reason = "asserted asynchronously, but lane_rst_n into core_clk only at an edge through u_lane_reset_sync, and released through reset_sync in each domain"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added by the layout flow after synthesis"

[[allow]]
what   = "latch"
names  = ["*scan_lockup_*"]
reason = "lockup latches where a chain changes clock tree"

# ----------------------------------------------------------------------------
# Power while imaging
# ----------------------------------------------------------------------------

# The workload's sustained phase, between its two plane-count reads, 2 us
# inside each end, as in release 2.0
[power]
from_ns = 699000
to_ns   = 847000

# Release 2.0's goal: at least 30% below release 1.1's partition over the
# same window (26.42 mW, lane_slice_window.toml)
[[goal]]
figure = "power_mw"
max    = 18.49
