# ============================================================================
# functional_eco.tcl : gate-level patch on a signed-off routed database
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/checks.tcl

set block_db [ord::get_db]
read_db $::env(ECO_START)
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $flow_dir/rc.tcl

# gates, new registers and register inputs of the patch
source $::env(ECO_PATCH)
set prefix $::env(ECO_PREFIX)

# The global routes of the start stay as they are, and only the nets whose
# pins change are routed again
global_route -start_incremental

# ----------------------------------------------------------------------------
# Objects by the names the netlists give them
# ----------------------------------------------------------------------------

# The database escapes the brackets of flattened names
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
    foreach candidate [list $name [db_name $name]] {
        set inst [$::block findInst $candidate]
        if {$inst ne "NULL" && $inst ne ""} {
            return $inst
        }
    }
    error "ECO: no instance $name"
}

proc find_net {name} {
    foreach candidate [list $name [db_name $name]] {
        set net [$::block findNet $candidate]
        if {$net ne "NULL" && $net ne ""} {
            return $net
        }
    }
    error "ECO: no net $name"
}

# A reset or clock net kept from repair takes its new pin all the same
proc attach {iterm net} {
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $kept
}

proc detach {iterm} {
    set net [$iterm getNet]
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm disconnect
    $net setDoNotTouch $kept
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# placed pins of a net, optionally only those of one pin name
proc net_points {net {pin_name ""}} {
    set points {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
            continue
        }
        if {$pin_name ne "" && [[$iterm getMTerm] getName] ne $pin_name} {
            continue
        }
        # a hardened block's pin lies on its edge, far from its centre
        if {[[$inst getMaster] isBlock]} {
            lassign [$iterm getAvgXY] found x y
            if {$found} {
                lappend points [list $x $y]
                continue
            }
        }
        lappend points [center $inst]
    }
    return $points
}

proc mean {points} {
    set n [llength $points]
    if {$n == 0} {
        return ""
    }
    set x 0
    set y 0
    foreach point $points {
        incr x [lindex $point 0]
        incr y [lindex $point 1]
    }
    return [list [expr {$x / $n}] [expr {$y / $n}]]
}

# ----------------------------------------------------------------------------
# New cells and nets
# ----------------------------------------------------------------------------

# New registers are built as the scan twins that the flow's scan swap gives
set scan_twin [dict create \
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 \
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1  sg13g2_dfrbp_2  sg13g2_sdfrbp_2]

set new_nets [dict create]
proc new_net {name} {
    if {![dict exists $::new_nets $name]} {
        dict set ::new_nets $name [odb::dbNet_create $::block $name]
    }
    return [dict get $::new_nets $name]
}

set new_insts {}
set connections [dict create]
foreach item [concat $eco_gates $eco_registers] {
    lassign $item name master pins
    if {[dict exists $scan_twin $master]} {
        set master [dict get $scan_twin $master]
    }
    set inst [odb::dbInst_create $block [$block_db findMaster $master] [db_name $name]]
    if {$inst eq "NULL" || $inst eq ""} {
        error "ECO: $name of $master not created"
    }
    lappend new_insts $inst
    dict set connections $inst $pins
}
puts "ECO: [llength $new_insts] cells created"

# A new cell goes to the mean of the placed pins that it reaches through
# new nets and through layout nets that have one candidate. A layout net
# with several candidates, the buffered copies of one signal, is then taken
# where it passes nearest.
proc known_points {inst} {
    set points {}
    foreach connection [dict get $::connections $inst] {
        lassign $connection pin reference
        lassign $reference kind nets
        if {$kind eq "new"} {
            foreach point [net_points [new_net $nets]] {
                lappend points $point
            }
        } elseif {$kind eq "old" && [llength $nets] == 1} {
            foreach point [net_points [find_net [lindex $nets 0]]] {
                lappend points $point
            }
        }
    }
    return $points
}

# the register inputs of the patch are the first anchors
set replaced_nets {}
foreach item $eco_reconnect {
    lassign $item name pin reference
    set inst [find_inst $name]
    set iterm [$inst findITerm $pin]
    set old_net [$iterm getNet]
    lappend replaced_nets $old_net
    detach $iterm
    attach $iterm [new_net [lindex $reference 1]]
}

