# ============================================================================
# metal_eco.tcl : metal-only patch on spare cells of a routed database
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/checks.tcl

read_db $::env(ECO_START)
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $flow_dir/rc.tcl
# the start's extracted parasitics, by which the patch's cones are ranked
read_spef [file rootname $::env(ECO_START)].spef

# mapped cells, changed register pins and new registers of the patch
source $::env(ECO_PATCH)
set eco_layers $::env(ECO_LAYERS)
set max_fanout 8
# New cells in free sites in place of spares, the functional form of the ECO
set new_cells [expr {[info exists ::env(ECO_NEW_CELLS)] && $::env(ECO_NEW_CELLS)}]

global_route -start_incremental

# ----------------------------------------------------------------------------
# Objects and distances
# ----------------------------------------------------------------------------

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

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc mean {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    set count [llength $points]
    return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

proc load_count {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return $loads
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# The nearest driver among equal nets that has room for one more load. A
# clock or reset pin takes a leaf of its tree: a net that drives pins of that
# name.
# A clock leaf must drive scan flops, so that a spare flop on it can join
# their chain
proc drives_flops {net pin} {
    foreach iterm [$net getITerms] {
        set flop [$iterm getInst]
        if {[[$iterm getMTerm] getName] ne $pin || [[$flop getMaster] findMTerm SCD] eq "NULL"
            || [string match {spare_*} [$flop getName]]} {
            continue
        }
        foreach load [[[$flop findITerm Q] getNet] getITerms] {
            if {[[$load getMTerm] getName] eq "SCD"} {
                return 1
            }
        }
    }
    return 0
}

set over_fanout {}
proc nearest_net {names point pin {room 1}} {
    set best ""
    set best_distance ""
    foreach name $names {
        set net [find_net $name]
        if {$room && [load_count $net] >= $::max_fanout} {
            continue
        }
        if {$pin in {CLK RESET_B} && ![drives_flops $net $pin]} {
            continue
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            continue
        }
        set d [distance $point [center [$driver getInst]]]
        if {$best_distance eq "" || $d < $best_distance} {
            set best_distance $d
            set best $net
        }
    }
    if {$best eq "" && $room} {
        set best [nearest_net $names $point $pin 0]
        lappend ::over_fanout "[$best getName] for $pin"
    }
    if {$best eq ""} {
        error "ECO: no placed candidate among [lrange $names 0 3] for pin $pin"
    }
    return $best
}

# ----------------------------------------------------------------------------
# Free spare cells of each kind
# ----------------------------------------------------------------------------

# A spare is free while every input is on its group's tie net
proc is_free {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || ![string match {spare_*_low*} [$net getName]]} {
            return 0
        }
    }
    return 1
}

set free [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_([0-9]+)_([a-z]+)$} [$inst getName] -> group kind] && $kind ne "tie" && [is_free $inst]} {
        dict lappend free $kind $inst
    }
}
foreach kind [lsort [dict keys $free]] {
    puts "ECO: [llength [dict get $free $kind]] free spare cells of kind $kind"
}

# ----------------------------------------------------------------------------
# Cells of the patch: the pins and nets they join
# ----------------------------------------------------------------------------

# Each mapped cell and each new register is one item, with the spare kinds
# that can stand in for it and the pins of each. A new net has one driving
# item and loads, which are items or changed register pins.
set items {}
set item_kind [dict create]
set item_choices [dict create]
set item_pins [dict create]
set net_driver [dict create]
set net_loads [dict create]
set index 0
proc add_item {index kinds choices output} {
    dict set ::item_kind $index $kinds
    dict set ::item_choices $index $choices
    set connections [lindex $choices 0 2]
    if {$output ne ""} {
        lappend connections $output
        lassign $output pin reference
        lassign $reference type value
        if {$type eq "new"} {
            dict set ::net_driver $value $index
        }
    }
    foreach connection [lindex $choices 0 2] {
        lassign $connection pin reference
        lassign $reference type value
        if {$type eq "new"} {
            dict lappend ::net_loads $value $index
        }
    }
    dict set ::item_pins $index $connections
    lappend ::items $index
}
foreach cell $spare_cells {
    lassign $cell output out_reference choices
    add_item $index [lmap choice $choices {lindex $choice 0}] $choices [list $output $out_reference]
    incr index
}
set register_name [dict create]
set register_of_name [dict create]
foreach register $spare_registers {
    lassign $register name master connections
    set inputs [lsearch -all -inline -not -index 0 -exact $connections Q]
    set output [lsearch -inline -index 0 -exact $connections Q]
    dict set register_name $index $name
    dict set register_of_name $name $index
    add_item $index flop [list [list flop $master $inputs]] $output
    incr index
}

