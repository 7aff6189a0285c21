# ============================================================================
# clock_gates.tcl : clock gates split by place and taken early
# ============================================================================

set block [ord::get_db_block]

# Sinks of a gate, cut in halves across the longer side of their box
# until each part holds at most gate_split_size
proc split_by_place {sinks} {
    if {[llength $sinks] <= $::gate_split_size} {
        return [list $sinks]
    }
    set xs [lmap sink $sinks {lindex [[$sink getInst] getLocation] 0}]
    set ys [lmap sink $sinks {lindex [[$sink getInst] getLocation] 1}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -command [list apply {{axis a b} {
        expr {[lindex [[$a getInst] getLocation] $axis] - [lindex [[$b getInst] getLocation] $axis]}
    }} $axis] $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]]] \
                   [split_by_place [lrange $sorted $half end]]]
}

# ----------------------------------------------------------------------------
# Split gates of large fanout
# ----------------------------------------------------------------------------

set gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        lappend gates $inst
    }
}

set clones 0
if {$gate_split_fanout > 0} {
    foreach gate $gates {
        set output [[$gate findITerm GCLK] getNet]
        set sinks [lmap iterm [$output getITerms] {
            if {[$iterm isOutputSignal]} continue
            set iterm
        }]
        if {[llength $sinks] <= $gate_split_fanout} {
            continue
        }

        # the first part stays on the gate, each other part gets a copy
        # beside its sinks, with the same clock, enable and test enable
        set parts [split_by_place $sinks]
        set index 0
        foreach part [lrange $parts 1 end] {
            incr index
            set name "[$gate getName]_split$index"
            set copy [odb::dbInst_create $block [$gate getMaster] $name]
            foreach pin {CLK GATE SCE} {
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block ${name}_clock]
            $net setSigType CLOCK
            [$copy findITerm GCLK] connect $net
            set x 0
            set y 0
            foreach sink $part {
                $sink disconnect
                $sink connect $net
                lassign [[$sink getInst] getLocation] sink_x sink_y
                incr x $sink_x
                incr y $sink_y
            }
            $copy setLocation [expr {$x / [llength $part]}] [expr {$y / [llength $part]}]
            $copy setPlacementStatus PLACED
            incr clones
        }
    }
    detailed_placement
    global_connect
}

# ----------------------------------------------------------------------------
# Trees below the gates, then their clock pins ahead by as much
# ----------------------------------------------------------------------------

# Register clock pins below a pin, through the tree's buffers
proc registers_below {pin} {
    set found {}
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        if {[string match sg13g2_buf_* [get_property $cell ref_name]]} {
            lappend found {*}[registers_below [get_pins -of_objects $cell -filter "direction == output"]]
        } else {
            lappend found $load
        }
    }
    return $found
}

# Register clock pins below a pin, through buffers and clock gates
proc registers_through {pin} {
    set found {}
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        set master [get_property $cell ref_name]
        if {[string match sg13g2_buf_* $master] || $master eq "sg13g2_slgcp_1"} {
            lappend found {*}[registers_through [get_pins -of_objects $cell -filter "direction == output"]]
        } elseif {$master ni {sg13g2_dllrq_1}} {
            lappend found $load
        }
    }
    return $found
}

# Where the level's own tree is built on listed nets, the trees below the
# gates are built first. Each gate's clock pin is then asked to be early by
# the delay from it to the mean of its registers, so that the tree above
# balances gated and free registers.
set gates [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set inst
}]
set advances {}
set ::gate_clock_pins {}
if {$gate_clock_advance eq "measured"} {
    set gated_nets [lmap gate $gates {[[$gate findITerm GCLK] getNet] getName}]
    clock_tree_synthesis -clk_nets $gated_nets \
        -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_8 \
        -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
        -balance_levels {*}$::env(CTS_OPTIONS)

    # The tree builder puts a subtree's root among its registers, up to
    # 260 um from the gate, whose weak output then drove that wire past the
    # clock-path slew limit. Each root is moved beside its gate, so that the
    # buffer drives the long wire.
    foreach gate $gates {
        lassign [$gate getLocation] gate_x gate_y
        foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                [$iterm getInst] setLocation [expr {$gate_x + [[$gate getMaster] getWidth]}] $gate_y
            }
        }
    }
    detailed_placement
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    foreach gate $gates {
        set clock_pin [get_pins [$gate getName]/CLK]
        set below [registers_below [get_pins [$gate getName]/GCLK]]
        set arrivals [lmap pin $below {get_property $pin arrival_max_rise}]
        set delay [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - [get_property $clock_pin arrival_max_rise]}]
        set_clock_latency [expr {-$delay}] $clock_pin
        lappend advances $delay
        lappend ::gate_clock_pins $clock_pin
    }

    # A clock mux's tree is built next, on the gates' early pins, and the
    # mux's test clock pin is then asked to be early by the delay to its
    # registers, so that they arrive beside core_clk's own in scan shift
    foreach mux $clock_mux_cells {
        set mux_net [get_full_name [get_nets -of_objects [get_pins $mux/X]]]
        clock_tree_synthesis -clk_nets [list $mux_net] \
            -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_8 \
            -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
            -balance_levels {*}$::env(CTS_OPTIONS)
        detailed_placement
        estimate_parasitics -placement
        unset_clock_latency $::gate_clock_pins
        set below [registers_through [get_pins $mux/X]]
        set arrivals [lmap pin $below {get_property $pin arrival_max_rise}]
        set delay [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - [get_property [get_pins $mux/A0] arrival_max_rise]}]
        foreach pin $::gate_clock_pins advance $advances {
            set_clock_latency [expr {-$advance}] $pin
        }
        set_clock_latency [expr {-$delay}] [get_pins $mux/A1]
        lappend ::gate_clock_pins [get_pins $mux/A1]
        puts [format "GATES: %s test clock pin %.2f ns early, %d registers" $mux $delay [llength $below]]
    }
    unset_propagated_clock [all_clocks]
}
if {[llength $advances]} {
    puts [format "GATES: %d clock gates, %d copies added by place, clock pins %.2f to %.2f ns early" [llength $gates] \
              $clones [tcl::mathfunc::min {*}$advances] [tcl::mathfunc::max {*}$advances]]
} else {
    puts "GATES: [llength $gates] clock gates, $clones copies added by place"
}
