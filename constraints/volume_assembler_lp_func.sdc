# ============================================================================
# volume_assembler_lp_func.sdc : clock-gated block, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk  -period 7.518 [get_ports core_clk]
create_clock -name lane_clk0 -period 9.998 [get_ports lane_clk0]
create_clock -name lane_clk1 -period 9.998 [get_ports lane_clk1]
create_clock -name lane_clk2 -period 9.998 [get_ports lane_clk2]
create_clock -name lane_clk3 -period 9.998 [get_ports lane_clk3]
create_clock -name cfg_clk   -period 40.0  [get_ports cfg_clk]

set lane_clocks [get_clocks {lane_clk0 lane_clk1 lane_clk2 lane_clk3}]

set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -setup 0.30 $lane_clocks
set_clock_uncertainty -setup 1.0  [get_clocks cfg_clk]
set_clock_uncertainty -hold  0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode: the clock muxes pass lane_clkK and cfg_clk, the reset
# synchronisers are in use and every scan flop takes its functional input.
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
# West edge, lane inputs
# ----------------------------------------------------------------------------

# PHY clock-to-out, referenced to lane_clkK at the pin
foreach lane {0 1 2 3} {
    set_input_delay -clock lane_clk$lane -max 3.5 [get_ports lane_data$lane*]
    set_input_delay -clock lane_clk$lane -min 0.8 [get_ports lane_data$lane*]
}

# ----------------------------------------------------------------------------
# East edge, AXI4-Stream on core_clk
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set core_outside [at_mean_arrival core_clk]

set_output_delay {*}$core_outside -max 3.4 [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast}]
set_input_delay  {*}$core_outside -max 3.4 [get_ports m_axis_tready]
set_input_delay  {*}$core_outside -min 0.0 [get_ports m_axis_tready]

# ----------------------------------------------------------------------------
# North edge, register port on cfg_clk
# ----------------------------------------------------------------------------

set cfg_outside [at_mean_arrival cfg_clk]

set_input_delay  {*}$cfg_outside -max 18.0 [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set_input_delay  {*}$cfg_outside -min 0.0  [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set_output_delay {*}$cfg_outside -max 18.0 [get_ports {cfg_ack cfg_rdata*}]
set_output_delay {*}$cfg_outside -min 0.0  [get_ports {cfg_ack cfg_rdata*}]

# ----------------------------------------------------------------------------
# North edge, scan ports on core_clk
# ----------------------------------------------------------------------------

# the tester's side takes half the period
set scan_budget [expr {0.5 * 7.518}]

set_input_delay  {*}$core_outside -max $scan_budget [get_ports scan_in*]
set_input_delay  {*}$core_outside -min 0.0          [get_ports scan_in*]
set_output_delay {*}$core_outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0.0          [get_ports scan_out*]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# The partition views check core_rst_n and lane_rst_n as data against their
# clocks, so each reset takes a zero delay from its own clock to start its
# paths. The bound below then replaces that timing.
set_input_delay 0.0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0.0 -clock cfg_clk  [get_ports cfg_rst_n]
foreach lane {0 1 2 3} {
    set_input_delay 0.0 -clock lane_clk$lane [get_ports lane_rst_n$lane]
}

# Every reset is asserted asynchronously and released through reset_sync in
# its domain at each level: bound its wires like any crossing and leave out
# the removal side. The partitions keep 4.0 ns of the 6.0 ns for their own
# wires, so the wires to their reset pins get 2.0 ns here. In flat timing
# of the whole block those pins lie inside the path, and the 6.0 ns bound
# from the block pin holds alone.
set_max_delay 6.0 -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n lane_rst_n*}]
set_max_delay 2.0 -ignore_clock_latency -from [get_ports {core_rst_n lane_rst_n*}] \
    -to [get_pins {u_lane*/core_rst_n u_lane*/lane_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n lane_rst_n*}]

# ----------------------------------------------------------------------------
# Crossings between cfg_clk and core_clk
# ----------------------------------------------------------------------------

# The request and the acknowledge cross through sync_bits. Bound the wire
# to each first stage within the crossing limit and drop hold there.
set sync_first_stages [get_pins -of_objects [get_cells *.stage1*] -filter "direction == input && name == D"]
set_max_delay 6.0 -ignore_clock_latency -to $sync_first_stages
set_false_path -hold -to $sync_first_stages

# Address, write flag and write data are held on cfg_clk while the request
# is high, and core_clk copies them only after the synchronised request.
set held_request [get_cells {*.request_write* *.request_addr* *.request_wdata*}]
set_max_delay 6.0 -ignore_clock_latency -from $held_request -to [get_clocks core_clk]
set_false_path -hold -from $held_request -to [get_clocks core_clk]

# Read data is held on core_clk until the acknowledge, and cfg_clk copies it
# into read_capture only after the synchronised acknowledge.
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_cells *read_capture*]
set_false_path -hold -from [get_clocks core_clk] -to [get_cells *read_capture*]

# Scan chains change between cfg_clk and core_clk only at lockup latches.
# With scan_en held low those paths are idle crossings: bound and no hold.
set lockup_outputs [get_pins -quiet *scan_lockup_*/Q]
if {[llength $lockup_outputs]} {
    # lockup latch into the other clock's chain
    set_max_delay 6.0 -ignore_clock_latency -through $lockup_outputs
    set_false_path -hold -through $lockup_outputs
}
