# ============================================================================
# fault_netlist.tcl : netlist of a final layout with a case's faults
# ============================================================================

foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
source $::env(CHECK_FAULTS)

# as the flow writes the final netlist
write_verilog -remove_cells {sg13g2_fill_*} $::env(CHECK_NETLIST)
