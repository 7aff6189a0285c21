# ============================================================================
# eco.tcl : repair of the last violations on the routed design
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/checks.tcl

# A second pass takes the design of the first in another mode, such as
# scan shift, whose raw resets and chains the functional constraints
# leave out
set input 5_2_route
set mode func
set mode_sdc $::env(SDC)
if {[info exists ::env(MODE_SDC)]} {
    set input 5_3_eco
    set mode $::env(MODE)
    set mode_sdc $::env(MODE_SDC)
}
read_db $results/$input.odb
set_routing_layers -signal $signal_layers

set ::clock_tree_built 1
read_sdc $mode_sdc
set_propagated_clock [all_clocks]
source $flow_dir/rc.tcl
read_spef $results/$input.spef

# edits of the level's own, such as cells on named paths
if {[file exists $flow_dir/$level/eco.tcl]} {
    source $flow_dir/$level/eco.tcl
}

# a revision's own edits
if {[info exists ::env(VARIANT)]} {
    source $flow_dir/$::env(VARIANT)/eco.tcl
}

# Sign-off extracts the slow corner with more capacitance than these
# rules, so slew and load keep a margin here
lassign [split $signal_layers -] bottom_layer top_layer
global_route -start_incremental
repair_design -slew_margin 15 -cap_margin 15
detailed_placement
global_route -end_incremental
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
extract_parasitics -ext_model_file $rcx_rules
write_spef $results/5_3_eco.spef
read_spef $results/5_3_eco.spef

# Repair rounds on extracted wires. Sign-off reads the slow corner with
# 1.12 times the capacitance of these rules, so the rounds count wires so.
if {![info exists setup_margin]} {
    set setup_margin 0.0
}
repair_routed_design $setup_margin $hold_margin $rcx_rules \
    [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer] 1.12

set markers [route_markers $results/reports/5_3_eco_drc.rpt]
set antennas [check_antennas -report_file $results/reports/5_3_eco_antennas.rpt]
set opens [wiring_faults]
puts "ECO ($mode): $markers rule markers, $antennas antenna violations, $opens wiring faults"

write_db  $results/5_3_eco.odb
write_def $results/5_3_eco.def

if {$markers > 0 || $opens > 0} {
    error "ECO: $markers rule markers and $opens wiring faults left"
}

extract_parasitics -ext_model_file $rcx_rules
write_spef $results/5_3_eco.spef
read_spef $results/5_3_eco.spef
source $flow_dir/report.tcl
report_stage 5_3_eco $mode
