# ============================================================================
# place.tcl : global placement, scan chains, detailed placement
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db $results/2_grid.odb
set_routing_layers -signal $signal_layers

# first placement without timing, for the chain order
global_placement -density $place_density -pad_left 1 -pad_right 1 -skip_io

source $flow_dir/scan_stitch.tcl
global_connect

source $flow_dir/checks.tcl
check_constraints $::env(SDC)
source $flow_dir/rc.tcl

# second placement, with the level's own aims where it has them
if {![info exists place_aims]} {
    set place_aims -skip_io
}
global_placement -incremental -density $place_density -pad_left 1 -pad_right 1 {*}$place_aims

# a revision's spare cells
if {[info exists ::env(VARIANT)]} {
    source $flow_dir/$::env(VARIANT)/spares.tcl
}
detailed_placement
check_placement -verbose
check_macros
check_supplies

write_db  $results/3_place.odb
write_def $results/3_place.def
write_verilog $results/3_place.v

estimate_parasitics -placement
source $flow_dir/report.tcl
report_stage 3_place
