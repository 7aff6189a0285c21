# ============================================================================
# views.tcl : partition abstract and timing view of one corner
# ============================================================================

set ::env(CORNERS) $::env(VIEW_CORNER)
source [file join [file dirname [info script]] setup.tcl]

read_db $results/$::env(VIEW_STAGE).odb

# The views are timed without the drivers of the ports, which the top
# replaces by its own cells, and with the clock trees as built
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
source $flow_dir/rc.tcl

# extracted wires of a routed stage, estimates before that
set spef $results/$::env(VIEW_STAGE).spef
if {[file exists $spef]} {
    read_spef $spef
} else {
    estimate_parasitics -placement
}

set views $results/views
file mkdir $views
write_timing_model -corner $::env(VIEW_CORNER) $views/${top_module}_$::env(VIEW_CORNER).lib
if {$::env(VIEW_CORNER) eq "slow"} {
    write_abstract_lef $views/$top_module.lef

    # The top must not route where the partition's own wires will run, so
    # the obstructions are drawn anew: Metal1 to Metal5 closed over the
    # whole partition but for the edge strips of Metal3 that hold the pins.
    # TopMetal1 holds only the supply straps, which are pins, and the top's
    # straps run over them, so it gets no obstruction.
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set die [$block getDieArea]
    set width  [expr {double([$die xMax]) / $dbu}]
    set height [expr {double([$die yMax]) / $dbu}]
    set pin_strip 1.5
    set obstruction "  OBS\n"
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        set left  [expr {$layer eq "Metal3" ? $pin_strip : 0.0}]
        set right [expr {$layer eq "Metal3" ? $width - $pin_strip : $width}]
        append obstruction "    LAYER $layer ;\n"
        append obstruction [format "      RECT %.3f %.3f %.3f %.3f ;\n" $left 0.0 $right $height]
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
