# ============================================================================
# spare_gate_inputs.tcl : spare gates with inputs taken off their ties
# ============================================================================

set block [ord::get_db_block]
set nand [$block findInst spare_5_nand]
set inverter [$block findInst spare_9_inv]
if {$nand eq "NULL" || $inverter eq "NULL"} {
    error "no spare_5_nand or spare_9_inv in the layout"
}

# the output net of the logic cell nearest to the NAND
set origin [$nand getBBox]
set logic NULL
set nearest Inf
set gates {^sg13g2_(nand|nor|and|or|xor|xnor|a2|o2|inv|mux)}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] || ![regexp $gates [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    set distance [expr {abs([$box xMin] - [$origin xMin]) + abs([$box yMin] - [$origin yMin])}]
    if {$distance < $nearest} {
        set nearest $distance
        set logic $inst
    }
}
set output NULL
foreach iterm [$logic getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
        set output [$iterm getNet]
    }
}
if {$output eq "NULL"} {
    error "[$logic getName] drives no net"
}

# The NAND's A joins that net while its output stays free, and the
# inverter's A is left on no net at all
set iterm [$nand findITerm A]
$iterm disconnect
$iterm connect $output
puts "CASE spare_5_nand/A on [$output getName], from [$logic getName]"
[$inverter findITerm A] disconnect
puts "CASE spare_9_inv/A unconnected"
