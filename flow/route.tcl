# ============================================================================
# route.tcl : detailed routing
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/checks.tcl

read_db $results/5_1_grt.odb
set_routing_layers -signal $signal_layers

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $flow_dir/rc.tcl

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $results/reports/5_2_route_drc.rpt -verbose 1

# The run stops on what the router could not mend, since a later stage
# would only carry it to sign-off
set markers [route_markers $results/reports/5_2_route_check.rpt]
set antennas [check_antennas -report_file $results/reports/5_2_route_antennas.rpt]
set opens [wiring_faults]
puts "ROUTE: $markers rule markers, $antennas antenna violations, $opens wiring faults"

write_db  $results/5_2_route.odb
write_def $results/5_2_route.def

if {$markers > 0 || $opens > 0} {
    error "ROUTE: $markers rule markers and $opens wiring faults left"
}

extract_parasitics -ext_model_file $rcx_rules
write_spef $results/5_2_route.spef
read_spef $results/5_2_route.spef
source $flow_dir/report.tcl
report_stage 5_2_route
