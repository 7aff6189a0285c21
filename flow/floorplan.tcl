# ============================================================================
# floorplan.tcl : netlist to floorplan with scan flops
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_verilog $::env(NETLIST)
link_design $top_module

# Buffers from synthesis are rebuilt once cells have places, so they are
# taken out ahead of the outline, which is sized on the cell area
remove_buffers

source $flow_dir/$level/floorplan.tcl

# scan flops before the grid, which the swap does not survive
source $flow_dir/scan_swap.tcl

write_db  $results/1_floorplan.odb
write_def $results/1_floorplan.def
report_design_area
