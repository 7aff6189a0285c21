# ============================================================================
# resize.tcl : port buffers and electrical repair after placement
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db $results/3_place.odb
set_routing_layers -signal $signal_layers
load_constraints
estimate_parasitics -placement

# tie cells next to their loads
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI

# Buffers at the ports keep the partition's port timing independent of
# the top's wires. Slew, capacitance and fan-out are repaired here, timing
# only once the clock tree is built.
buffer_ports
source $flow_dir/reset_tree.tcl
repair_design -slew_margin 10 -cap_margin 10

detailed_placement
optimize_mirroring
check_placement -verbose

write_db  $results/3_resize.odb
write_def $results/3_resize.def
write_verilog $results/3_resize.v

estimate_parasitics -placement
source $flow_dir/report.tcl
report_stage 3_resize
