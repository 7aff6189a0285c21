# ============================================================================
# cell_counts.tcl : cells of one netlist or layout by unit
# ============================================================================

foreach lef $::env(COUNT_LEFS) {
    read_lef $lef
}
set level $::env(COUNT_LEVEL)
if {[info exists ::env(COUNT_DEF)]} {
    read_def $::env(COUNT_DEF)
    set source $::env(COUNT_DEF)
    if {[info exists ::env(COUNT_FAULTS)]} {
        source $::env(COUNT_FAULTS)
    }
} else {
    read_verilog $::env(COUNT_NETLIST)
    link_design $level
    set source $::env(COUNT_NETLIST)
}
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Spare cells, free or in use
# ----------------------------------------------------------------------------

# A spare cell (spare_GROUP_KIND) is free while every pin it has connected
# is on a net of the level's spare tie cells (spare_GROUP_tieN), and in use
# once a metal-only ECO has moved one. Every input of a spare cell must stay
# driven, and a spare cell in use must drive a load.
proc signal_iterms {inst} {
    lmap iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set iterm
    }
}

proc net_driven {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] in {OUTPUT INOUT}} {
            return 1
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] in {INPUT INOUT}} {
            return 1
        }
    }
    return 0
}

proc net_loaded {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] in {INPUT INOUT}} {
            return 1
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] in {OUTPUT INOUT}} {
            return 1
        }
    }
    return 0
}

set tie_nets {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_[0-9]+_tie[0-9]+$} [$inst getName]]} {
        foreach iterm [signal_iterms $inst] {
            if {[$iterm getNet] ne "NULL"} {
                dict set tie_nets [[$iterm getNet] getName] 1
            }
        }
    }
}

# kind, its masters, cells in use and free
set spare_kinds {}
set spares_in_use {}
set spare_faults {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_[0-9]+_([a-z]+)[0-9]*$} $name -> kind]} {
        continue
    }
    set used 0
    set loaded 0
    foreach iterm [signal_iterms $inst] {
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        set direction [[$iterm getMTerm] getIoType]
        if {$net ne "NULL" && ![dict exists $tie_nets [$net getName]]} {
            set used 1
        }
        if {$direction eq "INPUT" && $net eq "NULL"} {
            lappend spare_faults $name "input $pin unconnected"
        } elseif {$direction eq "INPUT" && ![net_driven $net]} {
            lappend spare_faults $name "input $pin on [$net getName], which nothing drives"
        } elseif {$direction eq "OUTPUT" && $net ne "NULL" && [net_loaded $net]} {
            set loaded 1
        }
    }
    if {$used && !$loaded} {
        lappend spare_faults $name "in use, drives no load"
    }
    if {$used} {
        dict set spares_in_use $name 1
    }
    if {![dict exists $spare_kinds $kind]} {
        dict set spare_kinds $kind {{} 0 0}
    }
    lassign [dict get $spare_kinds $kind] masters in_use free
    lappend masters [[$inst getMaster] getName]
    dict set spare_kinds $kind [list [lsort -unique $masters] [expr {$in_use + $used}] [expr {$free + !$used}]]
}

# ----------------------------------------------------------------------------
# Owner of each named cell
# ----------------------------------------------------------------------------

# Synthesis keeps the instance path in the names of registers, instantiated
# cells and the ties it adds beside them (u_unit.name). Cells named by the
# flow's own steps or by synthesis alone (_12345_) get an owner from their
# connections below.
set own "$level own logic"
set physical_masters {^sg13g2_(fill|decap|antenna)}
set register_masters {^sg13g2_(s?dfr|dll|dlh)}

proc kind_of {name master} {
    global physical_masters
    if {[regexp $physical_masters $master]} {
        return physical
    }
    if {[regexp {^clkbuf_|^clkload|^cts_|^clock_(root|top|trunk|partition|half|balance)} $name]} {
        return "clock tree"
    }
    if {[regexp {^(input|output)[0-9]+$} $name]} {
        return "port buffers"
    }
    if {[regexp {^scan_lockup} $name]} {
        return "scan lockup latches"
    }
    if {[regexp {^spare_[0-9]+_} $name]} {
        return [expr {[dict exists $::spares_in_use $name] ? "spare cells in use" : "spare cells"}]
    }
    if {[regexp {^(u_[A-Za-z0-9_]+)\.} $name -> unit]} {
        return $unit
    }
    if {[regexp {^_[0-9]+_} $name]
        || [regexp {^(load_slew|rebuffer|hold|fanout|max_cap|max_length|remap|split|wire|buffer|place|repair)[0-9]+$} $name]} {
        return ""
    }
    return $::own
}

set owner {}
set master_of {}
set partitions {}
set macros {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set master [$inst getMaster]
    dict set master_of $inst [$master getName]
    if {[$master isBlock] && ![string match RM_* [$master getName]]} {
        lappend partitions $name
        dict set owner $inst partition
        continue
    }
    if {[string match RM_* [$master getName]]} {
        dict set macros $inst 1
    }
    dict set owner $inst [kind_of $name [$master getName]]
}

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------

# For every signal net, its drivers and its loads; ports count as the
# pseudo owners "port" (and a partition pin as "partition")
set drivers {}
set loads {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set out {}
    set in {}
    foreach iterm [$net getITerms] {
        set direction [[$iterm getMTerm] getIoType]
        if {$direction in {OUTPUT INOUT}} {
            lappend out [$iterm getInst]
        }
        if {$direction in {INPUT INOUT}} {
            lappend in [$iterm getInst]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            lappend out port
        } else {
            lappend in port
        }
    }
    foreach driver $out {
        if {$driver ne "port"} {
            dict lappend loads $driver {*}$in
        }
    }
    foreach load $in {
        if {$load ne "port"} {
            dict lappend drivers $load {*}$out
        }
    }
}

