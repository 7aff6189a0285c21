# ============================================================================
# global_route.tcl : global routes, timing repair and antennas
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/checks.tcl

read_db $results/4_cts.odb
set_routing_layers -signal $signal_layers

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $flow_dir/rc.tcl

# Lower layers lose more to pin access and the grid's vias
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Routing stops on overflow: a run that does not converge here would only
# fail later in detailed routing
global_route -verbose -congestion_report_file $results/reports/5_1_grt_congestion.rpt
estimate_parasitics -global_routing
report_wns
report_tns

# Repair on the global routes. Extraction after detailed routing reads some
# long nets slower than the global routes' estimate, so setup keeps the
# level's margin here and the routed design needs no repair to meet timing.
if {![info exists route_setup_margin]} {
    set route_setup_margin 0.0
}
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -hold -setup_margin $route_setup_margin -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# Antenna diodes on the global routes, with a margin for the detailed
# routes, which run longer than their guides
repair_antennas sg13g2_antennanp -ratio_margin 30
check_antennas -report_file $results/reports/5_1_grt_antennas.rpt
check_placement -verbose
check_supplies

write_db  $results/5_1_grt.odb
write_def $results/5_1_grt.def

source $flow_dir/report.tcl
report_stage 5_1_grt