# a new register's D comes from a target of the patch
foreach target $spare_targets {
    lassign $target name pin reference
    if {![dict exists $register_of_name $name]} {
        continue
    }
    set owner [dict get $register_of_name $name]
    set choice [lindex [dict get $item_choices $owner] 0]
    lset choice 2 [concat [lindex $choice 2] [list [list $pin $reference]]]
    dict set item_choices $owner [list $choice]
    dict set item_pins $owner [concat [dict get $item_pins $owner] [list [list $pin $reference]]]
    lassign $reference type value
    if {$type eq "new"} {
        dict lappend net_loads $value $owner
    }
}

# Fixed points of an item: the drivers of the layout nets that it reads and
# the changed registers that it drives
proc fixed_points {item} {
    set points {}
    foreach connection [dict get $::item_pins $item] {
        lassign $connection pin reference
        lassign $reference type value
        if {$type eq "old" && $pin ni {CLK RESET_B}} {
            set driver [driver_of [find_net [lindex $value 0]]]
            if {$driver ne ""} {
                lappend points [center [$driver getInst]]
            }
        }
        if {$type eq "new" && [dict exists $::net_driver $value] && [dict get $::net_driver $value] == $item} {
            foreach target $::spare_targets {
                lassign $target name target_pin target_reference
                if {[lindex $target_reference 1] eq $value && ![dict exists $::register_of_name $name]} {
                    lappend points [center [find_inst $name]]
                }
            }
        }
    }
    return $points
}

# neighbours of an item on the patch's own nets
proc neighbours {item} {
    set result {}
    foreach connection [dict get $::item_pins $item] {
        lassign $connection pin reference
        lassign $reference type value
        if {$type ne "new"} {
            continue
        }
        if {[dict exists $::net_driver $value]} {
            lappend result [dict get $::net_driver $value]
        }
        if {[dict exists $::net_loads $value]} {
            lappend result {*}[dict get $::net_loads $value]
        }
    }
    return [lsearch -all -inline -not -exact [lsort -unique $result] $item]
}

# ----------------------------------------------------------------------------
# Where the items go
# ----------------------------------------------------------------------------

# The registers whose pins change, and their centre
set targets_at {}
foreach target $spare_targets {
    set name [lindex $target 0]
    if {![dict exists $register_of_name $name]} {
        lappend targets_at [center [find_inst $name]]
    }
}
set centre [mean $targets_at]

# Critical items: the cone of each changed register pin with less than
# ECO_CRITICAL_SLACK of setup slack in the start, found through the nets
# that the items drive, with the item's depth from that pin
set critical_slack $::env(ECO_CRITICAL_SLACK)
set depth [dict create]
set frontier {}
foreach target $spare_targets {
    lassign $target name pin reference
    lassign $reference type value
    if {[dict exists $register_of_name $name] || $type ne "new" || ![dict exists $net_driver $value]} {
        continue
    }
    set slack [get_property [get_pins "[string map {\\ {}} [[find_inst $name] getName]]/$pin"] slack_max]
    if {$slack ne "INF" && $slack < $critical_slack} {
        set item [dict get $net_driver $value]
        dict set depth $item 0
        lappend frontier $item
        puts "ECO: critical target $name/$pin, [format %.3f $slack] ns"
    }
}
while {[llength $frontier] > 0} {
    set next {}
    foreach item $frontier {
        foreach connection [dict get $item_pins $item] {
            lassign $connection pin reference
            lassign $reference type value
            if {$type eq "new" && [dict exists $net_driver $value] && [dict get $net_driver $value] != $item} {
                set driver [dict get $net_driver $value]
                if {![dict exists $depth $driver]} {
                    dict set depth $driver [expr {[dict get $depth $item] + 1}]
                    lappend next $driver
                }
            }
        }
    }
    set frontier $next
}
puts "ECO: [dict size $depth] critical items"