# ----------------------------------------------------------------------------
# Owners of unnamed cells
# ----------------------------------------------------------------------------

# A cell belongs to the unit whose registers or named cells it feeds. A
# cell that feeds several units, or only ports, goes to the unit that feeds
# it, and else to the level's own logic or to the shared row. The search
# runs through unnamed cells and through the flow's port and clock buffers,
# and stops at named ones. Macros count as neither, because the SRAM
# wrappers hold no logic and the units drive and register their pins.
set units [lsort -unique [concat [list $own] [dict values $owner]]]
set bit {}
set index 0
foreach unit $units {
    dict set bit $unit [expr {1 << $index}]
    incr index
}
set through [list "" "port buffers" "clock tree"]

proc cone {inst direction} {
    global owner bit through memo
    if {[dict exists $memo($direction) $inst]} {
        return [dict get $memo($direction) $inst]
    }
    if {$direction eq "forward"} {
        upvar #0 loads neighbours
    } else {
        upvar #0 drivers neighbours
    }

    # a loop of unnamed cells adds nothing
    dict set memo($direction) $inst 0
    set mask 0
    if {[dict exists $neighbours $inst]} {
        foreach next [dict get $neighbours $inst] {
            if {$next eq "port" || [dict exists $::macros $next]} {
                continue
            }
            set next_owner [dict get $owner $next]
            if {$next_owner in $through} {
                set mask [expr {$mask | [cone $next $direction]}]
            } elseif {$next_owner in {partition physical "scan lockup latches" "spare cells" "spare cells in use"}} {
                continue
            } else {
                set mask [expr {$mask | [dict get $bit $next_owner]}]
            }
        }
    }
    dict set memo($direction) $inst $mask
    return $mask
}

proc single_unit {mask} {
    global bit
    if {$mask == 0 || ($mask & ($mask - 1)) != 0} {
        return ""
    }
    foreach {unit value} $bit {
        if {$value == $mask} {
            return $unit
        }
    }
}

set memo(forward) {}
set memo(backward) {}
set shared "logic shared by several units"
foreach inst [dict keys $owner] {
    if {[dict get $owner $inst] ne ""} {
        continue
    }
    set unit [single_unit [cone $inst forward]]
    if {$unit eq ""} {
        set unit [single_unit [cone $inst backward]]
        if {$unit eq "" && [cone $inst forward] == 0} {
            set unit $own
        } elseif {$unit eq ""} {
            set unit $shared
        }
    }
    dict set resolved $inst $unit
}
foreach {inst unit} $resolved {
    dict set owner $inst $unit
}

# ----------------------------------------------------------------------------
# Counts
# ----------------------------------------------------------------------------

# unit, cells, registers, macros; macros and partitions are not cells
set counts {}
foreach {inst unit} $owner {
    if {$unit eq "partition"} {
        continue
    }
    if {![dict exists $counts $unit]} {
        dict set counts $unit {0 0 0}
    }
    lassign [dict get $counts $unit] cells registers macros
    set master [dict get $master_of $inst]
    if {[string match RM_* $master]} {
        incr macros
    } else {
        incr cells
        if {[regexp $register_masters $master]} {
            incr registers
        }
    }
    dict set counts $unit [list $cells $registers $macros]
}

# ----------------------------------------------------------------------------
# Reach of the spare groups
# ----------------------------------------------------------------------------

# Distance from the centre of every logic cell to the centre of its nearest
# spare group, the mean of the group's cell centres. The clock tree, the
# port buffers and the ties are left out, since they stand where their
# sinks, pins and loads put them and an ECO patches the units' logic.
set group_cells {}
foreach {inst unit} $owner {
    if {[regexp {^spare_([0-9]+)_} [string map {\\ {}} [$inst getName]] -> group]} {
        set box [$inst getBBox]
        dict lappend group_cells $group [list [expr {([$box xMin] + [$box xMax]) / 2.0}] \
                                             [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    }
}
set centres {}
foreach {group points} $group_cells {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0] / [llength $points]}]
        set y [expr {$y + [lindex $point 1] / [llength $points]}]
    }
    lappend centres $x $y
}

set reach 0.0
set farthest -
if {[info exists ::env(COUNT_DEF)] && [llength $centres]} {
    foreach {inst unit} $owner {
        if {$unit in {partition physical "spare cells" "spare cells in use" "clock tree" "port buffers"}
            || [regexp {^(RM_|sg13g2_tie)} [dict get $master_of $inst]]} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set nearest Inf
        foreach {group_x group_y} $centres {
            set nearest [expr {min($nearest, hypot($x - $group_x, $y - $group_y))}]
        }
        if {$nearest > $reach} {
            set reach $nearest
            set farthest [string map {\\ {}} [$inst getName]]
        }
    }
    set reach [expr {$reach / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

set out [open $::env(COUNT_OUT) w]
puts $out "source\t$source"
puts $out "instances\t[llength [$block getInsts]]"
puts $out "partitions\t[join [lsort $partitions] { }]"
puts $out "spares\t[dict size $group_cells]\t[format %.1f $reach]\t$farthest"
foreach unit [lsort [dict keys $counts]] {
    puts $out "unit\t$unit\t[join [dict get $counts $unit] \t]"
}
foreach kind [lsort [dict keys $spare_kinds]] {
    lassign [dict get $spare_kinds $kind] masters in_use free
    puts $out "spare_kind\t$kind\t[join $masters { }]\t$in_use\t$free"
}
foreach {name fault} $spare_faults {
    puts $out "spare_fault\t$name\t$fault"
}
close $out
puts "cell counts of $level from $source: [llength [$block getInsts]] instances"
