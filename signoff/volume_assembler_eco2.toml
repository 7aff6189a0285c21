# ============================================================================
# volume_assembler_eco2.toml : sign-off of ECO 2 of the clock-gated top
# ============================================================================

include = ["signoff/volume_assembler_eco2.limits.toml"]

design   = "designs/volume_assembler_eco2.json"
patience = 2

[files]
synth = "build/lp/volume_assembler_eco2/synth/volume_assembler.v"
def   = "build/lp/volume_assembler_eco2/6_final.def"
gds   = "build/lp/volume_assembler_eco2/6_final.gds"

# ----------------------------------------------------------------------------
# The ECO against release 2.0's final top
# ----------------------------------------------------------------------------

[frozen]
start  = "build/lp/volume_assembler/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_run_arbiter.plane_left[0]$_DFF_PP0_", "u_run_arbiter.plane_left[1]$_DFF_PP0_",
          "u_run_arbiter.plane_left[2]$_DFF_PP0_", "u_run_arbiter.plane_left[3]$_DFF_PP0_"]
reason = "functional ECO 2 of release 2.1: new flops of the run arbiter join clock leaves"

# Bounds of the ECO: no cell of release 2.0 moved, resized or removed, and
# the cells and nets that the patch adds or routes again
[[goal]]
figure = "cells_added"
max    = 90

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 220

# Slack in each mode and corner within 0.05 ns of release 2.0 (run va2-17)
[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min    = 0.322

[[goal]]
figure = "setup_slack_func_typ_1p20V_25C_ns"
min    = 1.671

[[goal]]
figure = "setup_slack_func_fast_1p32V_m40C_ns"
min    = 1.730

[[goal]]
figure = "setup_slack_shift_shift_slow_ns"
min    = 12.780

[[goal]]
figure = "setup_slack_shift_shift_typ_ns"
min    = 15.598

[[goal]]
figure = "setup_slack_shift_shift_fast_ns"
min    = 17.174

[[goal]]
figure = "hold_slack_func_slow_1p08V_125C_ns"
min    = 0.215

[[goal]]
figure = "hold_slack_func_typ_1p20V_25C_ns"
min    = 0.130

[[goal]]
figure = "hold_slack_func_fast_1p32V_m40C_ns"
min    = 0.072

[[goal]]
figure = "hold_slack_shift_shift_slow_ns"
min    = 0.215

[[goal]]
figure = "hold_slack_shift_shift_typ_ns"
min    = 0.130

[[goal]]
figure = "hold_slack_shift_shift_fast_ns"
min    = 0.072


# ----------------------------------------------------------------------------
# Power while imaging
# ----------------------------------------------------------------------------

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
# Modes
# ----------------------------------------------------------------------------

# Each mode has corners of its own, so that the partition is timed by the
# Liberty view of the mode: the func views in func, and the shift views
# (scan_en and test_mode at 1, lane clocks held) in scan shift. A shift
# corner has the cell Liberty (the flow platform's copy, which sign-off's
# own corners read), the macros' views and the RC of its namesake.
[[mode]]
name    = "func"
sdc     = ["constraints/volume_assembler_lp_func.sdc"]
corners = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]

[[mode]]
name    = "shift"
sdc     = ["constraints/volume_assembler_lp_shift.sdc"]
corners = ["shift_slow", "shift_typ", "shift_fast"]

# ----------------------------------------------------------------------------
# Corners: the kit's three, and the same three again for scan shift
# ----------------------------------------------------------------------------

[[corner]]
name = "slow_1p08V_125C"

[[corner]]
name = "typ_1p20V_25C"

[[corner]]
name = "fast_1p32V_m40C"

[[corner]]
name = "shift_slow"
role = "slow"
rc   = "max"
lib  = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib"]

[[corner]]
name = "shift_typ"
role = "typical"
rc   = "nom"
lib  = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]

[[corner]]
name = "shift_fast"
role = "fast"
rc   = "min"
lib  = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"


# ----------------------------------------------------------------------------
# Ports the specification leaves open
# ----------------------------------------------------------------------------

[timing]
max_slew_ns = 1.0
max_fanout  = 8

# the tester takes half the period on either side
[[timing.port]]
name       = ["scan_in*", "scan_out*"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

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
from   = ["u_register_port.request", "u_register_file.core_ack"]
reason = "four-phase request and acknowledge through sync_bits"

[[crossing]]
scheme = "qualified"
from   = ["u_register_port.request_write", "u_register_port.request_addr*", "u_register_port.request_wdata*",
          "u_register_file.core_rdata*"]
reason = "held while the request or the acknowledge is high, and taken only after its synchroniser"

# Each partition takes the raw resets and releases them through its own
# reset_sync chains, which its own sign-off holds to the reset scheme.
[[crossing]]
scheme = "other"
from   = ["core_rst_n", "lane_rst_n*"]
to     = ["u_lane*.core_rst_n", "u_lane*.lane_rst_n"]
modes  = ["func"]
reason = "raw resets into the hardened partitions, synchronised inside them"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "cfg_rst_n"]
modes  = ["func"]
reason = "asserted asynchronously, released through reset_sync in each domain"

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
# Partition
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------

# hardened partition, placed four times
[[macro]]
name   = "lane_slice"
lef    = "build/lp/lane_slice/views/lane_slice.lef"
gds    = "build/lp/lane_slice/6_final.gds"
report = "build/lp/signoff/lane_slice/report.json"
# the func view in func and the shift view in scan shift, at each corner
lib    = { slow_1p08V_125C = "build/lp/lane_slice/views/lane_slice_slow.lib", typ_1p20V_25C = "build/lp/lane_slice/views/lane_slice_typ.lib", fast_1p32V_m40C = "build/lp/lane_slice/views/lane_slice_fast.lib", shift_slow = "build/lp/lane_slice/views/lane_slice_shift_slow.lib", shift_typ = "build/lp/lane_slice/views/lane_slice_shift_typ.lib", shift_fast = "build/lp/lane_slice/views/lane_slice_shift_fast.lib" }
