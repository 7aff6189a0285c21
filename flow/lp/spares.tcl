# ============================================================================
# spares.tcl : spare cell groups spread evenly over the rows
# ============================================================================

# The groups are spread over the rows, which the floorplan has already cut
# around the macros and their halos, so that every row lies close to one of
# them. Each cell is named spare_GROUP_KIND, its inputs are tied low, and
# detailed placement legalizes it beside the logic there.
set block [ord::get_db_block]
set master_of {}
foreach {kind name} $spare_masters {
    dict set master_of $kind [[ord::get_db] findMaster $name]
}
set tie_master [[ord::get_db] findMaster sg13g2_tielo]
set group_width [expr {[dict size $spare_ties] * [$tie_master getWidth]}]
foreach master [dict values $master_of] {
    incr group_width [$master getWidth]
}

# Rows too short to hold a group, such as the strips beside the ports,
# are left out
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box dx] >= $group_width} {
        lappend rows [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
}

# Points 20 um apart along every row, so that a strip of a few rows beside
# a macro or partition is not missed
set dbu  [[ord::get_db_tech] getDbUnitsPerMicron]
set step [expr {20 * $dbu}]
set points {}
foreach row $rows {
    lassign $row left right bottom top
    for {set x [expr {$left + $step / 2}]} {$x < $right} {incr x $step} {
        lappend points [list $x [expr {($bottom + $top) / 2}]]
    }
}

# Place of a group on the row nearest a point: the corner of its first
# cell and its centre
proc on_rows {rows width x y} {
    set best Inf
    foreach row $rows {
        lassign $row left right bottom top
        set start [expr {int(min(max($x - $width / 2, $left), $right - $width))}]
        set middle [expr {($bottom + $top) / 2}]
        set distance [expr {hypot($start + $width / 2 - $x, $middle - $y)}]
        if {$distance < $best} {
            set best $distance
            set place [list $start $bottom [expr {$start + $width / 2}] $middle]
        }
    }
    return $place
}

# Nearest group of each point and the distance to its centre
proc nearest {points places} {
    set result {}
    foreach point $points {
        lassign $point x y
        set best Inf
        set index 0
        foreach place $places {
            set distance [expr {hypot($x - [lindex $place 2], $y - [lindex $place 3])}]
            if {$distance < $best} {
                lassign [list $distance $index] best choice
            }
            incr index
        }
        lappend result [list $choice $best]
    }
    return $result
}

# Groups first each at the point farthest from those already placed
set places [list [on_rows $rows $group_width {*}[lindex $points [expr {[llength $points] / 2}]]]]
set distances [lrepeat [llength $points] Inf]
while {[llength $places] < $spare_groups} {
    lassign [lindex $places end] - - centre_x centre_y
    set far -1
    set index 0
    foreach point $points distance $distances {
        set distance [expr {min($distance, hypot([lindex $point 0] - $centre_x, [lindex $point 1] - $centre_y))}]
        lset distances $index $distance
        if {$distance > $far} {
            lassign [list $distance $point] far farthest
        }
        incr index
    }
    lappend places [on_rows $rows $group_width {*}$farthest]
}

# Then each group is moved to the middle of the points nearest to it,
# which shortens the longest distance, and the best pass is kept. A group
# that no point is nearest to stays where it is.
set best_reach Inf
for {set pass 0} {$pass < 40} {incr pass} {
    set boxes [lrepeat $spare_groups {Inf Inf -Inf -Inf}]
    set reach 0
    foreach point $points choice [nearest $points $places] {
        lassign $point x y
        lassign $choice index distance
        lassign [lindex $boxes $index] x0 y0 x1 y1
        lset boxes $index [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
        set reach [expr {max($reach, $distance)}]
    }
    if {$reach < $best_reach} {
        lassign [list $reach $places] best_reach best_places
    }
    set places [lmap box $boxes place $places {
        lassign $box x0 y0 x1 y1
        if {$x0 > $x1} {
            set place
        } else {
            on_rows $rows $group_width [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
        }
    }]
}

set group 0
foreach place $best_places {
    lassign $place x y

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
global_connect
puts "SPARES $group groups, [expr {$group * [llength $spare_masters] / 2}] cells and [expr {$group * [dict size $spare_ties]}] tie cells,\
      every row within [format %.1f [expr {$best_reach / $dbu}]] um of a group"
