# ============================================================================
# floorplan.tcl : volume_assembler outline, partitions, macros and pins
# ============================================================================

source $flow_dir/grid_settings.tcl
source $flow_dir/floorplan_procs.tcl
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set site_width 0.48
set row_height 3.78

# ----------------------------------------------------------------------------
# Partitions and macros by query
# ----------------------------------------------------------------------------

set partitions {}
for {set k 0} {$k < 4} {incr k} {
    set inst [$block findInst u_lane$k]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ni $block_masters} {
        error "partition u_lane$k not found"
    }
    lappend partitions $inst
}

# north to south, in the order of the data flow through the labeler
set column_names {u_feature_lo u_row_a u_merge u_row_b u_feature_hi}
set column {}
foreach name $column_names {
    set found ""
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ni $block_masters
            && [string match "${name}*" [$inst getName]]} {
            set found $inst
        }
    }
    if {$found eq ""} {
        error "macro $name not found"
    }
    lappend column $found
}

lassign [master_size [lindex $partitions 0]] part_width part_height

# Rotated, a macro is as tall as its master is wide
set column_height [expr {3 * $macro_gap + $stream_gap}]
set macro_depth 0.0
foreach inst $column {
    lassign [master_size $inst] length depth
    set column_height [expr {$column_height + $length}]
    set macro_depth [expr {max($macro_depth, $depth)}]
}
set stack_height [expr {4 * $part_height + 3 * $partition_channel}]

# the partition's first VDD strap, from its own origin
set strap_offset 1e12
foreach mterm [[[lindex $partitions 0] getMaster] getMTerms] {
    if {[$mterm getName] ne "VDD"} {
        continue
    }
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] eq "TopMetal1"} {
                set strap_offset [expr {min($strap_offset, [to_um [$box xCenter]])}]
            }
        }
    }
}
if {$strap_offset > 1e11} {
    error "lane_slice has no VDD strap on TopMetal1"
}

set cell_area [scan_cell_area]

# ----------------------------------------------------------------------------
# Outline, partitions and macros for one core size
# ----------------------------------------------------------------------------