# Every item's point: the mean of its fixed points and its neighbours',
# relaxed, so that the patch gathers between the nets it joins
set point [dict create]
set fixed [dict create]
foreach item $items {
    set points [fixed_points $item]
    dict set fixed $item $points
    dict set point $item [expr {[llength $points] > 0 ? [mean $points] : $centre}]
}
proc relax {items} {
    for {set pass 0} {$pass < 20} {incr pass} {
        foreach item $items {
            set points [dict get $::fixed $item]
            foreach neighbour [neighbours $item] {
                lappend points [dict get $::point $neighbour]
            }
            if {[llength $points] > 0} {
                dict set ::point $item [mean $points]
            }
        }
    }
}
relax $items

# the spare kind of an item's choice
proc bind {item spare} {
    regexp {_([a-z]+)$} [$spare getName] -> kind
    foreach choice [dict get $::item_choices $item] {
        if {[lindex $choice 0] eq $kind} {
            set connections [lindex $choice 2]
            foreach connection [dict get $::item_pins $item] {
                if {[lindex $connection 0] ni [lmap c [lindex $choice 2] {lindex $c 0}]
                    && [lindex $connection 1 0] eq "new"
                    && [dict exists $::net_driver [lindex $connection 1 1]]
                    && [dict get $::net_driver [lindex $connection 1 1]] == $item} {
                    lappend connections $connection
                }
            }
            dict set ::item_pins $item $connections
            return
        }
    }
    error "ECO: [$spare getName] cannot stand in for item $item"
}

proc nearest_spare {item here} {
    set best ""
    foreach kind [dict get $::item_kind $item] {
        if {![dict exists $::free $kind]} {
            continue
        }
        foreach spare [dict get $::free $kind] {
            set d [distance $here [center $spare]]
            if {$best eq "" || $d < [lindex $best 0]} {
                set best [list $d $spare $kind]
            }
        }
    }
    if {$best eq ""} {
        error "ECO: no free spare of kinds [dict get $::item_kind $item] left"
    }
    lassign $best d spare kind
    dict set ::free $kind [lsearch -all -inline -not -exact [dict get $::free $kind] $spare]
    return $spare
}

# Critical items go first, from the changed pins backwards, each to the
# free spare nearest to the items it drives, so that the cones of the
# critical pins take the nearest groups. The rest follow by their relaxed
# points, recomputed as items are placed.
set spare_of [dict create]
set removed_fill {}
# registers that each item drives directly
set target_points [dict create]
foreach target $spare_targets {
    lassign $target name pin reference
    lassign $reference type value
    if {$type eq "new" && [dict exists $net_driver $value] && ![dict exists $register_of_name $name]} {
        dict lappend target_points [dict get $net_driver $value] [center [find_inst $name]]
    }
}
proc wanted_point {item} {
    set points [expr {[dict exists $::target_points $item] ? [dict get $::target_points $item] : {}}]
    foreach connection [dict get $::item_pins $item] {
        lassign $connection pin reference
        lassign $reference type value
        if {$type eq "new" && [dict exists $::net_driver $value] && [dict get $::net_driver $value] == $item
            && [dict exists $::net_loads $value]} {
            foreach load [dict get $::net_loads $value] {
                if {[dict exists $::spare_of $load]} {
                    lappend points [center [dict get $::spare_of $load]]
                }
            }
        }
    }
    return [expr {[llength $points] > 0 ? [mean $points] : [dict get $::point $item]}]
}

