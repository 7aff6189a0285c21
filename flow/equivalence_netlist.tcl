# ============================================================================
# equivalence_netlist.tcl : placed netlist without the scan outputs
# ============================================================================

# The RTL ties the scan outputs low and the flow drives them from the
# chains, so both sides of the check leave them out.
source [file join [file dirname [info script]] setup.tcl]

read_db $results/3_resize.odb
set block [ord::get_db_block]
foreach port $scan_out_ports {
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
}
write_verilog $::env(EQUIVALENCE_NETLIST)
