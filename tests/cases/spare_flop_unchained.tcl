# ============================================================================
# spare_flop_unchained.tcl : spare flop clocked but left out of the chains
# ============================================================================

set tie [[[[ord::get_db_block] findInst spare_17_flop] findITerm SCE] getNet]
source [file join [file dirname [info script]] spare_flop_chained.tcl]

# clock, reset and data kept, the chain closed again behind the spare
move $neighbour SCD [[$spare findITerm SCD] getNet]
move $spare SCD $tie
move $spare SCE $tie
[$spare findITerm Q] disconnect
puts "CASE spare_17_flop/Q unconnected"
