# ============================================================================
# checks.tcl : stage checks that stop the flow
# ============================================================================

# Every constraint must match an object and every endpoint must be timed
proc check_constraints {sdc} {
    sta::redirect_string_begin
    read_sdc $sdc
    set messages [sta::redirect_string_end]
    puts -nonewline $messages
    set unmatched [regexp -all -line {not found|does nothing} $messages]

    sta::redirect_string_begin
    check_setup -verbose -unconstrained_endpoints
    set report [sta::redirect_string_end]
    puts -nonewline $report
    set unconstrained 0
    regexp {(\d+) unconstrained endpoint} $report -> unconstrained
    if {$unmatched > 0 || $unconstrained > 0} {
        error "CHECK: $unmatched constraints match nothing, $unconstrained endpoints unconstrained"
    }
    puts "CHECK: constraints match, every endpoint constrained"
}

# Macros: placed and fixed, inside the core, on the grid, apart
proc check_macros {} {
    set block [ord::get_db_block]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set core [$block getCoreArea]
    set faults {}
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        lappend macros $inst
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is [$inst getPlacementStatus]"
        }
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid != 0 || $y % $grid != 0} {
            lappend faults "$name is off the manufacturing grid"
        }
    }
    foreach a $macros {
        foreach b $macros {
            set p [$a getBBox]
            set q [$b getBBox]
            if {[$a getName] < [$b getName] && [$p xMin] < [$q xMax] && [$q xMin] < [$p xMax]
                && [$p yMin] < [$q yMax] && [$q yMin] < [$p yMax]} {
                lappend faults "[$a getName] overlaps [$b getName]"
            }
        }
    }
    if {[llength $faults] > 0} {
        error "CHECK: illegal macros: [join $faults {; }]"
    }
    puts "CHECK: [llength $macros] macros legal"
}

# Every supply pin of every instance is on a supply net
proc check_supplies {} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open] > 0} {
        error "CHECK: [llength $open] supply pins open: [lrange $open 0 9]"
    }
    foreach net {VDD VSS} {
        check_power_grid -net $net
    }
    puts "CHECK: every supply pin connected"
}

# Rule markers of the routed layout, as the router's checker finds them
proc route_markers {report} {
    drt::check_drc -output_file $report
    set category [[ord::get_db_block] findMarkerCategory DRC]
    if {$category eq "NULL"} {
        return 0
    }
    return [$category getMarkerCount]
}
