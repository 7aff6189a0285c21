# ============================================================================
# scan_stitch.tcl : scan chains stitched by location
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

proc net_of {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq ""} {
        return ""
    }
    return $net
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# The tree of a flop is the first clock source found walking back from its
# clock pin through buffers, inverters and clock gates: a port or a clock mux
proc clock_root {inst} {
    set net [net_of $inst CLK]
    for {set depth 0} {$depth < 64 && $net ne ""} {incr depth} {
        if {[llength [$net getBTerms]] > 0} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return [$net getName]
        }
        set source [$driver getInst]
        set master [[$source getMaster] getName]
        if {[regexp {_(buf|inv|clkbuf|clkinv)_} $master]} {
            set net [net_of $source A]
        } elseif {[regexp {lgcp} $master]} {
            set net [net_of $source CLK]
        } else {
            return [$source getName]
        }
    }
    return [$net getName]
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Scan flops by clock tree
# ----------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
        lappend flops $inst
    }
}
if {[llength $flops] == 0} {
    error "SCAN: no scan flops to stitch"
}

set tree_of [dict create]
foreach flop $flops {
    dict set tree_of $flop [clock_root $flop]
}
set trees [lsort -unique [dict values $tree_of]]

# A synchroniser's first stage takes its data straight from another tree
# or from a reset; such a flop must not end a chain.
proc first_stage {flop} {
    global tree_of
    if {[string match "*stage1*" [$flop getName]]} {
        return 1
    }
    set net [net_of $flop D]
    if {$net eq ""} {
        return 0
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
        return [expr {[llength [$net getBTerms]] > 0}]
    }
    set source [$driver getInst]
    if {[dict exists $tree_of $source] && [dict get $tree_of $source] ne [dict get $tree_of $flop]} {
        return 1
    }
    return 0
}

# ----------------------------------------------------------------------------
# Order: serpentine through horizontal bands, tree by tree
# ----------------------------------------------------------------------------

proc serpentine {flops} {
    set band [expr {int($::scan_band_height * $::dbu)}]
    set keyed {}
    foreach flop $flops {
        lassign [center $flop] x y
        set row [expr {$y / $band}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $flop]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

set groups [dict create]
foreach flop $flops {
    dict lappend groups [dict get $tree_of $flop] $flop
}
if {![dict exists $groups $scan_clock_port]} {
    error "SCAN: no flop on the $scan_clock_port tree"
}
set core_flops [serpentine [dict get $groups $scan_clock_port]]

# ----------------------------------------------------------------------------
# Chains of equal length
# ----------------------------------------------------------------------------

# Every chain starts and ends on the scan clock's own tree. The core flops
# are cut into equal runs of the serpentine, and the flops of each other
# tree (a clock mux) go as one group into the run that passes nearest to
# them, behind a lockup latch at each change of tree.
set chain_count [llength $scan_in_ports]
set core_total [llength $core_flops]

# nearest place to a group's first flop among the given runs
proc nearest_place {runs chains group} {
    lassign [center [lindex $group 0]] gx gy
    set best_distance ""
    foreach c $chains {
        set run [lindex $runs $c]
        for {set i 1} {$i < [llength $run]} {incr i} {
            lassign [center [lindex $run $i]] x y
            set distance [expr {abs($x - $gx) + abs($y - $gy)}]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best_distance $distance
                set best [list $c $i]
            }
        }
    }
    return $best
}

proc cut_runs {flops lengths} {
    set runs {}
    set first 0
    foreach length $lengths {
        lappend runs [lrange $flops $first [expr {$first + $length - 1}]]
        incr first $length
    }
    return $runs
}

# The groups pick their chains on equal runs, and the runs are then cut
# again so that every chain ends up about as long as the others
set others [lsort [lsearch -all -inline -not -exact [dict keys $groups] $scan_clock_port]]
set lengths {}
for {set c 0} {$c < $chain_count} {incr c} {
    lappend lengths [expr {($core_total * ($c + 1)) / $chain_count - ($core_total * $c) / $chain_count}]
}
set runs [cut_runs $core_flops $lengths]
set extra [lrepeat $chain_count 0]
set chain_of [dict create]
set all_chains {}
for {set c 0} {$c < $chain_count} {incr c} {
    lappend all_chains $c
}
foreach tree $others {
    set group [serpentine [dict get $groups $tree]]
    set chain [lindex [nearest_place $runs $all_chains $group] 0]
    dict set chain_of $tree $chain
    lset extra $chain [expr {[lindex $extra $chain] + [llength $group]}]
}
set share [expr {double($core_total + [tcl::mathop::+ {*}$extra]) / $chain_count}]
set lengths {}
set taken 0
for {set c 0} {$c < $chain_count} {incr c} {
    set length [expr {max(2, int(round($share * ($c + 1))) - [tcl::mathop::+ {*}[lrange $extra 0 $c]] - $taken)}]
    if {$c == $chain_count - 1} {
        set length [expr {$core_total - $taken}]
    }
    lappend lengths $length
    incr taken $length
}
set runs [cut_runs $core_flops $lengths]
foreach tree $others {
    set group [serpentine [dict get $groups $tree]]
    lassign [nearest_place $runs [list [dict get $chain_of $tree]] $group] c i
    set run [lindex $runs $c]
    lset runs $c [concat [lrange $run 0 [expr {$i - 1}]] $group [lrange $run $i end]]
}

set chains {}
for {set c 0} {$c < $chain_count} {incr c} {
    set chain [lindex $runs $c]

    # move a synchroniser's first stage off the end of the chain
    set end [expr {[llength $chain] - 1}]
    set swap $end
    while {$swap > 0 && [first_stage [lindex $chain $swap]]} {
        incr swap -1
    }
    if {$swap != $end} {
        set moved [lindex $chain $swap]
        set chain [lreplace $chain $swap $swap]
        lappend chain $moved
    }

    # A synchroniser's first stage must not feed the lockup latch at a change
    # of tree either, so the nearest other flop of its tree takes its place.
    for {set k 0} {$k < [llength $chain] - 1} {incr k} {
        set flop [lindex $chain $k]
        set tree [dict get $tree_of $flop]
        if {![string match "*stage1*" [$flop getName]] || [dict get $tree_of [lindex $chain [expr {$k + 1}]]] eq $tree} {
            continue
        }
        set swap [expr {$k - 1}]
        while {$swap >= 0 && [dict get $tree_of [lindex $chain $swap]] eq $tree
               && [string match "*stage1*" [[lindex $chain $swap] getName]]} {
            incr swap -1
        }
        if {$swap >= 0 && [dict get $tree_of [lindex $chain $swap]] eq $tree} {
            set moved [lindex $chain $swap]
            set chain [linsert [lreplace $chain $swap $swap] $k $moved]
        }
    }
    lappend chains $chain
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

proc output_net {inst pin} {
    set net [net_of $inst $pin]
    if {$net eq ""} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        [$inst findITerm $pin] connect $net
    }
    return $net
}

# Remove what drove a port that the RTL tied off, once it drives nothing
proc remove_dead_driver {net} {
    while {$net ne "" && [llength [$net getBTerms]] == 0} {
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads > 0} {
            return
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            odb::dbNet_destroy $net
            return
        }
        set source [$driver getInst]
        set input ""
        foreach iterm [$source getITerms] {
            if {[$iterm isInputSignal] && [net_of $source [[$iterm getMTerm] getName]] ne ""} {
                set input [$iterm getNet]
            }
        }
        odb::dbInst_destroy $source
        odb::dbNet_destroy $net
        set net $input
    }
}