if {!$new_cells} {
    set critical [lsort -command {apply {{a b} {expr {[dict get $::depth $a] - [dict get $::depth $b]}}}} \
        [dict keys $depth]]
    foreach item $critical {
        set spare [nearest_spare $item [wanted_point $item]]
        dict set spare_of $item $spare
        bind $item $spare
    }
    set open [lmap item $items {expr {[dict exists $spare_of $item] ? [continue] : $item}}]
    foreach item [dict keys $spare_of] {
        dict set fixed $item [list [center [dict get $spare_of $item]]]
        dict set point $item [center [dict get $spare_of $item]]
    }
    while {[llength $open] > 0} {
        relax $open
        set best ""
        foreach item $open {
            set d [distance [dict get $point $item] $centre]
            if {$best eq "" || $d < [lindex $best 0]} {
                set best [list $d $item]
            }
        }
        set item [lindex $best 1]
        set spare [nearest_spare $item [dict get $point $item]]
        dict set spare_of $item $spare
        bind $item $spare
        dict set fixed $item [list [center $spare]]
        dict set point $item [center $spare]
        set open [lsearch -all -inline -not -exact $open $item]
    }
}

# ----------------------------------------------------------------------------
# New cells in free sites, where the ECO is made as a functional one
# ----------------------------------------------------------------------------

