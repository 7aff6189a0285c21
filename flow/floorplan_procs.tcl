# ============================================================================
# floorplan_procs.tcl : sizes, supply bands and strap-aligned macro places
# ============================================================================

proc snap {value step} {
    return [expr {round(ceil($value / $step - 1e-6)) * $step}]
}

proc to_um {value} {
    return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc master_size {inst} {
    set master [$inst getMaster]
    return [list [to_um [$master getWidth]] [to_um [$master getHeight]]]
}

# Standard-cell area, with every flop at the size of its scan twin
proc scan_cell_area {} {
    set twins [dict create \
        sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 \
        sg13g2_dfrbp_1  sg13g2_sdfrbp_1  sg13g2_dfrbp_2  sg13g2_sdfrbp_2]
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        if {[dict exists $twins [$master getName]]} {
            set master [[ord::get_db] findMaster [dict get $twins [$master getName]]]
        }
        set area [expr {$area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
    }
    return $area
}

proc row_area {} {
    set area 0.0
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        set area [expr {$area + [to_um [$box dx]] * [to_um [$box dy]]}]
    }
    return $area
}

# x range of the band that most bars of a supply pin cover
proc supply_span {inst pin_name} {
    set lows {}
    set highs {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ne $pin_name} {
            continue
        }
        foreach shape [$iterm getGeometries] {
            set rect [lindex $shape 1]
            lappend lows  [to_um [$rect xMin]]
            lappend highs [to_um [$rect xMax]]
        }
    }
    set middle [expr {[llength $lows] / 2}]
    return [list [lindex [lsort -real $lows] $middle] [lindex [lsort -real $highs] $middle]]
}

# A rotated SRAM has its supply bars east to west, so vertical TopMetal1
# straps feed it from above. This places the macro at the largest x up to
# the target at which one VDD strap runs inside its VDD band and one inside
# its VDDARRAY band, with room for the strap's width on each side.
proc place_on_straps {inst orient target y low_limit vdd_straps strap_width} {
    $inst setPlacementStatus NONE
    place_macro -macro_name [$inst getName] -orientation $orient -location [list $target $y]
    set west [to_um [[$inst getBBox] xMin]]
    set inset [expr {$strap_width / 2.0 + 2.0}]
    set bands {}
    foreach pin {VDD! VDDARRAY!} {
        lassign [supply_span $inst $pin] low high
        lappend bands [expr {$low - $west + $inset}] [expr {$high - $west - $inset}]
    }
    set candidates {}
    foreach strap $vdd_straps {
        foreach edge $bands {
            lappend candidates [expr {min($strap - $edge, $target)}]
        }
    }
    set best ""
    foreach x $candidates {
        if {$x < $low_limit || ($best ne "" && $x <= $best)} {
            continue
        }
        set fed 0
        foreach {low high} $bands {
            foreach strap $vdd_straps {
                if {$strap - $x >= $low - 1e-6 && $strap - $x <= $high + 1e-6} {
                    incr fed
                    break
                }
            }
        }
        if {$fed == 2} {
            set best $x
        }
    }
    if {$best eq ""} {
        error "no place for [$inst getName] on the TopMetal1 straps"
    }
    set best [expr {floor($best / 0.005) * 0.005}]
    $inst setPlacementStatus NONE
    place_macro -macro_name [$inst getName] -orientation $orient -location [list $best $y]
    return $best
}
