# ============================================================================
# check_floorplan.tcl : floorplan and scan targets on a placed DEF
# ============================================================================

# Targets from the specification's floorplan and scan sections
set required_utilization 0.56
set utilization_tolerance 0.01
set largest_channel 30.0
set chains_per_level 4
set top_signal_layer Metal5

set level $::env(CHECK_LEVEL)
foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
source [file join [file dirname [file normalize [info script]]] .. flow $level settings.tcl]
if {[info exists ::env(CHECK_FAULTS)]} {
    source $::env(CHECK_FAULTS)
}

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
set failures 0

proc verdict {ok item detail} {
    global failures
    puts [format "%-4s %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
    if {!$ok} {
        incr failures
    }
}

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc box_um {box} {
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

set die  [box_um [$block getDieArea]]
set core [box_um [$block getCoreArea]]
lassign $die die_left die_bottom die_right die_top

# ----------------------------------------------------------------------------
# Macros and hardened blocks
# ----------------------------------------------------------------------------

set macros [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macros [$inst getName] $inst
    }
}

proc find_macro {pattern} {
    foreach name [dict keys $::macros] {
        if {[string match $pattern $name]} {
            return [dict get $::macros $name]
        }
    }
    error "no macro matches $pattern"
}

# Side of the macro on which its signal pins lie. Pins along one edge span
# that edge, so the narrow extent of their bounding box names the side.
proc pin_side {inst} {
    set left 1e12
    set bottom 1e12
    set right -1e12
    set top -1e12
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
            continue
        }
        set box [$iterm getBBox]
        set left   [expr {min($left,   [um [$box xMin]])}]
        set bottom [expr {min($bottom, [um [$box yMin]])}]
        set right  [expr {max($right,  [um [$box xMax]])}]
        set top    [expr {max($top,    [um [$box yMax]])}]
    }
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    if {$right - $left < $top - $bottom} {
        return [expr {($left - $x0) < ($x1 - $right) ? "west" : "east"}]
    }
    return [expr {($bottom - $y0) < ($y1 - $top) ? "south" : "north"}]
}

# ----------------------------------------------------------------------------
# Utilization: standard cells over rows, before timing repair
# ----------------------------------------------------------------------------

set cell_area 0.0
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} {
        continue
    }
    lappend cells $inst
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
set utilization [expr {$cell_area / $row_area}]
if {[info exists ::env(CHECK_VARIANT)]} {
    # A revision keeps release 1.0's outline, so its utilization follows
    # its cells and is reported, while the outline is held
    puts [format "INFO utilization %.2f %% of %.0f um2 of rows (%.0f um2 of cells), outline of release 1.0" \
          [expr {100 * $utilization}] $row_area $cell_area]
    verdict [expr {abs($die_right - $die_left - $die_width) < 0.005 && abs($die_top - $die_bottom - $die_height) < 0.005}] \
        outline [format "die %.2f x %.2f um, release 1.0 %.2f x %.2f um" \
                 [expr {$die_right - $die_left}] [expr {$die_top - $die_bottom}] $die_width $die_height]
} elseif {$level eq "lane_slice"} {
    verdict [expr {abs($utilization - $required_utilization) <= $utilization_tolerance}] utilization \
        [format "%.2f %% of %.0f um2 of rows (%.0f um2 of cells), target 56 +/- 1 %%" \
         [expr {100 * $utilization}] $row_area $cell_area]
    verdict [expr {$target_utilization == $required_utilization}] utilization_setting \
        "flow setting $target_utilization"
} else {
    puts [format "INFO utilization %.2f %% (the target binds the partitions)" [expr {100 * $utilization}]]
}

# ----------------------------------------------------------------------------
# Keep-outs: no cell within a macro's halo
# ----------------------------------------------------------------------------

set intruders {}
foreach {name inst} $macros {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set x0 [expr {$x0 - $macro_halo + 0.01}]
    set y0 [expr {$y0 - $macro_halo + 0.01}]
    set x1 [expr {$x1 + $macro_halo - 0.01}]
    set y1 [expr {$y1 + $macro_halo - 0.01}]
    foreach cell $cells {
        lassign [box_um [$cell getBBox]] a0 b0 a1 b1
        if {$a1 > $x0 && $a0 < $x1 && $b1 > $y0 && $b0 < $y1} {
            lappend intruders "[$cell getName] at $name"
        }
    }
}
verdict [expr {[llength $intruders] == 0}] keep_outs \
    "[llength $intruders] cells inside a $macro_halo um halo [lrange $intruders 0 4]"
