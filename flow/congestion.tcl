# ============================================================================
# congestion.tcl : global routing estimate of the placed design
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db $results/3_resize.odb
load_constraints

# Lower layers lose more to pin access and the grid's vias
set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

global_route -allow_congestion -verbose \
    -congestion_report_file $results/reports/3_resize_congestion.rpt

estimate_parasitics -global_routing
source $flow_dir/report.tcl
report_stage 3_resize_groute
