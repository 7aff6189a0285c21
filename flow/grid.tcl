# ============================================================================
# grid.tcl : power grid on the floorplan
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db $results/1_floorplan.odb
source $flow_dir/$level/grid.tcl

check_power_grid -net VDD
check_power_grid -net VSS

write_db  $results/2_grid.odb
write_def $results/2_grid.def