# Each item goes to the mean of its fixed points and its neighbours', and
# takes the nearest run of fill cells that holds it; the fill gives way
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_of [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict set row_of [$box yMin] [list [$box xMin] [$row getOrient]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set fills [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
        set box [$inst getBBox]
        dict lappend fills [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
}
proc free_runs {y} {
    set runs {}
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
        lassign [list $x0 $x1] start end
    }
    if {$start ne ""} {
        lappend runs [list $start $end]
    }
    return $runs
}
proc place_in_fill {inst target} {
    lassign $target tx ty
    set width [[$inst getMaster] getWidth]
    set best ""
    foreach y [dict keys $::fills] {
        set dy [expr {abs($y + $::row_height / 2 - $ty)}]
        if {$best ne "" && $dy >= [lindex $best 0]} {
            continue
        }
        lassign [dict get $::row_of $y] row_x0
        foreach run [free_runs $y] {
            lassign $run x0 x1
            set x [expr {max($x0, min($tx - $width / 2, $x1 - $width))}]
            set x [expr {$row_x0 + (($x - $row_x0 + $::site_width - 1) / $::site_width) * $::site_width}]
            if {$x < $x0 || $x + $width > $x1} {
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
    foreach cell [dict get $::fills $y] {
        lassign $cell x0 x1 fill
        if {$x0 < $x + $width && $x < $x1} {
            lappend ::removed_fill [$fill getName]
            odb::dbInst_destroy $fill
        } else {
            lappend kept $cell
        }
    }
    dict set ::fills $y $kept
    $inst setOrient [lindex [dict get $::row_of $y] 1]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

if {$new_cells} {
    foreach item $items {
        if {[dict exists $register_name $item]} {
            set name [dict get $register_name $item]
            set master [lindex [dict get $item_choices $item] 0 1]
        } else {
            set name "eco2_cell_$item"
            set master [lindex [dict get $item_choices $item] 0 1]
        }
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] [db_name $name]]
        place_in_fill $inst [dict get $point $item]
        dict set spare_of $item $inst
    }
}


# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------

set touched [dict create]
set new_nets [dict create]
proc touch {net} {
    dict set ::touched [$net getName] $net
}
proc patch_net {name} {
    if {![dict exists $::new_nets $name]} {
        set net [odb::dbNet_create $::block $name]
        dict set ::new_nets $name $net
    }
    return [dict get $::new_nets $name]
}
proc reconnect {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        touch $old
        $iterm disconnect
    }
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $kept
    touch $net
}

proc reference_net {reference here pin} {
    lassign $reference type value
    switch $type {
        new {
            return [patch_net $value]
        }
        old {
            set net [nearest_net $value $here $pin]
            if {$pin ni {CLK RESET_B SCE}} {
                dict lappend ::tapped [$net getName] [list $::connecting $pin]
            }
            return $net
        }
        default {
            return ""
        }
    }
}

set used {}
set tapped [dict create]
foreach item $items {
    set spare [dict get $spare_of $item]
    $spare setDoNotTouch 0
    set here [center $spare]
    set connecting $spare
    foreach connection [dict get $item_pins $item] {
        lassign $connection pin reference
        set net [reference_net $reference $here $pin]
        set iterm [$spare findITerm $pin]
        if {$net ne ""} {
            reconnect $iterm $net
        } elseif {$new_cells || [$iterm getNet] eq "NULL" || ![string match {spare_*_low*} [[$iterm getNet] getName]]} {
            error "ECO: [$spare getName]/$pin is to stay tied, and no tie net holds it"
        }
    }
    set name [expr {[dict exists $register_name $item] ? [dict get $register_name $item] : "logic"}]
    lappend used [format "%-22s %-16s %s at (%.1f, %.1f)" [$spare getName] [[$spare getMaster] getName] $name \
        [expr {[lindex $here 0] / double($dbu)}] [expr {[lindex $here 1] / double($dbu)}]]
}

# changed register pins take the patch's nets
set changed {}
foreach target $spare_targets {
    lassign $target name pin reference
    if {[dict exists $register_of_name $name]} {
        continue
    }
    set inst [find_inst $name]
    reconnect [$inst findITerm $pin] [reference_net $reference [center $inst] $pin]
    lappend changed "$name/$pin"
}

# ----------------------------------------------------------------------------
# Scan: a spare flop in use joins the chain of a flop on its clock leaf
# ----------------------------------------------------------------------------

proc chain_successor {flop} {
    foreach iterm [[[$flop findITerm Q] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            return $iterm
        }
    }
    return ""
}

# The scan enable's leaves: every net that drives scan flops' SCE pins
set scan_enables {}
foreach net [$block getNets] {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCE" && ![string match {spare_*} [$net getName]]} {
            lappend scan_enables [$net getName]
            break
        }
    }
}

set stitched {}
dict for {item name} $register_name {
    set spare [dict get $spare_of $item]
    set here [center $spare]
    set neighbour ""
    set best ""
    foreach iterm [[[$spare findITerm CLK] getNet] getITerms] {
        set flop [$iterm getInst]
        if {$flop eq $spare || [[$flop getMaster] findMTerm SCD] eq "NULL" || [chain_successor $flop] eq ""} {
            continue
        }
        set d [distance $here [center $flop]]
        if {$best eq "" || $d < $best} {
            set best $d
            set neighbour $flop
        }
    }
    if {$neighbour eq ""} {
        error "ECO: no chained scan flop on the clock leaf of [$spare getName]"
    }
    set successor [chain_successor $neighbour]
    reconnect $successor [[$spare findITerm Q] getNet]
    reconnect [$spare findITerm SCD] [[$neighbour findITerm Q] getNet]
    reconnect [$spare findITerm SCE] [nearest_net $scan_enables $here SCE]
    lappend stitched "[$spare getName] after [$neighbour getName] before [[$successor getInst] getName]"
}

# ----------------------------------------------------------------------------
# Taps: in the functional form, a layout net whose driver has under
# ECO_TAP_SLACK of setup slack reaches the patch through a new buffer beside
# its driver, so that the patch's wires do not slow the net's own paths
# ----------------------------------------------------------------------------

set patch_insts [dict create]
foreach inst [dict values $spare_of] {
    dict set patch_insts [$inst getName] 1
}
# The layout nets that feed the patch, by the slack of their drivers, the
# least first. A net whose driver has under ECO_TAP_SLACK of setup slack,
# or that feeds several of the patch's pins or one far from it, reaches
# them through a buffer: a new one beside the driver in the functional form,
# else the free spare buffer nearest to the driver within reach.
set tap_slack $::env(ECO_TAP_SLACK)
set tap_reach [expr {200 * $dbu}]
set feeds {}
dict for {name loads} $tapped {
    set net [find_net $name]
    set driver [driver_of $net]
    if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]} {
        continue
    }
    set slack [get_property [get_pins "[string map {\\ {}} [[$driver getInst] getName]]/[[$driver getMTerm] getName]"] slack_max]
    if {$slack eq "" || $slack eq "INF"} {
        set slack 1e9
    }
    set far 0
    foreach load $loads {
        set far [expr {max($far, [distance [center [$driver getInst]] [center [lindex $load 0]]])}]
    }
    if {$slack < $tap_slack || (!$new_cells && ([llength $loads] > 1 || $far > $tap_reach))} {
        lappend feeds [list $slack $name $loads $driver]
    }
}
set taps {}
foreach feed [lsort -real -index 0 $feeds] {
    lassign $feed slack name loads driver
    set net [find_net $name]
    set here [center [$driver getInst]]
    if {$new_cells} {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "eco2_tap_[llength $taps]_buf"]
        place_in_fill $buffer $here
    } else {
        set buffer ""
        foreach spare [dict get $free buf] {
            if {$buffer eq "" || [distance $here [center $spare]] < [distance $here [center $buffer]]} {
                set buffer $spare
            }
        }
        if {$buffer eq "" || [distance $here [center $buffer]] > $tap_reach} {
            continue
        }
        dict set free buf [lsearch -all -inline -not -exact [dict get $free buf] $buffer]
        $buffer setDoNotTouch 0
    }
    set branch [patch_net "eco2_tap_[llength $taps]"]
    foreach load $loads {
        lassign $load inst pin
        reconnect [$inst findITerm $pin] $branch
    }
    reconnect [$buffer findITerm A] $net
    reconnect [$buffer findITerm X] $branch
    dict set patch_insts [$buffer getName] 1
    lappend taps "[$buffer getName] on $name, [format %.3f $slack] ns, [llength $loads] loads"
    lappend used [format "%-22s %-16s tap of %s" [$buffer getName] [[$buffer getMaster] getName] $name]
}