# targets, refined as neighbours on the patch's own nets get theirs
set sharing [dict create]
foreach inst $new_insts {
    foreach connection [dict get $connections $inst] {
        lassign [lindex $connection 1] kind nets
        if {$kind eq "new"} {
            dict lappend sharing $nets $inst
        }
    }
}
set target [dict create]
for {set pass 0} {$pass < 6} {incr pass} {
    foreach inst $new_insts {
        set points [known_points $inst]
        foreach connection [dict get $connections $inst] {
            lassign [lindex $connection 1] kind nets
            if {$kind ne "new"} {
                continue
            }
            foreach other [dict get $sharing $nets] {
                if {$other ne $inst && [dict exists $target $other]} {
                    lappend points [dict get $target $other]
                }
            }
        }
        if {[llength $points] > 0} {
            dict set target $inst [mean $points]
        }
    }
}

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------

proc load_count {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return $loads
}

proc driver_point {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list [center [$iterm getInst]]]
        }
    }
    return {}
}

# The nearest of several candidates that has room for one more load under
# the Liberty fanout limit. A clock or reset pin takes a leaf of its tree,
# one that drives pins of that name, whose driver lies nearest, so that the
# new wire adds the least delay to the leaf's other registers and its own.
set max_fanout 8
proc nearest_net {nets point pin} {
    set best ""
    set best_distance ""
    foreach name $nets {
        set net [find_net $name]
        if {[llength $nets] > 1 && [load_count $net] >= $::max_fanout} {
            continue
        }
        if {$pin in {CLK RESET_B}} {
            set points [expr {[llength [net_points $net $pin]] > 0 ? [driver_point $net] : {}}]
        } else {
            set points [net_points $net]
        }
        foreach candidate $points {
            set d [distance $point $candidate]
            if {$best_distance eq "" || $d < $best_distance} {
                set best_distance $d
                set best $net
            }
        }
    }
    if {$best eq ""} {
        error "ECO: no placed candidate for pin $pin among $nets"
    }
    return $best
}

# Where every reset leaf near a new register already drives the fanout
# limit, the nearest leaf gives its load nearest the register to a new leaf
# buffer beside them, which drives that load and the register. The leaf keeps
# its count, and no reset wire runs across the block.
set leaf_reach [expr {100 * $dbu}]
set leaf_splits {}
proc split_leaf {nets point} {
    set best ""
    set best_distance ""
    foreach name $nets {
        set net [find_net $name]
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] ne "RESET_B"} {
                continue
            }
            set d [distance $point [center [$iterm getInst]]]
            if {$best_distance eq "" || $d < $best_distance} {
                set best_distance $d
                set best $iterm
            }
        }
    }
    set leaf [$best getNet]
    set index [llength $::leaf_splits]
    set buffer [odb::dbInst_create $::block [$::block_db findMaster sg13g2_buf_2] "${::prefix}reset_leaf_${index}"]
    set branch [odb::dbNet_create $::block "${::prefix}reset_leaf_${index}_net"]
    detach $best
    attach $best $branch
    attach [$buffer findITerm A] $leaf
    [$buffer findITerm X] connect $branch
    $branch setDoNotTouch 1
    lappend ::new_insts $buffer
    dict set ::connections $buffer {}
    dict set ::target $buffer [mean [list $point [center [$best getInst]]]]
    dict set ::touched_nets [$leaf getName] $leaf
    lappend ::leaf_splits "[$buffer getName] on [$leaf getName] drives [[$best getInst] getName]"
    return $branch
}

set touched_nets [dict create]
foreach inst $new_insts {
    if {![dict exists $target $inst]} {
        error "ECO: [$inst getName] reaches no placed pin"
    }
    foreach connection [dict get $connections $inst] {
        lassign $connection pin reference
        lassign $reference kind nets
        switch $kind {
            new {
                set net [new_net $nets]
            }
            old {
                set here [dict get $target $inst]
                set net [nearest_net $nets $here $pin]
                if {$pin eq "RESET_B" && [distance $here [lindex [driver_point $net] 0]] > $leaf_reach} {
                    set net [split_leaf $nets $here]
                    puts "ECO: reset leaf split, [lindex $leaf_splits end]"
                }
                dict set touched_nets [$net getName] $net
            }
            default {
                error "ECO: [$inst getName]/$pin needs a tie cell, which the patch does not place"
            }
        }
        attach [$inst findITerm $pin] $net
    }
}
dict for {name net} $new_nets {
    dict set touched_nets $name $net
}
foreach net $replaced_nets {
    dict set touched_nets [$net getName] $net
}