proc build_outline {width height} {
    global block margin_x margin_y flow_dir site_width row_height macro_halo
    global partitions column column_names part_width part_height partition_channel
    global macro_gap stream_gap macro_depth strap_offset tm1_pitch tm1_width least_strip
    global core_left core_bottom core_right core_top tm1_offset_top partition_x trunk_channel column_channel
    global input_column

    # The channels of an earlier pass go first, since cut_rows would cut
    # the rails at them
    foreach blockage [$block getBlockages] {
        odb::dbBlockage_destroy $blockage
    }
    initialize_floorplan -site CoreSite \
        -die_area  [list 0 0 [expr {$width + 2 * $margin_x}] [expr {$height + 2 * $margin_y}]] \
        -core_area [list $margin_x $margin_y [expr {$margin_x + $width}] [expr {$margin_y + $height}]]
    source $flow_dir/tracks.tcl

    set core [$block getCoreArea]
    set core_left   [to_um [$core xMin]]
    set core_bottom [to_um [$core yMin]]
    set core_right  [to_um [$core xMax]]
    set core_top    [to_um [$core yMax]]

    # Partitions stacked on the west edge, lane 0 at the north, all in one
    # orientation so that one abstract serves the four places
    foreach inst [concat $partitions $column] {
        $inst setPlacementStatus NONE
    }
    set partition_x [snap [expr {$core_left + $input_column}] $site_width]
    for {set k 0} {$k < 4} {incr k} {
        set y [expr {$core_top - ($k + 1) * $part_height - $k * $partition_channel}]
        set y [expr {floor(($y - $core_bottom) / $row_height) * $row_height + $core_bottom}]
        place_macro -macro_name [[lindex $partitions $k] getName] -orientation R0 -location [list $partition_x $y]
    }

    # The top's TopMetal1 straps lie on the partitions' own
    set first [expr {$partition_x + $strap_offset}]
    set tm1_offset_top [expr {fmod($first - $core_left, $tm1_pitch)}]
    set straps {}
    for {set x [expr {$core_left + $tm1_offset_top}]} {$x < $core_right} {set x [expr {$x + $tm1_pitch}]} {
        lappend straps $x
    }

    # Macros in one column on the east side, rotated with their pins west,
    # west edges in line and on the straps. The stream gap between u_merge
    # and u_row_b takes the AXI4-Stream wires to the east edge.
    set target [expr {floor(($core_right - $macro_depth) / $site_width) * $site_width}]
    set low_limit [expr {$partition_x + $part_width + $partition_channel + $least_strip}]
    for {set pass 0} {$pass < 4} {incr pass} {
        set places {}
        set y $core_top
        foreach inst $column {
            lassign [master_size $inst] length depth
            set y [expr {$y - $length}]
            lappend places [place_on_straps $inst R270 $target $y $low_limit $straps $tm1_width]
            set gap [expr {$inst eq [lindex $column 2] ? $stream_gap : $macro_gap}]
            set y [expr {$y - $gap}]
        }
        set common [tcl::mathfunc::min {*}$places]
        if {[tcl::mathfunc::max {*}$places] == $common} {
            break
        }
        set target $common
    }
    if {[tcl::mathfunc::max {*}$places] != $common} {
        error "the macro column has no common place on the straps"
    }
    puts [format "FLOORPLAN: macro column at x %.3f, straps from %.2f" $common [lindex $straps 0]]

    # keep-outs round partitions and macros
    cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 10

    # Channels of routing alone: east of the partitions, where the clock
    # trunk runs at its east side and the wires to the partitions' east pins
    # run north and south, and in front of the macro column, whose pins
    # face west. Rows stay under them for the rails that join the
    # partitions' straps to the grid.
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set partition_east [expr {$partition_x + $part_width}]
    set channels [list $partition_east [expr {$partition_east + $trunk_channel}] \
                       [expr {$common - $column_channel}] $common]
    set channel_rows 0.0
    foreach {west east} $channels {
        set west [expr {round($west * $dbu)}]
        set east [expr {round($east * $dbu)}]
        odb::dbBlockage_create $block $west [$core yMin] $east [$core yMax]
        foreach row [$block getRows] {
            set box [$row getBBox]
            set overlap [expr {min([$box xMax], $east) - max([$box xMin], $west)}]
            if {$overlap > 0} {
                set channel_rows [expr {$channel_rows + double($overlap) * [$box dy] / $dbu / $dbu}]
            }
        }
    }

    # Rows left east of the narrower macros cross no strap, so they go
    set column_x [expr {round($common * [[ord::get_db_tech] getDbUnitsPerMicron])}]
    foreach row [$block getRows] {
        if {[[$row getBBox] xMin] >= $column_x} {
            odb::dbRow_destroy $row
        }
    }
    # rows of the lane input buffers, which the strip's cells do not use
    set input_rows 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMax] <= round($partition_x * $dbu)} {
            set input_rows [expr {$input_rows + double([$box dx]) * [$box dy] / $dbu / $dbu}]
        }
    }
    return [expr {[row_area] - $channel_rows - $input_rows}]
}

# The outline was fixed at RTL freeze. The partition stack and the macro
# column must fit its height, and the top's cells its strip at the
# placement density.
set core_width  [expr {$die_width - 2 * $margin_x}]
set core_height [expr {$die_height - 2 * $margin_y}]
if {$core_height < max($stack_height, $column_height)} {
    error [format "the partitions (%.2f um) or the macro column (%.2f um) do not fit the core height %.2f um" \
           $stack_height $column_height $core_height]
}
set rows [build_outline $core_width $core_height]
set utilization [expr {$cell_area / $rows}]
puts [format "FLOORPLAN: core %.2f x %.2f um, rows %.0f um2, utilization %.2f %%" \
      $core_width $core_height $rows [expr {100 * $utilization}]]
