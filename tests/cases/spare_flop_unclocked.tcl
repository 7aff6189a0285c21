# ============================================================================
# spare_flop_unclocked.tcl : spare flop chained with its clock left tied
# ============================================================================

set tie [[[[ord::get_db_block] findInst spare_17_flop] findITerm CLK] getNet]
source [file join [file dirname [info script]] spare_flop_chained.tcl]
move $spare CLK $tie