verdict [expr {$macro_halo >= 10.0}] halo_setting "halo $macro_halo um"

# ----------------------------------------------------------------------------
# Pins: side of every port
# ----------------------------------------------------------------------------

proc port_side {bterm} {
    set box [$bterm getBBox]
    lassign [box_um $box] x0 y0 x1 y1
    set distances [dict create west [expr {$x0 - $::die_left}] east [expr {$::die_right - $x1}] \
                               south [expr {$y0 - $::die_bottom}] north [expr {$::die_top - $y1}]]
    set side west
    foreach {name distance} $distances {
        if {$distance < [dict get $distances $side]} {
            set side $name
        }
    }
    return $side
}

proc expected_side {name} {
    if {$::level eq "lane_slice"} {
        if {[regexp {^lane_} $name] && $name ne "lane_enabled"} {
            return west
        }
        return east
    }
    if {[regexp {^lane_} $name]} {
        return west
    }
    if {[regexp {^m_axis_} $name]} {
        return east
    }
    return north
}

set misplaced {}
set pin_layers {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    if {[$bterm getBBox] eq "NULL"} {
        lappend misplaced "$name unplaced"
        continue
    }
    set side [port_side $bterm]
    if {$side ne [expected_side $name]} {
        lappend misplaced "$name $side"
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend pin_layers [[$box getTechLayer] getName]
        }
    }
}
verdict [expr {[llength $misplaced] == 0}] pin_sides "[llength $misplaced] ports off their edge [lrange $misplaced 0 5]"

# ----------------------------------------------------------------------------
# Level floorplan
# ----------------------------------------------------------------------------

