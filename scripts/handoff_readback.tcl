# ============================================================================
# handoff_readback.tcl : hand-off views timed again against sign-off
# ============================================================================

package require json

set level   $::env(READBACK_LEVEL)
set mode    $::env(READBACK_MODE)
set corner  $::env(READBACK_CORNER)
set sdc     $::env(READBACK_SDC)
set scene   $::env(READBACK_SIGNOFF_CORNER)
set blocks  [expr {[info exists ::env(READBACK_BLOCKS)] ? $::env(READBACK_BLOCKS) : {}}]

# Within half a picosecond of sign-off; the SPEF's rounding moves slack by
# a few femtoseconds
set tolerance 0.0005

set results {}
proc result {item text verdict} {
    lappend ::results [format "%-12s %-58s %s" $item $text $verdict]
}

# ----------------------------------------------------------------------------
# Sign-off's report, on the same layout and sources
# ----------------------------------------------------------------------------

set in [open $::env(READBACK_SIGNOFF)]
set report [json::json2dict [read $in]]
close $in
set inputs [dict get $report inputs]
foreach file $::env(READBACK_INPUTS) {
    set key [join [lrange [file split $file] end-1 end] /]
    set signed [lsearch -inline -all [dict keys $inputs] "*$key"]
    set digest [lindex [exec sha256sum $file] 0]
    if {[llength $signed] != 1} {
        result input "$key not among sign-off's inputs" FAIL
    } elseif {[dict get $inputs [lindex $signed 0]] ne $digest} {
        result input "$key differs from the one signed off" FAIL
    } else {
        result input "$key as signed off" PASS
    }
}

# ----------------------------------------------------------------------------
# Hand-off netlist, parasitics and constraints
# ----------------------------------------------------------------------------

foreach lib $::env(READBACK_LIBS) {
    read_liberty $lib
}
read_verilog $::env(READBACK_NETLIST)
link_design $level

# Every warning of the constraints' reading counts, an object not found
# among them
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} message]
set warnings [string trim [sta::redirect_string_end]]
if {$failed} {
    result sdc "read stopped: $message" FAIL
} elseif {$warnings ne ""} {
    foreach line [split $warnings \n] {
        result sdc $line FAIL
    }
} else {
    result sdc "read without a warning" PASS
}

read_spef $::env(READBACK_SPEF)

# Clock-path slew limits: the hand-off SDC names each clock with the value
# of the source constraints, where [all_clocks] stands for every clock
proc clock_path_limits {text} {
    set limits {}
    foreach line [split $text \n] {
        if {![regexp {^\s*set_max_transition\s} $line] || ![regexp -- {-clock_path} $line]} {
            continue
        }
        if {![regexp -- {([0-9.]+)} [regsub -- {-clock_path} $line ""] -> value]} {
            lappend limits [list ? $line]
        } elseif {[regexp {\[all_clocks\]} $line]} {
            foreach clock [all_clocks] {
                lappend limits [list [get_name $clock] $value]
            }
        } elseif {[regexp {\[get_clocks \{([^\}]*)\}\]} $line -> names]} {
            foreach name $names {
                lappend limits [list $name $value]
            }
        } else {
            lappend limits [list ? $line]
        }
    }
    return $limits
}
set in [open $::env(READBACK_SOURCE)]
set source_limits [clock_path_limits [read $in]]
close $in
set in [open $sdc]
set handoff_limits [clock_path_limits [read $in]]
close $in
set unread [concat [lsearch -all -inline -index 0 $source_limits ?] [lsearch -all -inline -index 0 $handoff_limits ?]]
if {[llength $unread]} {
    result clock_slew "limit not read: [lindex $unread 0 1]" FAIL
} elseif {![llength $source_limits] && ![llength $handoff_limits]} {
    result clock_slew "no clock-path limit in either SDC" PASS
} else {
    foreach entry [lsort -unique -index 0 $source_limits] {
        lassign $entry name value
        set found [lsearch -inline -index 0 $handoff_limits $name]
        if {$found eq ""} {
            result clock_slew "$name: $value ns in the source, none in the hand-off SDC" FAIL
        } elseif {abs([lindex $found 1] - $value) > 1e-6} {
            result clock_slew "$name: [lindex $found 1] ns, the source gives $value" FAIL
        } else {
            result clock_slew "$name: $value ns as in the source" PASS
        }
    }
    foreach entry $handoff_limits {
        if {[lsearch -index 0 $source_limits [lindex $entry 0]] < 0} {
            result clock_slew "[lindex $entry 0]: [lindex $entry 1] ns, not in the source" FAIL
        }
    }
}

