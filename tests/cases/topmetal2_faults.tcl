# ============================================================================
# topmetal2_faults.tcl : two TopMetal2 straps too close together
# ============================================================================

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set layer [[ord::get_db_tech] findLayer TopMetal2]

# a 10 um strap and a 2 um strap, 3 um apart over 120 um
set net [odb::dbNet_create $block topmetal2_fault]
$net setSpecial
set swire [odb::dbSWire_create $net ROUTED]
odb::dbSBox_create $swire $layer [expr {20 * $dbu}] [expr {20 * $dbu}] [expr {30 * $dbu}] [expr {140 * $dbu}] STRIPE
odb::dbSBox_create $swire $layer [expr {33 * $dbu}] [expr {20 * $dbu}] [expr {35 * $dbu}] [expr {140 * $dbu}] STRIPE
