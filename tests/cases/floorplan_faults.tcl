# ============================================================================
# floorplan_faults.tcl : placed lane_slice with one fault of each kind
# ============================================================================

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# table turned with its pins west
set table [lindex [lsearch -all -inline -glob [lmap i [$block getInsts] {$i getName}] u_table*] 0]
set table [$block findInst $table]
$table setPlacementStatus PLACED
$table setOrient R270

# a cell inside the north ring bank's halo
set ring [$block findInst [lindex [lsearch -all -inline -glob [lmap i [$block getInsts] {$i getName}] u_ring0*] 0]]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        $inst setLocation [[$ring getBBox] xMin] [expr {[[$ring getBBox] yMin] - 2 * $dbu}]
        break
    }
}

# a lane input on the east edge
set pin [lindex [[$block findBTerm "lane_data\[0\]"] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set die [$block getDieArea]
set low [$box yMin]
set high [$box yMax]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr {[$die xMax] - $dbu}] $low [$die xMax] $high

# a supply wire on TopMetal2
set wire [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $wire [[ord::get_db_tech] findLayer TopMetal2] 0 0 [expr {100 * $dbu}] [expr {4 * $dbu}] STRIPE

# a chain cut open
foreach inst [$block getInsts] {
    set scan_data [$inst findITerm SCD]
    if {$scan_data ne "NULL"} {
        $scan_data disconnect
        break
    }
}