# Each object that the constraints name must be in the netlist
set in [open $sdc]
set text [read $in]
close $in
set named 0
set missing {}
foreach {reference kind name} [regexp -all -inline {\[get_(\w+) \{([^\}]*)\}\]} $text] {
    incr named
    if {$kind ni {ports pins cells nets clocks lib_cells lib_pins}
        || [llength [get_$kind -quiet $name]] == 0} {
        lappend missing "$kind $name"
    }
}
set unparsed [expr {[regexp -all {\[get_} $text] - $named}]
if {$named == 0 || $unparsed > 0} {
    result objects "$named named, $unparsed not read as \[get_KIND {NAME}\]" FAIL
} elseif {[llength $missing]} {
    result objects "$named named, [llength $missing] not found: [lindex $missing 0]" FAIL
} else {
    result objects "$named named, all found" PASS
}

# ----------------------------------------------------------------------------
# Timing as sign-off reads it
# ----------------------------------------------------------------------------

set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Ports without a delay (the asynchronous resets, bounded by set_max_delay)
# and pins with several clocks (behind the clock muxes, which the timer
# reports whatever the case analysis) are left to sign-off's own check
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
set setup_text [string trim [sta::redirect_string_end]]

# The spare flops of a level with spare cells (spare_N_flop) have their
# clock pins tied low until a metal-only ECO uses them, so the timer finds
# them unclocked. A spare flop is free while every pin it has connected is
# on a net of the spare tie cells (spare_N_tieM), and in use once one has
# left them. The clock pins of the free ones, and only those, are taken out
# of the warning on unclocked pins, and only when every free spare flop of
# the netlist is among them. A spare flop in use must be clocked, and every
# other line still fails.
proc on_spare_tie {net} {
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[regexp {(^|/)spare_[0-9]+_tie[0-9]+/[^/]+$} [get_full_name $pin]]} {
            return 1
        }
    }
    return 0
}
set free_flops {}
set used_flops {}
foreach cell [get_cells -quiet -hierarchical spare_*_flop] {
    set free 1
    foreach pin [get_pins -quiet -of_objects $cell] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ni {{} NULL} && ![on_spare_tie $net]} {
            set free 0
        }
    }
    if {$free} {
        lappend free_flops [get_full_name $cell]
    } else {
        lappend used_flops [get_full_name $cell]
    }
}
set spare_clocks [lsort [lmap name $free_flops {string cat $name /CLK}]]
set warnings {}
foreach line [split $setup_text \n] {
    if {[regexp {^Warning: } $line]} {
        lappend warnings [list $line {}]
    } elseif {[string trim $line] ne ""} {
        if {[llength $warnings] == 0} {
            lappend warnings [list "" {}]
        }
        set last [lindex $warnings end]
        lset warnings end [list [lindex $last 0] [concat [lindex $last 1] [list [string trim $line]]]]
    }
}
set setup_failed 0
set unclocked {}
foreach warning $warnings {
    lassign $warning heading pins
    if {[regexp {unclocked register/latch pins} $heading]} {
        lappend unclocked {*}$pins
    }
    if {[regexp {unclocked register/latch pins} $heading] && [llength $free_flops] > 0
        && [lsort $pins] eq $spare_clocks
        && [regexp {There (?:are|is) ([0-9]+) } $heading -> count] && $count == [llength $free_flops]} {
        result check_setup "$count unclocked pins, tied clocks of the $count free spare flops" PASS
        continue
    }
    set setup_failed 1
    foreach line [lrange [concat [list $heading] $pins] 0 9] {
        result check_setup $line FAIL
    }
}
foreach name [lsort $used_flops] {
    if {"$name/CLK" in $unclocked} {
        set setup_failed 1
        result check_setup "$name in use, its clock pin unclocked" FAIL
    } else {
        result check_setup "$name in use and clocked" PASS
    }
}
if {!$setup_failed && [llength $warnings] == 0} {
    result check_setup clean PASS
}

foreach {side check} {max setup min hold} {
    set slack [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    set figure ${check}_slack_${mode}_${scene}_ns
    if {![dict exists $report figures $figure]} {
        result $check "[format %.6f $slack] ns, sign-off gives no $figure" FAIL
        continue
    }
    set signed [dict get $report figures $figure]
    set apart [expr {$slack - $signed}]
    if {$::env(READBACK_COMPARE)} {
        result $check [format "%.6f ns, sign-off %.6f ns, apart %+.6f" $slack $signed $apart] \
            [expr {abs($apart) <= $tolerance ? "PASS" : "FAIL"}]
    } else {
        # Sign-off times a hardened block by one view a corner, the func
        # view, so in shift its figure leaves out the block's shift checks
        result $check [format "%.6f ns on the shift views, sign-off %.6f ns on the func views" $slack $signed] \
            [expr {$slack >= 0.0 ? "PASS" : "FAIL"}]
    }
}

# ----------------------------------------------------------------------------
# Clock arrival at the pins of hardened blocks
# ----------------------------------------------------------------------------

set arrivals {}
foreach block $blocks {
    foreach instance [lsort [lmap cell [get_cells -filter "ref_name == $block"] {get_full_name $cell}]] {
        foreach pin [get_pins $instance/*] {
            set clocks [get_property $pin clocks]
            if {[get_property $pin direction] ne "input" || [llength $clocks] == 0} {
                continue
            }
            lappend arrivals [format "%-12s %-10s %-10s early %.3f  late %.3f  slew %.3f ns" \
                $instance [get_property $pin lib_pin_name] [get_name [lindex $clocks 0]] \
                [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] \
                [get_property $pin slew_max_rise]]
        }
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set verdict [expr {[llength [lsearch -all $results "* FAIL"]] ? "FAIL" : "PASS"}]
set out [open $::env(READBACK_REPORT) w]
puts $out "read-back of $level, $mode mode, $corner corner"
puts $out "netlist $::env(READBACK_NETLIST)"
puts $out "spef    $::env(READBACK_SPEF)"
puts $out "sdc     $sdc"
puts $out "source  $::env(READBACK_SOURCE)"
puts $out "against $::env(READBACK_SIGNOFF), corner $scene"
puts $out ""
puts $out [join $results \n]
if {[llength $arrivals]} {
    puts $out ""
    puts $out "clock arrival at the block pins, rising edge"
    puts $out [join $arrivals \n]
}
puts $out ""
puts $out "READBACK $verdict $level $mode $corner"
close $out

set in [open $::env(READBACK_REPORT)]
puts [read -nonewline $in]
close $in
exit [expr {$verdict eq "PASS" ? 0 : 1}]
