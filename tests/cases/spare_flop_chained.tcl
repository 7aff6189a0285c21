# ============================================================================
# spare_flop_chained.tcl : spare flop joined to a scan chain
# ============================================================================

set block [ord::get_db_block]
set spare [$block findInst spare_17_flop]
if {$spare eq "NULL"} {
    error "no spare_17_flop in the layout"
}

proc move {inst pin net} {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $net
    puts "CASE [$inst getName]/$pin on [$net getName]"
}

# the scan flop nearest to the spare
set origin [$spare getBBox]
set neighbour NULL
set nearest Inf
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
        continue
    }
    set box [$inst getBBox]
    set distance [expr {abs([$box xMin] - [$origin xMin]) + abs([$box yMin] - [$origin yMin])}]
    if {$distance < $nearest} {
        set nearest $distance
        set neighbour $inst
    }
}
if {$neighbour eq "NULL"} {
    error "no scan flop in the layout"
}

# The spare takes the neighbour's clock leaf, reset, scan enable and data,
# and goes into the chain just ahead of it, as a metal-only ECO joins a
# new register
set spare_q [odb::dbNet_create $block spare_17_flop_q]
foreach pin {CLK RESET_B SCE D SCD} {
    move $spare $pin [[$neighbour findITerm $pin] getNet]
}
move $spare Q $spare_q
move $neighbour SCD $spare_q
