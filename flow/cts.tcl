# ============================================================================
# cts.tcl : clock trees, then setup and hold repair
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db $results/3_resize.odb
set_routing_layers -signal $signal_layers
load_constraints
estimate_parasitics -placement

# a revision's clock gates
if {[info exists ::env(VARIANT)]} {
    source $flow_dir/$::env(VARIANT)/clock_gates.tcl
}

# planned offsets of the level, if it has any
if {[file exists $flow_dir/$level/clock_skew.tcl]} {
    source $flow_dir/$level/clock_skew.tcl
}

# Trees of the kit's buffers. The cells' fan-out limit of eight binds the
# tree as well, so clusters at the leaves hold eight sinks at most. A level
# with a clock structure of its own builds it in its clock_tree.tcl.
if {[file exists $flow_dir/$level/clock_tree.tcl]} {
    source $flow_dir/$level/clock_tree.tcl
} else {
    clock_tree_synthesis -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_16 \
        -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
        -balance_levels {*}$::env(CTS_OPTIONS)
}

# a revision's repair of the built trees
if {[info exists ::env(VARIANT)] && [file exists $flow_dir/$::env(VARIANT)/clock_repair.tcl]} {
    source $flow_dir/$::env(VARIANT)/clock_repair.tcl
}
detailed_placement

# A revision's gate clock pins are early in the built tree; their asked
# latencies would override the tree's arrivals there
if {[info exists ::gate_clock_pins] && [llength $::gate_clock_pins]} {
    unset_clock_latency $::gate_clock_pins
}

# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again with the tree in place
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $flow_dir/rc.tcl
estimate_parasitics -placement

# The SRAMs need about a nanosecond of hold at their inputs
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

write_db  $results/4_cts.odb
write_def $results/4_cts.def
write_verilog $results/4_cts.v

estimate_parasitics -placement
source $flow_dir/report.tcl
report_stage 4_cts
report_clock_skew > $results/reports/4_cts_skew.rpt
foreach corner $corners {
    report_clock_latency -corner $corner >> $results/reports/4_cts_latency.rpt
}
