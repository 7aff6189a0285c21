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
estimate_parasitics -placement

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
    set out [open $views/$top_module.lef w]
    puts -nonewline $out $text
    close $out
}
