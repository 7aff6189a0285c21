# ============================================================================
# lane_slice_r22_shift.sdc : lane partition of release 2.2, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# scan shift runs every flop from the core_clk pin at 25 MHz
create_clock -name core_clk -period 40.0 [get_ports core_clk]

set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan shift: the clock mux hands core_clk to the lane flops, the reset
# synchronisers pass the raw resets and every scan flop takes its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The tester holds the lane clock still while it shifts.
set_case_analysis 0 [get_ports lane_clk]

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
# Ports, on core_clk
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# the top's registers and wires take 65% of the period, as in func mode
set core_outside [at_mean_arrival core_clk]
set core_budget  [expr {0.65 * 40.0}]

set core_inputs [get_ports {lane_data* align_start align_flush run_ready reg_req reg_write reg_addr* reg_wdata* scan_in*}]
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

# With the synchronisers bypassed the raw resets reach every flop, and the
# tester drives them on the shift clock. They are timed for recovery and
# removal against core_clk like the other ports, with 65% of the period
# outside the partition.
set reset_ports [get_ports {core_rst_n lane_rst_n}]
set_input_delay {*}$core_outside -max $core_budget $reset_ports
set_input_delay {*}$core_outside -min 0.0          $reset_ports
