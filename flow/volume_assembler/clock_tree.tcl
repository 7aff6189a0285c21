# ============================================================================
# clock_tree.tcl : core_clk trunk, partition taps and the top's tree
# ============================================================================

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set site_width 0.48
set row_height 3.78

proc db_inst {pin} {
    return [[sta::sta_to_db_pin $pin] getInst]
}
proc pin_x {pin} {
    return [expr {double([[[sta::sta_to_db_pin $pin] getBBox] xCenter]) / $::dbu}]
}
proc pin_y {pin} {
    return [expr {double([[[sta::sta_to_db_pin $pin] getBBox] yCenter]) / $::dbu}]
}
proc loads_of {net} {
    return [get_pins -of_objects $net -filter "direction == input"]
}
proc output_net {inst} {
    return [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
}

# ----------------------------------------------------------------------------
# Clock port, partitions and macros by query
# ----------------------------------------------------------------------------

set clock_net [get_nets -of_objects [get_ports core_clk]]

set partition_pins {}
set sram_pins {}
foreach pin [loads_of $clock_net] {
    set master [[db_inst $pin] getMaster]
    if {[$master getName] in $block_masters} {
        lappend partition_pins $pin
    } elseif {[$master getName] in $sram_masters} {
        lappend sram_pins $pin
    }
}
if {[llength $partition_pins] != 4} {
    error "CLOCK: [llength $partition_pins] partition clock pins on core_clk, four expected"
}
set partition_pins [lsort -command {apply {{a b} {expr {[pin_y $a] < [pin_y $b] ? 1 : -1}}}} $partition_pins]

# ----------------------------------------------------------------------------
# Trunk geometry
# ----------------------------------------------------------------------------

# The trunk runs south in the first row sites east of the channel beside
# the partitions, level with their clock pins at mid-height of the east edges
set partition_edge [tcl::mathfunc::max {*}[lmap pin $partition_pins {pin_x $pin}]]
set trunk_x [expr {ceil(($partition_edge + $trunk_channel + 2.0) / $site_width) * $site_width}]

set core [$block getCoreArea]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top    [expr {double([$core yMax]) / $dbu}]

set pin_ys   [lmap pin $partition_pins {pin_y $pin}]
set root_y   [expr {$core_top - 2 * $row_height}]
set center_y [expr {([lindex $pin_ys 0] + [lindex $pin_ys 3]) / 2.0}]
set half_y   [list [expr {([lindex $pin_ys 0] + [lindex $pin_ys 1]) / 2.0}] \
                   [expr {([lindex $pin_ys 2] + [lindex $pin_ys 3]) / 2.0}]]

# The top's own tree starts in the middle of the strip, west of the macros
set column_x 1e12
foreach pin $sram_pins {
    set column_x [expr {min($column_x, double([[[db_inst $pin] getBBox] xMin]) / $dbu)}]
}
set tap_x [expr {round(($trunk_x + $column_x) / 2.0 / $site_width) * $site_width}]

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------

# Every buffer is put between the given loads and their driver, so a
# chain is built from the source down by naming the same loads again
set trunk_cells {}
proc trunk_buffer {cell name loads x y} {
    set y [expr {round(($y - $::core_bottom) / $::row_height) * $::row_height + $::core_bottom}]
    set inst [insert_buffer -buffer_cell $cell -load_pins $loads -location [list $x $y] \
                  -buffer_name $name -net_name $name]
    lappend ::trunk_cells $inst
    return $inst
}

# Buffers from one place to another along the trunk, no further apart
# than the repeater span, the last one at the end
proc trunk_run {cell name loads from_y to_y} {
    set count [expr {max(1, int(ceil(abs($to_y - $from_y) / $::repeater_span)))}]
    set run {}
    for {set k 1} {$k <= $count} {incr k} {
        set y [expr {$from_y + ($to_y - $from_y) * $k / $count}]
        lappend run [trunk_buffer $cell ${name}_$k $loads $::trunk_x $y]
    }
    return $run
}

set repeater_span 400.0

# root at the port on the north edge, then south to the centre
set all_loads [loads_of $clock_net]
trunk_buffer sg13g2_buf_16 clock_root $all_loads $trunk_x $root_y
set center [lindex [trunk_run sg13g2_buf_16 clock_trunk $all_loads $root_y $center_y] end]

# The four partition pins see the same cells and lengths of wire: the
# north and south halves hang from the centre, each half has a branch
# node between its two pins, and each pin has a driver of its own
set half_heads {}
foreach half {0 1} {
    set pins [lrange $partition_pins [expr {2 * $half}] [expr {2 * $half + 1}]]
    lappend half_heads [lindex [trunk_run sg13g2_buf_16 clock_half$half $pins $center_y [lindex $half_y $half]] 0]
    foreach pin $pins {
        set k [lsearch $partition_pins $pin]
        trunk_buffer sg13g2_buf_8 clock_partition$k $pin $trunk_x [pin_y $pin]
    }
}

# tap of the top's own tree, with the registers, SRAMs and the clock mux
set top_loads [lmap pin [loads_of [output_net $center]] {
    if {[get_full_name [get_cells -of_objects $pin]] in [lmap inst $trunk_cells {get_full_name $inst}]} continue
    set pin
}]
set tap [trunk_buffer sg13g2_buf_16 clock_top $top_loads $tap_x $center_y]
set tap_net [output_net $tap]

# legal places, then held there
detailed_placement
foreach inst $trunk_cells {
    [sta::sta_to_db_inst $inst] setPlacementStatus FIRM
}
puts "CLOCK: trunk of [llength $trunk_cells] buffers at x $trunk_x, centre at y [format %.1f $center_y]"

# ----------------------------------------------------------------------------
# The top's own tree
# ----------------------------------------------------------------------------

# SRAM clocks 0.3 ns ahead of the registers, built as real skew
set_clock_latency -0.30 $sram_pins

# every other clock net at registers gets its tree too (cfg_clk behind its mux)
set tree_nets [list [get_full_name $tap_net]]
foreach pin [all_registers -clock_pins] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [get_full_name $net] in $tree_nets} {
        continue
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver ne "" && [get_full_name [get_cells -of_objects $driver]] in [lmap inst $trunk_cells {get_full_name $inst}]} {
        continue
    }

    # a spare flop's clock is tied off, and a tree built before stays
    if {$driver ne "" && [get_property [get_cells -of_objects $driver] ref_name] in {sg13g2_tielo sg13g2_tiehi}} {
        continue
    }
    if {$driver ne "" && [string match clkbuf_* [get_full_name [get_cells -of_objects $driver]]]} {
        continue
    }
    lappend tree_nets [get_full_name $net]
}
puts "CLOCK: trees on [join $tree_nets {, }]"

