# ============================================================================
# views.tcl : block abstract and timing view of one mode and corner
# ============================================================================

set ::env(CORNERS) $::env(VIEW_CORNER)
source [file join [file dirname [info script]] setup.tcl]

read_db $results/$::env(VIEW_STAGE).odb

# The views are timed without the drivers of the ports, which the level
# above replaces by its own cells, and with the clock trees as built
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
source $flow_dir/rc.tcl

# The corner's own extraction of the final layout, the stage's nominal one
# for an earlier routed stage, and estimates before routing
if {[info exists ::env(VIEW_SPEF)]} {
    read_spef $::env(VIEW_SPEF)
} elseif {[file exists $results/$::env(VIEW_STAGE).spef]} {
    read_spef $results/$::env(VIEW_STAGE).spef
} else {
    estimate_parasitics -placement
}

# The functional view keeps the plain name, which the level above reads in
# every mode; a shift view is named for its mode
set views $results/views
file mkdir $views
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
set view_name [expr {$mode eq "func" ? $top_module : "${top_module}_$mode"}]
write_timing_model -corner $::env(VIEW_CORNER) $views/${view_name}_$::env(VIEW_CORNER).lib
if {$mode eq "func" && $::env(VIEW_CORNER) eq "slow"} {
    write_abstract_lef $views/$top_module.lef

    # The level above must not route where the block's own wires run, so
    # the obstructions are drawn anew: Metal1 to Metal5 closed over the
    # whole block but for a strip along each edge where a layer holds pins.
    # TopMetal1 holds only the supply straps, which are pins, and the straps
    # of the level above run over them, so it gets no obstruction.
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set die [$block getDieArea]
    set width  [expr {double([$die xMax]) / $dbu}]
    set height [expr {double([$die yMax]) / $dbu}]
    set pin_strip 1.5
    set pin_edges [dict create]
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [[$box getTechLayer] getName]
                if {[$box xMin] <= [$die xMin]} {
                    dict set pin_edges $layer west 1
                }
                if {[$box xMax] >= [$die xMax]} {
                    dict set pin_edges $layer east 1
                }
                if {[$box yMin] <= [$die yMin]} {
                    dict set pin_edges $layer south 1
                }
                if {[$box yMax] >= [$die yMax]} {
                    dict set pin_edges $layer north 1
                }
            }
        }
    }

    # In the strips the level above may reach each pin only over the pin
    # itself: the rest of each strip is closed, with the layer's spacing left
    # free round every pin. The router leaves short jogs beside the edge
    # pins, and wires from above otherwise touched them on the next track.
    # Places are kept as the distance along the edge and the depth from it.
    proc edge_place {die side x_low y_low x_high y_high} {
        switch $side {
            west  {return [list $y_low $y_high $x_low $x_high]}
            east  {return [list $y_low $y_high [expr {[$die xMax] - $x_high}] [expr {[$die xMax] - $x_low}]]}
            south {return [list $x_low $x_high $y_low $y_high]}
            north {return [list $x_low $x_high [expr {[$die yMax] - $y_high}] [expr {[$die yMax] - $y_low}]]}
        }
    }
    set strip [expr {round($pin_strip * $dbu)}]
    set channels [dict create]
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [$box getTechLayer]
                set spacing [$layer getSpacing]
                foreach side {west east south north} {
                    if {![dict exists $pin_edges [$layer getName] $side]} {
                        continue
                    }
                    lassign [edge_place $die $side [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
                        along_low along_high depth_low depth_high
                    if {$depth_low > 0} {
                        continue
                    }
                    dict lappend channels "[$layer getName] $side" [list [expr {$along_low - $spacing}] \
                        [expr {$along_high + $spacing}] [expr {$depth_high + $spacing}] [$bterm getName]]
                }
            }
        }
    }

    # No metal of another net may lie in a pin's channel
    set shape [odb::dbShape]
    set wire_shapes [odb::dbWireShapeItr]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set boxes {}
        $wire_shapes begin $wire
        while {[$wire_shapes next $shape]} {
            if {![$shape isVia]} {
                lappend boxes [list [[$shape getTechLayer] getName] \
                    [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                continue
            }
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            foreach box [$via getBoxes] {
                if {[$box getTechLayer] ne "NULL"} {
                    lappend boxes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] \
                        [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                }
            }
        }
        set pins [lmap bterm [$net getBTerms] {$bterm getName}]
        foreach box $boxes {
            set layer [lindex $box 0]
            foreach side {west east south north} {
                if {![dict exists $channels "$layer $side"]} {
                    continue
                }
                lassign [edge_place $die $side {*}[lrange $box 1 end]] along_low along_high depth_low
                foreach channel [dict get $channels "$layer $side"] {
                    lassign $channel channel_low channel_high reach pin
                    if {$along_low < $channel_high && $along_high > $channel_low && $depth_low < $reach
                        && $pin ni $pins} {
                        error "[$net getName] has $layer in the access channel of the pin $pin"
                    }
                }
            }
        }
    }

    # Each strip is cut at the channels' ends, and each slice is closed
    # beyond the deepest channel in it
    set edge_obstructions [dict create]
    dict for {key spans} $channels {
        lassign $key layer side
        set length [expr {$side in {west east} ? [$die yMax] : [$die xMax]}]
        set marks [list 0 $length]
        foreach span $spans {
            lappend marks {*}[lrange $span 0 1]
        }
        set marks [lsort -integer -unique [lmap mark $marks {expr {min(max($mark, 0), $length)}}]]
        set pieces {}
        foreach low [lrange $marks 0 end-1] high [lrange $marks 1 end] {
            set open 0
            foreach span $spans {
                lassign $span channel_low channel_high reach
                if {$channel_low < $high && $channel_high > $low} {
                    set open [expr {max($open, $reach)}]
                }
            }
            if {$open >= $strip} {
                continue
            }
            if {[llength $pieces] > 0 && [lindex $pieces end 1] == $low && [lindex $pieces end 2] == $open} {
                lset pieces end 1 $high
            } else {
                lappend pieces [list $low $high $open]
            }
        }
        foreach piece $pieces {
            lassign $piece low high open
            switch $side {
                west  {set rect [list $open $low $strip $high]}
                east  {set rect [list [expr {[$die xMax] - $strip}] $low [expr {[$die xMax] - $open}] $high]}
                south {set rect [list $low $open $high $strip]}
                north {set rect [list $low [expr {[$die yMax] - $strip}] $high [expr {[$die yMax] - $open}]]}
            }
            dict lappend edge_obstructions $layer [format "      RECT %.3f %.3f %.3f %.3f ;\n" \
                {*}[lmap value $rect {expr {double($value) / $dbu}}]]
        }
    }

    set obstruction "  OBS\n"
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        set left 0.0
        set right $width
        set bottom 0.0
        set top $height
        if {[dict exists $pin_edges $layer west]} {
            set left $pin_strip
        }
        if {[dict exists $pin_edges $layer east]} {
            set right [expr {$width - $pin_strip}]
        }
        if {[dict exists $pin_edges $layer south]} {
            set bottom $pin_strip
        }
        if {[dict exists $pin_edges $layer north]} {
            set top [expr {$height - $pin_strip}]
        }
        append obstruction "    LAYER $layer ;\n"
        append obstruction [format "      RECT %.3f %.3f %.3f %.3f ;\n" $left $bottom $right $top]
        if {[dict exists $edge_obstructions $layer]} {
            append obstruction [join [dict get $edge_obstructions $layer] ""]
        }
    }
    append obstruction "  END\n"

    set in [open $views/$top_module.lef]
    set text [read $in]
    close $in
    if {![regsub {\n  OBS\n.*?\n  END\n} $text "\n$obstruction" text]} {
        error "no obstruction section in the abstract"
    }
    # Supply pins: the whole TopMetal1 straps, which the top's straps
    # overlap on the same pitch. The abstract writer cuts them where vias
    # land, so they are written again from the grid.
    foreach net_name {VDD VSS} {
        set spans [dict create]
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal1"} {
                    continue
                }
                set key [list [$wire xMin] [$wire xMax]]
                set low [$wire yMin]
                set high [$wire yMax]
                if {[dict exists $spans $key]} {
                    lassign [dict get $spans $key] old_low old_high
                    set low [expr {min($low, $old_low)}]
                    set high [expr {max($high, $old_high)}]
                }
                dict set spans $key [list $low $high]
            }
        }
        if {[dict size $spans] == 0} {
            error "no TopMetal1 straps on $net_name"
        }
        set port "    PORT\n      LAYER TopMetal1 ;\n"
        foreach key [lsort -integer -index 0 [dict keys $spans]] {
            lassign $key x_low x_high
            lassign [dict get $spans $key] y_low y_high
            append port [format "        RECT %.3f %.3f %.3f %.3f ;\n" \
                [expr {double($x_low) / $dbu}] [expr {double($y_low) / $dbu}] \
                [expr {double($x_high) / $dbu}] [expr {double($y_high) / $dbu}]]
        }
        append port "    END\n"
        if {![regsub "(\n  PIN $net_name\n.*?USE \[A-Z\]+ ;\n).*?(  END $net_name\n)" $text "\\1$port\\2" text]} {
            error "no supply pin $net_name in the abstract"
        }
    }
    set out [open $views/$top_module.lef w]
    puts -nonewline $out $text
    close $out
}