# ----------------------------------------------------------------------------
# Scan: a new register joins the chain of a scan flop on its clock leaf
# ----------------------------------------------------------------------------

# The neighbour's successor in the chain takes the new flop's output, so the
# chain grows by one inside the same tree and no lockup latch is needed
proc chain_successor {flop} {
    set net [[$flop findITerm Q] getNet]
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            return $iterm
        }
    }
    return ""
}

set stitched {}
foreach item $eco_registers {
    set inst [find_inst [lindex $item 0]]
    set clock_net [[$inst findITerm CLK] getNet]
    set here [dict get $target $inst]
    set neighbour ""
    set best ""
    foreach iterm [$clock_net getITerms] {
        set flop [$iterm getInst]
        if {$flop eq $inst || [[$flop getMaster] findMTerm SCD] eq "NULL" || [chain_successor $flop] eq ""} {
            continue
        }
        set d [distance $here [center $flop]]
        if {$best eq "" || $d < $best} {
            set best $d
            set neighbour $flop
        }
    }
    if {$neighbour eq ""} {
        error "ECO: no chained scan flop on the clock net of [$inst getName]"
    }
    set successor [chain_successor $neighbour]
    set link [[$neighbour findITerm Q] getNet]
    set output [[$inst findITerm Q] getNet]
    detach $successor
    attach $successor $output
    attach [$inst findITerm SCD] $link
    attach [$inst findITerm SCE] [[$neighbour findITerm SCE] getNet]
    foreach net [list $link $output [[$neighbour findITerm SCE] getNet]] {
        dict set touched_nets [$net getName] $net
    }
    lappend stitched "[$inst getName] after [$neighbour getName] before [[$successor getInst] getName]"
}
foreach line $stitched {
    puts "ECO: scan $line"
}

# ----------------------------------------------------------------------------
# Dead logic: cells left driving nothing once their registers took the patch
# ----------------------------------------------------------------------------

proc is_diode {iterm} {
    return [string match "sg13g2_antenna*" [[[$iterm getInst] getMaster] getName]]
}

set removed_cells {}
# by name, since a net reached twice may be gone by its second turn
set queue [lmap net $replaced_nets {$net getName}]
while {[llength $queue] > 0} {
    set net [$block findNet [lindex $queue 0]]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || $net eq ""} {
        continue
    }
    if {[llength [$net getBTerms]] > 0} {
        continue
    }
    set loads 0
    set driver ""
    set diodes {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[is_diode $iterm]} {
            lappend diodes [$iterm getInst]
        } elseif {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads > 0 || $driver eq ""} {
        continue
    }
    set cell [$driver getInst]
    set master [$cell getMaster]
    if {[$master isBlock] || [$master isSequential] || [$master findMTerm SCD] ne "NULL"
        || [llength [lsearch -all [lmap i [$cell getITerms] {$i isOutputSignal}] 1]] != 1} {
        continue
    }
    set inputs {}
    foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    foreach diode $diodes {
        lappend removed_cells [$diode getName]
        odb::dbInst_destroy $diode
    }
    lappend removed_cells [$cell getName]
    dict unset touched_nets [$net getName]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
    foreach input $inputs {
        dict set touched_nets [$input getName] $input
        lappend queue [$input getName]
    }
}
puts "ECO: [llength $removed_cells] cells removed that drove nothing: [join $removed_cells { }]"

# ----------------------------------------------------------------------------
# Placement in free sites: fill cells give way where a new cell goes
# ----------------------------------------------------------------------------