# Wide spacing on the upper half of the tree only. The partitions cover
# over a quarter of the core, which puts it on every level by default, and
# the strip's vertical tracks then overflowed.
clock_tree_synthesis -clk_nets $tree_nets \
    -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_16 \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -balance_levels -apply_ndr half {*}$::env(CTS_OPTIONS)

# ----------------------------------------------------------------------------
# Partitions against the top's registers
# ----------------------------------------------------------------------------

# Insertion inside a partition at the slew of its clock pin, from the
# max_clock_tree_path (latest) or min_clock_tree_path (earliest) table of
# its slow timing view
proc abstract_insertion {pin {table max_clock_tree_path}} {
    set master [[db_inst $pin] getMaster]
    set in [open $::env(BLOCK_VIEWS)/[$master getName]_slow.lib]
    set text [read $in]
    close $in
    set port [[sta::sta_to_db_pin $pin] getMTerm]
    set start [string first "pin(\"[$port getName]\")" $text]
    set start [string first $table $text $start]
    if {$start < 0 || ![regexp -start $start {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values]} {
        error "CLOCK: no $table on [get_full_name $pin] in the partition's view"
    }
    regexp -start [string first "lu_table_template($template)" $text] {index_1\("([^"]+)"\)} $text -> index
    set index [split $index ,]
    set values [split $values ,]
    set slew [get_property $pin slew_max_rise]
    set k 1
    while {$k < [llength $index] - 1 && [lindex $index $k] < $slew} {
        incr k
    }
    set x0 [lindex $index [expr {$k - 1}]]
    set x1 [lindex $index $k]
    set y0 [lindex $values [expr {$k - 1}]]
    set y1 [lindex $values $k]
    return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

# Latest arrivals at the top's register clock pins or at its SRAMs. The
# query by clock also returns the cfg_clk registers behind the clock mux,
# which the clocks that reach each pin leave out.
proc top_arrivals {kind} {
    set arrivals {}
    foreach pin [all_registers -clock core_clk -clock_pins] {
        set master [[db_inst $pin] getMaster]
        if {[$master getName] in $::block_masters
            || "core_clk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} {
            continue
        }
        if {($kind eq "sram") == ([$master getName] in $::sram_masters)} {
            lappend arrivals [get_property $pin arrival_max_rise]
        }
    }
    return $arrivals
}
proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc register_arrival {} {
    return [mean [top_arrivals registers]]
}

# Mean latest arrival at the partitions' registers, through their pins
proc partition_arrival {} {
    return [mean [lmap pin $::partition_pins {
        expr {[get_property $pin arrival_max_rise] + [abstract_insertion $pin]}}]]
}

# Arrivals at the sinks of core_clk at the slow corner, the partitions'
# from their pins and views
proc report_balance {} {
    set registers [top_arrivals registers]
    set srams [top_arrivals sram]
    set earliest [tcl::mathfunc::min {*}$registers {*}$srams]
    set latest   [tcl::mathfunc::max {*}$registers {*}$srams]
    puts [format "CLOCK: %-22s %6s %8s %8s %8s" sinks count min mean max]
    puts [format "CLOCK: %-22s %6d %8.3f %8.3f %8.3f" "top registers" [llength $registers] \
              [tcl::mathfunc::min {*}$registers] [mean $registers] [tcl::mathfunc::max {*}$registers]]
    puts [format "CLOCK: %-22s %6d %8.3f %8.3f %8.3f" "top SRAMs" [llength $srams] \
              [tcl::mathfunc::min {*}$srams] [mean $srams] [tcl::mathfunc::max {*}$srams]]
    foreach pin $::partition_pins {
        set arrival [get_property $pin arrival_max_rise]
        set low  [expr {$arrival + [abstract_insertion $pin min_clock_tree_path]}]
        set high [expr {$arrival + [abstract_insertion $pin]}]
        set earliest [expr {min($earliest, $low)}]
        set latest   [expr {max($latest, $high)}]
        puts [format "CLOCK: %-22s %6s %8.3f %8.3f %8.3f" [get_full_name $pin] pin $low $arrival $high]
    }
    puts [format "CLOCK: block insertion %.3f ns, skew %.3f ns" $latest [expr {$latest - $earliest}]]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_balance

# The earlier side waits behind buffers: both halves of the partition
# trunk at the centre, or the tap of the top's tree
set step 0.14
for {set round 0} {$round < 4} {incr round} {
    set difference [expr {[register_arrival] - [partition_arrival]}]
    set count [expr {int(round(abs($difference) / $step))}]
    if {$count == 0} {
        break
    }
    if {$difference > 0} {
        set targets $half_heads
    } else {
        set targets [list $tap]
    }
    foreach target $targets {
        set input [get_pins -of_objects $target -filter "direction == input"]
        for {set k 0} {$k < $count} {incr k} {
            trunk_buffer sg13g2_buf_4 clock_balance_$round $input [pin_x $input] [pin_y $input]
        }
    }
    detailed_placement
    estimate_parasitics -placement
    set achieved [expr {$difference - ([register_arrival] - [partition_arrival])}]
    set step [expr {max(0.03, abs($achieved) / $count)}]
    puts [format "CLOCK: round %d, %d buffers on each of %d branches, %.3f ns of %.3f" \
              $round $count [llength $targets] $achieved $difference]
}

# The trunk is kept as built from here on, all but the net of the top's
# tree, which repair may still buffer
foreach inst $trunk_cells {
    [sta::sta_to_db_inst $inst] setPlacementStatus FIRM
}
set_dont_touch $trunk_cells
set_dont_touch [lmap inst $trunk_cells {
    if {[get_full_name $inst] eq [get_full_name $tap]} continue
    output_net $inst
}]
global_connect
report_balance
