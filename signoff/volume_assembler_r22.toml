# ============================================================================
# volume_assembler_r22.toml : sign-off of release 2.2's block
# ============================================================================

include = ["signoff/volume_assembler_r22.limits.toml"]

design  = "designs/volume_assembler_r22.json"

# the kit's decks on a die of 5.6 mm2 run close to their stock time-outs
patience = 2

[files]
synth = "build/r22/volume_assembler/synth/volume_assembler.v"
def   = "build/r22/volume_assembler/6_final.def"
gds   = "build/r22/volume_assembler/6_final.gds"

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
reason = "asserted asynchronously, released through reset_sync in each domain; core_rst_n also reaches the register port's acknowledge check through its own reset_sync on cfg_clk"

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

# The workload's sustained phase, between its two plane-count reads
# (acknowledge of the first at 696.207 us, request of the second at
# 849.545 us), 2 us inside each end. Each partition counts at its own run's
# power over the same window.
[power]
from_ns = 699000
to_ns   = 847000

# Release 2.0's power goals: each at least 30% below release 1.1 over the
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
lef    = "build/r22/lane_slice/views/lane_slice.lef"
gds    = "build/r22/lane_slice/6_final.gds"
report = "build/r22/signoff/lane_slice/report.json"
# the func view in func and the shift view in scan shift, at each corner
lib    = { slow_1p08V_125C = "build/r22/lane_slice/views/lane_slice_slow.lib", typ_1p20V_25C = "build/r22/lane_slice/views/lane_slice_typ.lib", fast_1p32V_m40C = "build/r22/lane_slice/views/lane_slice_fast.lib", shift_slow = "build/r22/lane_slice/views/lane_slice_shift_slow.lib", shift_typ = "build/r22/lane_slice/views/lane_slice_shift_typ.lib", shift_fast = "build/r22/lane_slice/views/lane_slice_shift_fast.lib" }