# ----------------------------------------------------------------------------
# Nets over the fanout limit: a spare buffer takes the patch's loads and the
# nearest of the others, so that the net keeps its count
# ----------------------------------------------------------------------------

set branches {}
proc input_terms {net} {
    set result {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend result $iterm
        }
    }
    return $result
}
foreach name [lsort -unique [lmap line $over_fanout {lindex $line 0}]] {
    set net [find_net $name]
    set loads [input_terms $net]
    set excess [expr {[llength $loads] - $max_fanout}]
    if {$excess <= 0} {
        continue
    }
    set patch_loads {}
    foreach iterm $loads {
        if {[dict exists $patch_insts [[$iterm getInst] getName]]} {
            lappend patch_loads [list $iterm]
        }
    }
    set points [lmap entry $patch_loads {center [[lindex $entry 0] getInst]}]
    set here [mean $points]
    set buffer ""
    if {$new_cells} {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] "eco2_branch_[llength $branches]_buf"]
        place_in_fill $buffer $here
    }
    foreach spare [expr {$new_cells ? {} : [dict get $free buf]}] {
        if {$buffer eq "" || [distance $here [center $spare]] < [distance $here [center $buffer]]} {
            set buffer $spare
        }
    }
    dict set free buf [lsearch -all -inline -not -exact [dict get $free buf] $buffer]
    set moved [lmap entry $patch_loads {lindex $entry 0}]
    set others [lsort -integer -index 1 [lmap iterm $loads {
        if {[lsearch -exact $moved $iterm] >= 0} continue
        list $iterm [distance [center $buffer] [center [$iterm getInst]]]
    }]]
    foreach entry [lrange $others 0 [expr {$excess - [llength $moved]}]] {
        lappend moved [lindex $entry 0]
    }
    set branch [patch_net "eco2_branch_[llength $branches]"]
    $buffer setDoNotTouch 0
    reconnect [$buffer findITerm A] $net
    reconnect [$buffer findITerm X] $branch
    foreach iterm $moved {
        reconnect $iterm $branch
    }
    lappend branches "[$buffer getName] on $name drives [llength $moved] loads"
    lappend used [format "%-22s %-16s branch of %s" [$buffer getName] [[$buffer getMaster] getName] $name]
}

# ----------------------------------------------------------------------------
# Repeaters: a spare cell drives a long net through its group's buffer
# ----------------------------------------------------------------------------