if {$level eq "lane_slice"} {
    lassign $core core_left core_bottom core_right core_top
    set ring0 [find_macro u_ring0*]
    set ring1 [find_macro u_ring1*]
    set table [find_macro u_table*]
    lassign [box_um [$ring0 getBBox]] x0 y0 x1 y1
    verdict [expr {abs($y1 - $core_top) < 0.01 && $x1 <= $core_right && $core_right - $x1 < 1.0}] u_ring0_place \
        "north edge, east-justified: [format "%.2f %.2f %.2f %.2f" $x0 $y0 $x1 $y1]"
    lassign [box_um [$ring1 getBBox]] x0 y0 x1 y1
    verdict [expr {abs($y0 - $core_bottom) < 0.01 && $x1 <= $core_right && $core_right - $x1 < 1.0}] u_ring1_place \
        "south edge, east-justified: [format "%.2f %.2f %.2f %.2f" $x0 $y0 $x1 $y1]"
    verdict [expr {[pin_side $ring0] eq "south"}] u_ring0_pins "[$ring0 getOrient], pins face [pin_side $ring0]"
    verdict [expr {[pin_side $ring1] eq "north"}] u_ring1_pins "[$ring1 getOrient], pins face [pin_side $ring1]"
    lassign [box_um [$table getBBox]] x0 y0 x1 y1
    set west_third [expr {$core_left + ($core_right - $core_left) / 3.0}]
    verdict [expr {$x1 <= $west_third}] u_table_place "x [format "%.2f-%.2f" $x0 $x1], west third ends at [format %.2f $west_third]"
    verdict [expr {[$table getOrient] in {R90 R270 MXR90 MYR90} && [pin_side $table] eq "east"}] u_table_pins \
        "[$table getOrient], pins face [pin_side $table]"

    # clocks at mid-height of their edges
    set middle [expr {($die_bottom + $die_top) / 2.0}]
    foreach {clock side} {lane_clk west core_clk east} {
        lassign [box_um [[$block findBTerm $clock] getBBox]] x0 y0 x1 y1
        verdict [expr {abs(($y0 + $y1) / 2.0 - $middle) < 5.0 && [port_side [$block findBTerm $clock]] eq $side}] \
            ${clock}_pin "$side edge at y [format %.2f [expr {($y0 + $y1) / 2.0}]], middle [format %.2f $middle]"
    }
} else {
    # partitions stacked on the west edge, lane 0 north, one orientation
    set lanes {}
    for {set k 0} {$k < 4} {incr k} {
        lappend lanes [find_macro u_lane$k]
    }
    set orients [lsort -unique [lmap lane $lanes {$lane getOrient}]]
    verdict [expr {[llength $orients] == 1}] partition_orientation "[join $orients ,]"
    set channels {}
    set order_ok 1
    for {set k 1} {$k < 4} {incr k} {
        lassign [box_um [[lindex $lanes [expr {$k - 1}]] getBBox]] a0 b0 a1 b1
        lassign [box_um [[lindex $lanes $k] getBBox]] x0 y0 x1 y1
        lappend channels [format %.2f [expr {$b0 - $y1}]]
        if {$y1 > $b0} {
            set order_ok 0
        }
    }
    set widest [tcl::mathfunc::max {*}$channels]
    verdict [expr {$order_ok && $widest <= $largest_channel}] partition_stack "lane 0 north, channels $channels um"
    set west_edges [lmap lane $lanes {format %.2f [lindex [box_um [$lane getBBox]] 0]}]
    verdict [expr {[llength [lsort -unique $west_edges]] == 1}] partition_column "west edges at $west_edges um"

    # five macros in one column on the east, pins west, in data-flow order
    set column {u_feature_lo u_row_a u_merge u_row_b u_feature_hi}
    set previous_bottom 1e12
    set column_ok 1
    set facing {}
    foreach name $column {
        set inst [find_macro ${name}*]
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        if {$y1 > $previous_bottom} {
            set column_ok 0
        }
        set previous_bottom $y0
        lappend facing "$name [$inst getOrient] [pin_side $inst]"
        if {[pin_side $inst] ne "west"} {
            set column_ok 0
        }
        if {$x0 < [lindex [box_um [[lindex $lanes 0] getBBox]] 2]} {
            set column_ok 0
        }
    }
    verdict $column_ok macro_column [join $facing ", "]

    # AXI4-Stream pins between u_merge and u_row_b
    lassign [box_um [[find_macro u_merge*] getBBox]] x0 merge_bottom x1 y1
    lassign [box_um [[find_macro u_row_b*] getBBox]] x0 y0 x1 row_b_top
    set outside {}
    foreach bterm [$block getBTerms] {
        if {[string match m_axis_* [$bterm getName]]} {
            lassign [box_um [$bterm getBBox]] a0 b0 a1 b1
            if {$b0 < $row_b_top || $b1 > $merge_bottom} {
                lappend outside [$bterm getName]
            }
        }
    }
    verdict [expr {[llength $outside] == 0}] axi_pins "[llength $outside] outside [format %.2f-%.2f $row_b_top $merge_bottom] um"

    # core_clk above the boundary between the partitions and the top strip
    set boundary [lindex [box_um [[lindex $lanes 0] getBBox]] 2]
    lassign [box_um [[$block findBTerm core_clk] getBBox]] x0 y0 x1 y1
    verdict [expr {abs(($x0 + $x1) / 2.0 - $boundary) <= $largest_channel}] core_clk_pin \
        "x [format %.2f [expr {($x0 + $x1) / 2.0}]], boundary [format %.2f $boundary]"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

proc net_of {iterm} {
    set net [$iterm getNet]
    return [expr {$net eq "NULL" ? "" : $net}]
}

proc clock_root {inst pin} {
    set net [net_of [$inst findITerm $pin]]
    for {set depth 0} {$depth < 64 && $net ne ""} {incr depth} {
        if {[llength [$net getBTerms]] > 0} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return [$net getName]
        }
        set source [$driver getInst]
        set master [[$source getMaster] getName]
        if {[regexp {_(buf|inv|clkbuf|clkinv)_} $master]} {
            set net [net_of [$source findITerm A]]
        } elseif {[regexp {lgcp} $master]} {
            set net [net_of [$source findITerm CLK]]
        } else {
            return [$source getName]
        }
    }
    return ""
}

# Spare flops (spare_*) wait for a metal-only ECO and join no chain
set scan_flops 0
set spare_flops 0
foreach inst $cells {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
        if {[string match spare_* [$inst getName]]} {
            incr spare_flops
        } else {
            incr scan_flops
        }
    }
}

