# ============================================================================
# flat_parasitics.tcl : netlist and estimated parasitics of one level
# ============================================================================

# For a level that is not routed yet: the wires are estimated from the
# placement with the flow's layer values
read_db $::env(FLAT_DB)
source [file join [file dirname [file normalize [info script]]] .. flow rc.tcl]

set level  [[ord::get_db_block] getName]
set output $::env(FLAT_OUT)
file mkdir $output

estimate_parasitics -placement -spef_file $output/$level.spef
write_verilog $output/$level.v

set out [open $output/$level.source w]
puts $out "$level estimated from the placement of $::env(FLAT_DB)"
close $out
puts "$level: parasitics estimated from the placement of $::env(FLAT_DB)"