# A patch net whose loads lie further than this from its driver takes the
# buffer of the driver's group, which stands beside it, where that buffer
# is free. The driving cells are of the smallest size and the nets cross
# several groups.
set repeater_reach [expr {150 * $dbu}]
set repeaters {}
dict for {name net} $new_nets {
    set driver [driver_of $net]
    if {$driver eq ""} {
        continue
    }
    set source [$driver getInst]
    if {![regexp {^spare_([0-9]+)_} [$source getName] -> group] || [string match {*_buf} [$source getName]]} {
        continue
    }
    set far 0
    foreach iterm [input_terms $net] {
        set far [expr {max($far, [distance [center $source] [center [$iterm getInst]]])}]
    }
    set buffer [$block findInst spare_${group}_buf]
    if {$new_cells || $far < $repeater_reach || $buffer eq "NULL" || [lsearch -exact [dict get $free buf] $buffer] < 0} {
        continue
    }
    dict set free buf [lsearch -all -inline -not -exact [dict get $free buf] $buffer]
    set branch [patch_net "${name}_repeated"]
    $buffer setDoNotTouch 0
    foreach iterm [input_terms $net] {
        reconnect $iterm $branch
    }
    reconnect [$buffer findITerm A] $net
    reconnect [$buffer findITerm X] $branch
    lappend repeaters "[$buffer getName] repeats $name, [format %.0f [expr {$far / double($dbu)}]] um"
    lappend used [format "%-22s %-16s repeater of %s" [$buffer getName] [[$buffer getMaster] getName] $name]
}

# a tie net left without loads keeps its cell, which now drives nothing
foreach line $used {
    puts "ECO: [expr {$new_cells ? {cell} : {spare}}] $line"
}
foreach line $stitched {
    puts "ECO: scan $line"
}
foreach line $branches {
    puts "ECO: branch $line"
}
foreach line $repeaters {
    puts "ECO: repeater $line"
}
foreach line $taps {
    puts "ECO: tap $line"
}

if {$new_cells} {
    source $flow_dir/supplies.tcl
    check_placement -verbose
    puts "ECO: [llength $removed_fill] fill cells gave way to new cells"
}

# ----------------------------------------------------------------------------
# Routes of the touched nets, on the lowest layers
# ----------------------------------------------------------------------------

dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
        odb::dbWire_destroy $wire
    }
}
keep_net_layers [lmap net [dict values $touched] {$net getName}] $eco_layers
puts "ECO: [dict size $touched] nets routed again on $eco_layers"
global_route -end_incremental

lassign [split $signal_layers -] bottom_layer top_layer
route_eco $bottom_layer $top_layer $results/reports/5_3_eco_drc.rpt

set markers [route_markers $results/reports/5_3_eco_check.rpt]
set antennas [check_antennas -report_file $results/reports/5_3_eco_antennas.rpt]
set opens [wiring_faults]
puts "PATCH: $markers rule markers, $antennas antenna violations, $opens wiring faults"

write_db  $results/5_3_eco.odb
write_def $results/5_3_eco.def

set out [open $results/reports/5_3_eco_patch.rpt w]
puts $out "[expr {$new_cells ? {cells added     } : {spare cells used}}]  [llength $used]"
puts $out "pins changed      [llength $changed]"
puts $out "nets rerouted     [dict size $touched]"
puts $out "routing layers    $eco_layers"
foreach line $used {
    puts $out "[expr {$new_cells ? {cell        } : {spare       }}]      $line"
}
foreach line $changed {
    puts $out "changed           $line"
}
foreach line $stitched {
    puts $out "scan              $line"
}
foreach line $branches {
    puts $out "branch            $line"
}
foreach line $repeaters {
    puts $out "repeater          $line"
}
foreach line $taps {
    puts $out "tap               $line"
}
puts $out "rerouted          [join [lsort [dict keys $touched]] { }]"
close $out

if {$markers > 0 || $opens > 0} {
    error "PATCH: $markers rule markers and $opens wiring faults left"
}

extract_parasitics -ext_model_file $rcx_rules
write_spef $results/5_3_eco.spef
read_spef $results/5_3_eco.spef
source $flow_dir/report.tcl
report_stage 5_3_eco
