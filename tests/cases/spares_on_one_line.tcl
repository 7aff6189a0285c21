# ============================================================================
# spares_on_one_line.tcl : spare groups moved onto the core's diagonal
# ============================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]
set groups {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_([0-9]+)_} [$inst getName] -> group]} {
        dict lappend groups $group $inst
    }
}

# groups at equal steps from the south-west corner to the north-east one
set index 0
foreach group [lsort -integer [dict keys $groups]] {
    set share [expr {($index + 0.5) / [dict size $groups]}]
    foreach inst [dict get $groups $group] {
        $inst setLocation [expr {int([$core xMin] + $share * [$core dx])}] [expr {int([$core yMin] + $share * [$core dy])}]
    }
    incr index
}