if {$utilization > $place_density} {
    error [format "cells of %.0f um2 do not fit the fixed outline at a density of %.2f" $cell_area $place_density]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set die [$block getDieArea]
set die_width  [to_um [$die xMax]]
set die_height [to_um [$die yMax]]
set pin_depth 1.0
set pin_width 0.2

# Lane pins straight west of the partition pins that they feed
set lane_pins {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match lane_* $name]} {
        continue
    }
    set target ""
    foreach iterm [[$bterm getNet] getITerms] {
        if {[lsearch -exact $partitions [$iterm getInst]] >= 0} {
            set target $iterm
        }
    }
    if {$target eq ""} {
        lappend lane_pins $name
        continue
    }
    set y [expr {round([to_um [[$target getBBox] yCenter]] / 0.42) * 0.42}]
    place_pin -pin_name $name -layer Metal3 -location [list 0 $y] -pin_size [list $pin_depth $pin_width] \
        -force_to_die_boundary
}
if {[llength $lane_pins] > 0} {
    set_io_pin_constraint -pin_names $lane_pins -region left:*
}

# core_clk on the north edge above the channel between the partitions and
# the top strip, where the clock trunk starts
set partition_east [expr {$partition_x + $part_width}]
set boundary [expr {round(($partition_east + $trunk_channel / 2.0) / 0.48) * 0.48}]
place_pin -pin_name core_clk -layer Metal2 -location [list $boundary $die_height] -pin_size [list $pin_width $pin_depth] \
    -force_to_die_boundary

# AXI4-Stream on the east edge, in the gap between u_merge and u_row_b
set merge_bottom [to_um [[[lindex $column 2] getBBox] yMin]]
set row_b_top    [to_um [[[lindex $column 3] getBBox] yMax]]
set stream_pins {}
set channel_pins {}
set north_pins {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] ne "SIGNAL" || [string match lane_* $name] || $name eq "core_clk"} {
        continue
    }
    set partition_only 1
    foreach iterm [[$bterm getNet] getITerms] {
        if {[lsearch -exact $partitions [$iterm getInst]] < 0} {
            set partition_only 0
        }
    }
    if {[string match m_axis_* $name]} {
        lappend stream_pins $name
    } elseif {$partition_only} {
        lappend channel_pins $name
    } else {
        lappend north_pins $name
    }
}
# The stream pins are spread evenly over the whole gap, in bit order from
# the north. Left to the pin placer they bunched at its south end, where the
# wires that turn into them overfilled the last column of gcells.
set stream_pins [lsort -dictionary -decreasing $stream_pins]
set stream_low  [expr {$row_b_top + 5}]
set stream_high [expr {$merge_bottom - 5}]
set stream_step [expr {($stream_high - $stream_low) / ([llength $stream_pins] - 1)}]
set index 0
foreach name $stream_pins {
    set y [expr {round(($stream_high - $index * $stream_step) / 0.42) * 0.42}]
    place_pin -pin_name $name -layer Metal3 -location [list $die_width $y] -pin_size [list $pin_depth $pin_width] \
        -force_to_die_boundary
    incr index
}

# Pins wired to the partitions alone (their scan chains) above the
# channel on either side of core_clk, so that their wires run south in it
set half [expr {[llength $channel_pins] / 2}]
set_io_pin_constraint -pin_names [lrange $channel_pins 0 [expr {$half - 1}]] \
    -region top:[expr {$partition_east + 1}]-[expr {$boundary - 1.5}]
set_io_pin_constraint -pin_names [lrange $channel_pins $half end] \
    -region top:[expr {$boundary + 1.5}]-[expr {$partition_east + $trunk_channel - 1}]

# register port, resets and the top's scan chains over the top strip
set_io_pin_constraint -pin_names $north_pins -region top:[expr {$partition_east + $trunk_channel + 10}]-[expr {$die_width - 20}]

place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 0.84 -corner_avoidance 10