set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master   [$db findMaster sg13g2_tiehi]
set lockups 0
set scan_enable [[$block findBTerm scan_en] getNet]

for {set c 0} {$c < $chain_count} {incr c} {
    set chain [lindex $chains $c]
    set scan_in  [$block findBTerm [lindex $scan_in_ports $c]]
    set scan_out [$block findBTerm [lindex $scan_out_ports $c]]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "SCAN: ports of chain $c not found"
    }

    set previous_net [$scan_in getNet]
    set previous ""
    foreach flop $chain {
        # lockup latch where the chain changes clock tree: it is open while
        # the launching clock is low and so holds the bit over its high phase
        if {$previous ne "" && [dict get $tree_of $previous] ne [dict get $tree_of $flop]} {
            set name "scan_lockup_${c}_$lockups"
            set latch [odb::dbInst_create $block $latch_master $name]
            set tie   [odb::dbInst_create $block $tie_master "${name}_tie"]
            set tie_net [odb::dbNet_create $block "${name}_tie"]
            set latch_net [odb::dbNet_create $block "${name}_q"]
            [$tie findITerm L_HI] connect $tie_net
            [$latch findITerm RESET_B] connect $tie_net
            [$latch findITerm D] connect $previous_net
            [$latch findITerm GATE_N] connect [net_of $previous CLK]
            [$latch findITerm Q] connect $latch_net
            foreach cell [list $latch $tie] {
                lassign [center $previous] x y
                $cell setLocation $x $y
                $cell setPlacementStatus PLACED
            }
            set previous_net $latch_net
            incr lockups
        }
        [$flop findITerm SCD] connect $previous_net
        [$flop findITerm SCE] connect $scan_enable
        set previous_net [output_net $flop Q]
        set previous $flop
    }

    # the chain's last flop drives the scan output
    set old_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous_net
    remove_dead_driver $old_net

    set length 0
    set longest 0
    foreach from [lrange $chain 0 end-1] to [lrange $chain 1 end] {
        lassign [center $from] x0 y0
        lassign [center $to] x1 y1
        set hop [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        incr length $hop
        set longest [expr {max($longest, $hop)}]
    }
    puts [format "SCAN: chain %d, %d flops, %s to %s, %.0f um of hops, longest %.0f um, ends on %s" \
          $c [llength $chain] [lindex $scan_in_ports $c] [lindex $scan_out_ports $c] \
          [expr {double($length) / $dbu}] [expr {double($longest) / $dbu}] [[lindex $chain end] getName]]
}
puts "SCAN: [llength $chains] chains, [llength $flops] flops, [llength $trees] clock trees ([join $trees {, }]), $lockups lockup latches"
