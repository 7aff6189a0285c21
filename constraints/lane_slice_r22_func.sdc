# ============================================================================
# lane_slice_r22_func.sdc : lane partition of release 2.2, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 7.518 [get_ports core_clk]
create_clock -name lane_clk -period 9.998 [get_ports lane_clk]

set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -setup 0.30 [get_clocks lane_clk]
set_clock_uncertainty -hold  0.05 [get_clocks {core_clk lane_clk}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode: the clock mux passes lane_clk, the reset synchronisers
# are in use and every scan flop takes its functional input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

set_max_transition 1.0 [current_design]
set_max_fanout     8   [current_design]

# Clock edges: a sink's own delay grows with the slew at its clock pin,
# beyond the arrival that the tree balances. At 0.24 ns that growth stays
# within 0.1 ns at the slow corner.
set_max_transition 0.24 -clock_path [all_clocks]

# ----------------------------------------------------------------------------
# Lane input, on lane_clk
# ----------------------------------------------------------------------------

# PHY clock-to-out against lane_clk at the block pin, 0.8 to 3.5 ns, and
# 0.1 ns more for the top's wire to the partition pin
set_input_delay -clock lane_clk -max 3.6 [get_ports lane_data*]
set_input_delay -clock lane_clk -min 0.8 [get_ports lane_data*]

# ----------------------------------------------------------------------------
# East ports, on core_clk
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# the top's registers and wires take 65% of the period
set core_outside [at_mean_arrival core_clk]
set core_budget  [expr {0.65 * 7.518}]

set core_inputs [get_ports {align_start align_flush run_ready reg_req reg_write reg_addr* reg_wdata* scan_in*}]
set_input_delay {*}$core_outside -max $core_budget $core_inputs
set_input_delay {*}$core_outside -min 0.0          $core_inputs

set core_outputs [get_ports {align_tag_valid align_tag[*] align_idle align_skew_error align_underflow
                             run_valid run_start* run_end* run_sum* run_last run_truncated run_partial
                             reg_ack reg_rdata* lane_enabled scan_out*}]
set_output_delay {*}$core_outside -max $core_budget $core_outputs
set_output_delay {*}$core_outside -min 0.0          $core_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# Both resets are asserted asynchronously and released through reset_sync
# in each domain. In this mode the raw ports reach only the synchronisers,
# so their wires are bounded like a crossing and the removal side is left
# out. The partition keeps 4.0 ns of the block's 6.0 ns, the top's wire to
# the pins the other 2.0 ns.
set_max_delay 4.0 -ignore_clock_latency -from [get_ports {core_rst_n lane_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n lane_rst_n}]

# lane_rst_n also feeds the data input of a core_clk synchroniser, which
# asserts the front end's reset at a core_clk edge. The pin is asynchronous:
# it takes an arrival only so that the bound above times that input too.
set_input_delay 0.0 -clock core_clk [get_ports lane_rst_n]

# ----------------------------------------------------------------------------
# Crossings between lane_clk and core_clk
# ----------------------------------------------------------------------------

# Every sync_bits first stage samples a signal of the other clock (Gray
# pointers, lane enable, lock state and event toggles). Bound the wire to
# it within the Gray-bus limit and drop hold, which has no meaning there.
set sync_first_stages [get_pins -of_objects [get_cells *.stage1*] -filter "direction == input && name == D"]
set_max_delay 6.0 -ignore_clock_latency -to $sync_first_stages
set_false_path -hold -to $sync_first_stages

# Elastic-buffer entries are written on lane_clk and read on core_clk only
# after the synchronised write pointer has passed them, so they are stable
# when read_entry takes them.
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks lane_clk] -to [get_cells *.read_entry*]
set_false_path -hold -from [get_clocks lane_clk] -to [get_cells *.read_entry*]

# Scan chains change between lane_clk and core_clk only at lockup latches.
# With scan_en held low those paths are idle crossings: bound and no hold.
set lockup_outputs [get_pins -quiet *scan_lockup_*/Q]
if {[llength $lockup_outputs]} {
    # lockup latch into the other clock's chain
    set_max_delay 6.0 -ignore_clock_latency -through $lockup_outputs
    set_false_path -hold -through $lockup_outputs
}