# Walk each chain from its scan input, through SCD and lockup latches
set chained 0
set chain_notes {}
set chains_ok 1
for {set c 0} {$c < [llength $scan_in_ports]} {incr c} {
    set port_in  [lindex $scan_in_ports $c]
    set port_out [lindex $scan_out_ports $c]
    set net [net_of [$block findBTerm $port_in]]
    set length 0
    set lockups 0
    set last ""
    set last_tree ""
    set broken ""
    while {$net ne ""} {
        set next ""
        foreach iterm [$net getITerms] {
            set pin [[$iterm getMTerm] getName]
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {$pin eq "SCD"} {
                set next $inst
                break
            }
            if {$pin eq "D" && [string match sg13g2_dllrq_1 $master]} {
                set next $inst
                break
            }
        }
        if {$next eq ""} {
            break
        }
        if {[[$next getMaster] getName] eq "sg13g2_dllrq_1"} {
            incr lockups
            set lockup_tree [clock_root $next GATE_N]
            if {$lockup_tree ne $last_tree} {
                set broken "lockup [$next getName] not on the launching tree"
            }
            set net [net_of [$next findITerm Q]]
            set last_tree "lockup"
            continue
        }
        set tree [clock_root $next CLK]
        if {$last_tree ne "" && $last_tree ne "lockup" && $tree ne $last_tree} {
            set broken "tree changes at [$next getName] without a lockup latch"
        }
        set last_tree $tree
        set last $next
        incr length
        if {$length > 100000} {
            set broken loop
            break
        }
        set net [net_of [$next findITerm Q]]
    }
    set ends_on_port [expr {$net ne "" && [lsearch -exact [lmap b [$net getBTerms] {$b getName}] $port_out] >= 0}]
    set first_stage [expr {$last ne "" && [string match *stage1* [$last getName]]}]
    if {!$ends_on_port || $broken ne "" || $first_stage || $length == 0} {
        set chains_ok 0
    }
    incr chained $length
    lappend chain_notes "$port_in->$port_out $length flops $lockups lockups[expr {$ends_on_port ? "" : " open end"}][expr {$first_stage ? " ends on a first stage" : ""}][expr {$broken ne "" ? " $broken" : ""}]"
}
verdict [expr {$chains_ok && [llength $scan_in_ports] == $chains_per_level}] scan_chains [join $chain_notes "; "]
verdict [expr {$chained == $scan_flops && $scan_flops > 0}] scan_coverage \
    "$chained of $scan_flops scan flops on a chain, $spare_flops spare flops apart"

# partition chains reach the top's scan ports
if {$level eq "volume_assembler"} {
    set joined 0
    for {set k 0} {$k < 4} {incr k} {
        set lane [find_macro u_lane$k]
        for {set j 0} {$j < 4} {incr j} {
            set bit [expr {4 * $k + $j}]
            set in_net  [net_of [$lane findITerm "scan_in\[$j\]"]]
            set out_net [net_of [$lane findITerm "scan_out\[$j\]"]]
            if {$in_net ne "" && $out_net ne "" \
                && [lsearch -exact [lmap b [$in_net getBTerms] {$b getName}] "scan_in\[$bit\]"] >= 0 \
                && [lsearch -exact [lmap b [$out_net getBTerms] {$b getName}] "scan_out\[$bit\]"] >= 0} {
                incr joined
            }
        }
    }
    verdict [expr {$joined == 16}] partition_chains "$joined of 16 partition chains on scan_in/scan_out\[15:0\]"
}

# ----------------------------------------------------------------------------
# Layers: signals up to Metal5, nothing on TopMetal2
# ----------------------------------------------------------------------------

set top_routing [[$tech findLayer $top_signal_layer] getRoutingLevel]
set high_pins [lsearch -all -inline -not -regexp $pin_layers {^Metal[1-5]$}]
set high_wires 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    foreach shape [$wire getShapes] {
        if {[$shape isVia]} {
            continue
        }
        if {[[$shape getTechLayer] getRoutingLevel] > $top_routing} {
            incr high_wires
        }
    }
}
verdict [expr {[llength $high_pins] == 0 && $high_wires == 0}] signal_layers \
    "[llength $high_pins] signal pins and $high_wires wire segments above $top_signal_layer"
verdict [expr {$signal_layers eq "Metal2-$top_signal_layer"}] signal_layer_setting "routing layers $signal_layers"

set top_metal2 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                if {[[$via getTopLayer] getName] eq "TopMetal2"} {
                    incr top_metal2
                }
            } elseif {[[$box getTechLayer] getName] eq "TopMetal2"} {
                incr top_metal2
            }
        }
    }
}
foreach layer $pin_layers {
    if {$layer eq "TopMetal2"} {
        incr top_metal2
    }
}
verdict [expr {$top_metal2 == 0}] no_topmetal2 "$top_metal2 shapes on TopMetal2 or TopVia2"

# ----------------------------------------------------------------------------

if {$failures > 0} {
    puts "FLOORPLAN CHECK FAIL: $failures items"
    exit 1
}
puts "FLOORPLAN CHECK PASS"
exit 0
