# ============================================================================
# topmetal2.tcl : TopMetal2 shapes and the kit's wide-line spacing
# ============================================================================

# TM2.bR of the kit: 5 um between TopMetal2 lines where one is wider than
# 5 um and they run side by side for more than 50 um
set wide_width   5.0
set min_spacing  5.0
set parallel_run 50.0

foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
if {[info exists ::env(CHECK_FAULTS)]} {
    source $::env(CHECK_FAULTS)
}

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
set layer [$tech findLayer TopMetal2]
if {$layer eq "NULL"} {
    error "no TopMetal2 in the technology"
}

# ----------------------------------------------------------------------------
# Shapes
# ----------------------------------------------------------------------------

# {left bottom right top owner} in um
set shapes {}
proc add_shape {box owner} {
    global shapes dbu
    lappend shapes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                         [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] $owner]
}

# special wires: straps, rings and the vias that land on them
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                # a via that lands on TopMetal2 counts with its whole outline
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                foreach via_box [$via getBoxes] {
                    if {[$via_box getTechLayer] eq $layer} {
                        add_shape $box "[$net getName] via"
                        break
                    }
                }
            } elseif {[$box getTechLayer] eq $layer} {
                add_shape $box [$net getName]
            }
        }
    }
}

# signal wires
set paths [odb::dbWirePathItr]
set path  [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {![$shape isVia] && [$path_shape cget -layer] eq $layer} {
                add_shape $shape [$net getName]
            }
        }
    }
}

# pins of the block
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box getTechLayer] eq $layer} {
                add_shape $box "pin [$bterm getName]"
            }
        }
    }
}

# cells, macros and partitions: pins and obstructions of their views
set masters_with_layer {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set found 0
        foreach box [$master getObstructions] {
            if {[$box getTechLayer] eq $layer} {
                set found 1
            }
        }
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    if {[$box getTechLayer] eq $layer} {
                        set found 1
                    }
                }
            }
        }
        if {$found} {
            lappend masters_with_layer [$master getName]
        }
    }
}
# A view that draws TopMetal2 is counted by its instance's outline, which
# can only overstate the shapes
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $masters_with_layer} {
        add_shape [$inst getBBox] "instance [$inst getName]"
    }
}

# ----------------------------------------------------------------------------
# Wide-line spacing
# ----------------------------------------------------------------------------

set violations {}
set count [llength $shapes]
for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $shapes $i] ax0 ay0 ax1 ay1 aowner
    set awidth [expr {min($ax1 - $ax0, $ay1 - $ay0)}]
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        lassign [lindex $shapes $j] bx0 by0 bx1 by1 bowner
        set bwidth [expr {min($bx1 - $bx0, $by1 - $by0)}]
        if {max($awidth, $bwidth) <= $wide_width} {
            continue
        }
        # side by side in x (vertical lines) or in y (horizontal lines)
        set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
        set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
        set run_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
        set run_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
        foreach {gap run} [list $gap_x $run_y $gap_y $run_x] {
            if {$gap > 0 && $gap < $min_spacing && $run > $parallel_run} {
                lappend violations [list $gap $run $aowner $bowner [lrange [lindex $shapes $i] 0 3]]
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [open $::env(CHECK_REPORT) w]
foreach handle [list stdout $report] {
    puts $handle "TopMetal2 in [$block getName] ($::env(CHECK_DEF))"
    puts $handle [format "%-26s %6d" "TopMetal2 shapes" $count]
    puts $handle [format "%-26s %6d" "views drawing TopMetal2" [llength $masters_with_layer]]
    puts $handle [format "%-26s %6d" "TM2.bR violations" [llength $violations]]
    foreach violation [lrange $violations 0 19] {
        lassign $violation gap run aowner bowner box
        puts $handle [format "  FAIL %.2f um apart over %.1f um: %s and %s at %s" $gap $run $aowner $bowner $box]
    }
}
close $report

if {[llength $violations]} {
    exit 1
}