# Each row's runs of fill cells, which are legal sites by construction
set site_width 0
set row_of [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict set row_of [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
    set site_width [[$row getSite] getWidth]
}
set fills [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
        set box [$inst getBBox]
        dict lappend fills [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
}

# free runs of a row: merged neighbouring fill cells
proc free_runs {y} {
    set runs {}
    if {![dict exists $::fills $y]} {
        return $runs
    }
    set start ""
    foreach cell [lsort -integer -index 0 [dict get $::fills $y]] {
        lassign $cell x0 x1
        if {$start ne "" && $x0 == $end} {
            set end $x1
            continue
        }
        if {$start ne ""} {
            lappend runs [list $start $end]
        }
        set start $x0
        set end $x1
    }
    if {$start ne ""} {
        lappend runs [list $start $end]
    }
    return $runs
}

set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
set placed_cells {}
foreach inst $new_insts {
    lassign [dict get $target $inst] tx ty
    set width [[$inst getMaster] getWidth]
    set best ""
    foreach y [dict keys $row_of] {
        set dy [expr {abs($y + $row_height / 2 - $ty)}]
        if {$best ne "" && $dy >= [lindex $best 0]} {
            continue
        }
        lassign [dict get $row_of $y] row_x0
        foreach run [free_runs $y] {
            lassign $run x0 x1
            if {$x1 - $x0 < $width} {
                continue
            }
            set x [expr {$tx - $width / 2}]
            set x [expr {max($x0, min($x, $x1 - $width))}]
            set x [expr {$row_x0 + (($x - $row_x0 + $site_width - 1) / $site_width) * $site_width}]
            if {$x + $width > $x1} {
                set x [expr {$x - $site_width}]
            }
            if {$x < $x0} {
                continue
            }
            set cost [expr {abs($x + $width / 2 - $tx) + $dy}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $x $y]
            }
        }
    }
    if {$best eq ""} {
        error "ECO: no free sites for [$inst getName]"
    }
    lassign $best cost x y
    set kept {}
    foreach cell [dict get $fills $y] {
        lassign $cell x0 x1 fill
        if {$x0 < $x + $width && $x < $x1} {
            lappend removed_cells [$fill getName]
            odb::dbInst_destroy $fill
        } else {
            lappend kept $cell
        }
    }
    dict set fills $y $kept
    $inst setOrient [lindex [dict get $row_of $y] 2]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend placed_cells [format "%s %s at (%.2f, %.2f), %.1f um from its target" [$inst getName] \
        [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double($cost) / $dbu}]]
}
foreach line $placed_cells {
    puts "ECO: placed $line"
}
source $flow_dir/supplies.tcl
check_placement -verbose

# ----------------------------------------------------------------------------
# Routes of the touched nets
# ----------------------------------------------------------------------------

dict for {name net} $touched_nets {
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
        odb::dbWire_destroy $wire
    }
}
puts "ECO: [dict size $touched_nets] nets routed again"
global_route -end_incremental

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $results/reports/5_3_eco_drc.rpt -verbose 1

set markers [route_markers $results/reports/5_3_eco_check.rpt]
set antennas [check_antennas -report_file $results/reports/5_3_eco_antennas.rpt]
set opens [wiring_faults]
puts "PATCH: $markers rule markers, $antennas antenna violations, $opens wiring faults"

write_db  $results/5_3_eco.odb
write_def $results/5_3_eco.def

set out [open $results/reports/5_3_eco_patch.rpt w]
puts $out "cells added    [llength $new_insts]"
puts $out "nets rerouted  [dict size $touched_nets]"
foreach line $stitched {
    puts $out "scan           $line"
}
foreach line $leaf_splits {
    puts $out "reset leaf     $line"
}
foreach line $placed_cells {
    puts $out "placed         $line"
}
puts $out "removed        [join $removed_cells { }]"
puts $out "rerouted       [join [lsort [dict keys $touched_nets]] { }]"
close $out

if {$markers > 0 || $opens > 0} {
    error "PATCH: $markers rule markers and $opens wiring faults left"
}

extract_parasitics -ext_model_file $rcx_rules
write_spef $results/5_3_eco.spef
read_spef $results/5_3_eco.spef
source $flow_dir/report.tcl
report_stage 5_3_eco
