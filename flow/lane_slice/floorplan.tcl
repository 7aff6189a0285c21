# ============================================================================
# floorplan.tcl : lane_slice outline, macros and pins
# ============================================================================

source $flow_dir/grid_settings.tcl
source $flow_dir/floorplan_procs.tcl
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set site_width 0.48
set row_height 3.78

# ----------------------------------------------------------------------------
# Macros by master
# ----------------------------------------------------------------------------

set rings {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "RM_IHPSG13_1P_256x64_c2_bm_bist"} {
        lappend rings $inst
    } elseif {$master eq "RM_IHPSG13_1P_256x32_c2_bm_bist"} {
        set table $inst
    }
}
set rings [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $rings]
if {[llength $rings] != 2 || ![info exists table]} {
    error "lane_slice needs two ring banks and one table macro"
}
set ring_north [lindex $rings 0]
set ring_south [lindex $rings 1]
foreach {name inst} [list u_ring0 $ring_north u_ring1 $ring_south u_table $table] {
    if {![string match "${name}*" [$inst getName]]} {
        error "macro [$inst getName] is not $name"
    }
}

lassign [master_size $ring_north] ring_width ring_height
lassign [master_size $table] table_length table_depth

# ----------------------------------------------------------------------------
# Outline and the scan-inserted cell area
# ----------------------------------------------------------------------------

set cell_area [scan_cell_area]

# Outline, macros and rows for one core size; returns the row area
proc build_outline {width height} {
    global block dbu margin_x margin_y flow_dir site_width row_height macro_halo
    global ring_north ring_south table ring_width ring_height table_length table_depth
    global tm1_pitch tm1_offset tm1_width core_left core_bottom core_right core_top rail_channel

    initialize_floorplan -site CoreSite \
        -die_area  [list 0 0 [expr {$width + 2 * $margin_x}] [expr {$height + 2 * $margin_y}]] \
        -core_area [list $margin_x $margin_y [expr {$margin_x + $width}] [expr {$margin_y + $height}]]
    source $flow_dir/tracks.tcl

    # the floorplan snaps the core to whole rows
    set core [$block getCoreArea]
    set core_left   [expr {double([$core xMin]) / $dbu}]
    set core_bottom [expr {double([$core yMin]) / $dbu}]
    set core_right  [expr {double([$core xMax]) / $dbu}]
    set core_top    [expr {double([$core yMax]) / $dbu}]

    # Ring banks on the north and south edges, east-justified, pins toward
    # the core. The pins lie on the bottom edge of the unrotated macro.
    # Placement snaps them onto tracks, so one site is left at the east.
    set ring_x [expr {$core_right - $ring_width - $site_width}]
    foreach inst [list $ring_north $ring_south $table] {
        $inst setPlacementStatus NONE
    }
    place_macro -macro_name [$ring_north getName] -orientation R0 \
        -location [list $ring_x [expr {$core_top - $ring_height}]]
    place_macro -macro_name [$ring_south getName] -orientation MX \
        -location [list $ring_x $core_bottom]

    # Table in the west third, R90 so that its pins face east, as far east
    # as the banks' halo allows, which leaves the west edge to the lane
    # logic. A channel of rows stays between the table and the banks, since
    # the rails there join the west part of the grid to the rest.
    set table_y [expr {$core_bottom + round(($core_top - $core_bottom - $table_length) / 2.0 / $row_height) * $row_height}]
    set target [expr {min($core_left + ($core_right - $core_left) / 6.0, \
                          $ring_x - 2 * $macro_halo - $table_depth - $rail_channel)}]
    set straps {}
    for {set x [expr {$core_left + $tm1_offset}]} {$x < $core_right} {set x [expr {$x + $tm1_pitch}]} {
        lappend straps $x
    }
    # The rails of the channel are the only join between the west part of
    # the grid and the rest, and a rail joins the grid only where a strap
    # of its own net crosses it. The table moves west until the channel
    # holds a VDD and a VSS strap.
    set channel_east [expr {$ring_x - $macro_halo}]
    set target [snap $target $site_width]
    while 1 {
        set table_x [place_on_straps $table R90 $target $table_y \
                     [expr {$core_left + $macro_halo}] $straps $tm1_width]
        set channel_west [expr {$table_x + $table_depth + $macro_halo}]
        set nets_in_channel 0
        foreach shift [list 0.0 [expr {$tm1_pitch / 2.0}]] {
            foreach strap $straps {
                set x [expr {$strap + $shift}]
                if {$x - $tm1_width / 2.0 >= $channel_west && $x + $tm1_width / 2.0 <= $channel_east} {
                    incr nets_in_channel
                    break
                }
            }
        }
        if {$nets_in_channel == 2} {
            break
        }
        set target [expr {$table_x - $site_width}]
    }
    puts [format "FLOORPLAN: table at x %.3f, rail channel %.2f to %.2f um" $table_x $channel_west $channel_east]

    # keep-outs: no rows under a macro or its halo
    cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 10

    return [row_area]
}

# The outline was fixed at RTL freeze. A change of cell area must fit it,
# so the floorplan stops where the rows could not take the cells at the
# placement density.
set core_width  [expr {$die_width - 2 * $margin_x}]
set core_height [expr {$die_height - 2 * $margin_y}]
set row_area [build_outline $core_width $core_height]
set utilization [expr {$cell_area / $row_area}]
puts [format "FLOORPLAN: core %.2f x %.2f um, rows %.0f um2, utilization %.2f %%" \
      $core_width $core_height $row_area [expr {100 * $utilization}]]
if {$utilization > $place_density} {
    error [format "cells of %.0f um2 do not fit the fixed outline at a density of %.2f" $cell_area $place_density]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set die [$block getDieArea]
set die_width  [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set pin_depth 1.0
set pin_width 0.2
set middle_y [expr {round(($die_height / 2.0) / 0.42) * 0.42}]

# Clocks at mid-height: lane_clk west for its own tree, core_clk east where
# the top's trunk meets it
place_pin -pin_name lane_clk -layer Metal3 -location [list 0 $middle_y] -pin_size [list $pin_depth $pin_width] \
    -force_to_die_boundary
place_pin -pin_name core_clk -layer Metal3 -location [list $die_width $middle_y] -pin_size [list $pin_depth $pin_width] \
    -force_to_die_boundary

# lane inputs west, around the middle
set west_pins [list lane_rst_n]
foreach port [$block getBTerms] {
    if {[string match lane_data* [$port getName]]} {
        lappend west_pins [$port getName]
    }
}
set_io_pin_constraint -pin_names $west_pins \
    -region left:[expr {$middle_y - 60}]-[expr {$middle_y + 60}]

# every other port east, between the ring banks
set east_pins {}
foreach port [$block getBTerms] {
    set name [$port getName]
    if {[lsearch -exact [concat $west_pins {lane_clk core_clk}] $name] < 0 && [$port getSigType] eq "SIGNAL"} {
        lappend east_pins $name
    }
}
set east_low  [expr {$core_bottom + $ring_height + $macro_halo + 5.0}]
set east_high [expr {$core_top - $ring_height - $macro_halo - 5.0}]
set_io_pin_constraint -pin_names $east_pins -region right:$east_low-$east_high

place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 0.84 -corner_avoidance 10
