# ============================================================================
# clock_repair.tcl : clock nets held under the slew aim after the tree
# ============================================================================

# Routed clock nets came up to a third above their placement estimates,
# and the tree builder aims at slew only at the registers. Where a clock
# net's estimate at the slow corner exceeds the aim, its driver is sized
# up, or, for the library's only clock gate, buffered beside it. A few
# passes are made, since a larger driver loads the net above it.
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set next_size {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
set_propagated_clock [all_clocks]

for {set pass 1} {$pass <= 3} {incr pass} {
    estimate_parasitics -placement
    set changed 0
    foreach net [get_nets -hierarchical *] {
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1 || ![llength [get_property $driver clocks]]} {
            continue
        }
        set worst 0.0
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set worst [expr {max($worst, [get_property $load slew_max_rise], [get_property $load slew_max_fall])}]
        }
        if {$worst <= $clock_slew_aim} {
            continue
        }
        set cell   [get_cells -of_objects $driver]
        set name   [get_full_name $cell]
        set master [get_property $cell ref_name]
        if {[dict exists $next_size $master]} {
            replace_cell $name [dict get $next_size $master]
            puts [format "CLOCK REPAIR: pass %d, %s %s to %s, %.3f ns" $pass $name $master [dict get $next_size $master] $worst]
            incr changed
        } elseif {$master eq "sg13g2_slgcp_1"} {
            set inst [$block findInst $name]
            lassign [$inst getLocation] x y
            insert_buffer -buffer_cell sg13g2_buf_8 -net $net \
                -location [list [expr {double($x + [[$inst getMaster] getWidth]) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name clock_repair -net_name clock_repair
            puts [format "CLOCK REPAIR: pass %d, %s buffered, %.3f ns" $pass $name $worst]
            incr changed
        } else {
            puts [format "CLOCK REPAIR: pass %d, %s (%s) left at %.3f ns" $pass $name $master $worst]
        }
    }
    if {!$changed} {
        break
    }
}
unset_propagated_clock [all_clocks]
