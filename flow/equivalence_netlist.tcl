# ============================================================================
# equivalence_netlist.tcl : scan netlist of one stage without scan outputs
# ============================================================================

# The RTL ties the scan outputs low and the flow drives them from the
# chains, so both sides of the check leave them out. A netlist port is a
# whole bus, and the top's own chains end on only four bits of scan_out, so
# every bit of each bus that holds a chain output goes.
source [file join [file dirname [info script]] setup.tcl]

read_db $results/$::env(EQUIVALENCE_STAGE).odb
set block [ord::get_db_block]

set buses [lsort -unique [lmap port $scan_out_ports {regsub {\[[0-9]+\]$} $port {}}]]
set removed {}
foreach bterm [$block getBTerms] {
    if {[regsub {\[[0-9]+\]$} [$bterm getName] {}] in $buses} {
        lappend removed $bterm
    }
}
foreach bterm $removed {
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
}
puts "EQUIVALENCE: [llength $removed] scan output bits of $buses removed"

# A revision's clock gate copies, split by place, take the same enable and
# test enable as their gate, so the check sees them merged back into it
if {[info exists ::env(VARIANT)]} {
    source $flow_dir/$::env(VARIANT)/equivalence.tcl
}

write_verilog -remove_cells {sg13g2_fill_*} $::env(EQUIVALENCE_NETLIST)
