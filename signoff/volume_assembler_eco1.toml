# ============================================================================
# volume_assembler_eco1.toml : sign-off of the block after functional ECO 1
# ============================================================================

include = "signoff/volume_assembler_eco1.limits.toml"
design  = "designs/volume_assembler_eco1.json"

# the kit's decks on a die of 5.6 mm2 run close to their stock time-outs
patience = 2

[files]
synth = "build/volume_assembler_eco1/synth/volume_assembler.v"
def   = "build/volume_assembler_eco1/6_final.def"
gds   = "build/volume_assembler_eco1/6_final.gds"

# ----------------------------------------------------------------------------
# The ECO against release 1.0's final layout
# ----------------------------------------------------------------------------

# Every start cell stays where it was, and pins, outline and clock tree are
# kept. The patch takes fill cells where its cells go, its new register is a
# sink of an existing clock leaf, and the cells that drove only the replaced
# register inputs are removed (build/volume_assembler_eco1/eco.log names them).
[frozen]
start  = "build/volume_assembler/6_final.def"
keep   = ["pins", "outline", "clock_tree", "placement"]
except = ["u_feature_accumulator.previous_lossy$_DFFE_PP0P_",
          "_42244_", "_42245_", "_42248_", "_42249_", "_42250_", "_42252_", "_44488_", "_44489_", "_44491_",
          "_44792_", "_45091_", "_45385_", "_45694_", "_45997_", "_46294_", "_46597_", "_46905_", "_47197_",
          "_47491_", "_47779_", "fanout6016", "hold12491", "hold12551", "rebuffer9151"]
reason = "functional ECO 1 of release 1.1: the new lossy register joins a clock leaf, and the cells that drove only replaced register inputs drive nothing"

# ECO bounds. The patch adds 33 cells, and the router rewires about 150
# nets: its own, those whose pins changed, and neighbours it moves. Slack
# stays within 0.05 ns of release 1.0's run va-19: the worst of every mode
# and corner, and each mode at slow and fast.
[[goal]]
figure = "cells_added"
max    = 40

[[goal]]
figure = "nets_rerouted"
max    = 200

[[goal]]
figure = "setup_slack_ns"
min    = 0.145

[[goal]]
figure = "hold_slack_ns"
min    = 0.091

[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min    = 0.145

[[goal]]
figure = "setup_slack_func_fast_1p32V_m40C_ns"
min    = 1.617

[[goal]]
figure = "setup_slack_shift_slow_1p08V_125C_ns"
min    = 16.158

[[goal]]
figure = "setup_slack_shift_fast_1p32V_m40C_ns"
min    = 18.285

[[goal]]
figure = "hold_slack_func_slow_1p08V_125C_ns"
min    = 0.363

[[goal]]
figure = "hold_slack_func_fast_1p32V_m40C_ns"
min    = 0.091

[[goal]]
figure = "hold_slack_shift_slow_1p08V_125C_ns"
min    = 0.363

[[goal]]
figure = "hold_slack_shift_fast_1p32V_m40C_ns"
min    = 0.091

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/volume_assembler_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/volume_assembler_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

# hardened partition, placed four times
[[macro]]
name = "lane_slice"
lef  = "build/lane_slice/views/lane_slice.lef"
gds  = "build/lane_slice/6_final.gds"
lib  = { slow = "build/lane_slice/views/lane_slice_slow.lib", typical = "build/lane_slice/views/lane_slice_typ.lib", fast = "build/lane_slice/views/lane_slice_fast.lib" }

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
