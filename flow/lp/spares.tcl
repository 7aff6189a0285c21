# ============================================================================
# spares.tcl : spare cell groups spread over the rows
# ============================================================================

# Groups stand at equal steps along the rows taken end to end from the
# south, which spreads them over every row band and past the macros. Each
# cell is named spare_GROUP_KIND, its inputs are tied low, and detailed
# placement legalizes it beside the logic there.
set block  [ord::get_db_block]
set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
set master_of {}
foreach {kind name} $spare_masters {
    dict set master_of $kind [[ord::get_db] findMaster $name]
}
set tie_master [[ord::get_db] findMaster sg13g2_tielo]

set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax]]
}
set rows [lsort -integer -index 0 [lsort -integer -index 1 $rows]]
set row_length 0
foreach row $rows {
    incr row_length [expr {[lindex $row 2] - [lindex $row 1]}]
}
set step [expr {double($row_length) / $spare_groups}]

set group 0
set walked 0
foreach row $rows {
    lassign $row y x_min x_max
    set length [expr {$x_max - $x_min}]
    while {$group < $spare_groups && ($group + 0.5) * $step < $walked + $length} {
        set x [expr {$x_min + int(($group + 0.5) * $step - $walked)}]
        set x [expr {min($x, $x_max - 60 * $dbu)}]

        # tie cells and their nets
        set tie_of {}
        foreach {tie kinds} $spare_ties {
            set cell [odb::dbInst_create $block $tie_master spare_${group}_tie$tie]
            set net  [odb::dbNet_create $block spare_${group}_low$tie]
            [$cell findITerm L_LO] connect $net
            $cell setLocation $x $y
            $cell setPlacementStatus PLACED
            $cell setDoNotTouch 1
            incr x [$tie_master getWidth]
            foreach kind $kinds {
                dict set tie_of $kind $net
            }
        }

        # the spares, every input on its tie net
        foreach {kind name} $spare_masters {
            set master [dict get $master_of $kind]
            set cell [odb::dbInst_create $block $master spare_${group}_$kind]
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} {
                    [$cell findITerm [$mterm getName]] connect [dict get $tie_of $kind]
                }
            }
            $cell setLocation $x $y
            $cell setPlacementStatus PLACED
            # A flop left free keeps the tree builder from stopping on it
            if {$kind ne "flop"} {
                $cell setDoNotTouch 1
            }
            incr x [$master getWidth]
        }
        incr group
    }
    incr walked $length
}
global_connect
puts "SPARES $group groups, [expr {$group * [llength $spare_masters] / 2}] cells and [expr {$group * [dict size $spare_ties]}] tie cells"
