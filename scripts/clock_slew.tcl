# ============================================================================
# clock_slew.tcl : slew on clock-tree pins against the SDC's limit
# ============================================================================

source [file join [file dirname [file normalize [info script]]] flat_design.tcl]

if {[info exists ::env(CHECK_FAULTS)]} {
    source $::env(CHECK_FAULTS)
}

# ----------------------------------------------------------------------------
# Limits set with set_max_transition -clock_path
# ----------------------------------------------------------------------------

# The top SDC's limits name top clocks. A partition SDC's limit binds the
# clocks that reach that partition's pins.
set limits {}
foreach entry $top_clock_path_limits {
    lassign $entry value words
    set clocks [lindex $words end]
    foreach clock $clocks {
        set name [get_name $clock]
        if {![dict exists $limits $name] || $value < [dict get $limits $name]} {
            dict set limits $name $value
        }
    }
}
foreach value $::partition_sdc::clock_path_limits {
    foreach name [dict values $::partition_sdc::clock_map] {
        if {![dict exists $limits $name] || $value < [dict get $limits $name]} {
            dict set limits $name $value
        }
    }
}

# ----------------------------------------------------------------------------
# Slew at every pin of the clock network
# ----------------------------------------------------------------------------

# Every pin that carries a clock: the tree's buffers, gates and muxes on
# both sides, and the clock pins of flops, latches and macros
set worst {}
set failures {}
set checked 0
foreach pin [get_pins -hierarchical *] {
    set clocks [get_property $pin clocks]
    if {![llength $clocks]} {
        continue
    }
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    incr checked
    foreach clock $clocks {
        set name [get_name $clock]
        if {![dict exists $worst $name] || $slew > [lindex [dict get $worst $name] 0]} {
            dict set worst $name [list $slew [get_full_name $pin]]
        }
        if {[dict exists $limits $name] && $slew > [dict get $limits $name]} {
            lappend failures [list $name [get_full_name $pin] $slew [dict get $limits $name]]
        }
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set format "%-5s %-6s %-10s %8s %8s %6s  %s"
set report [open $::env(CHECK_REPORT) w]
foreach handle [list stdout $report] {
    puts $handle "Clock-network slew in ns, $checked pins, parasitics $parasitics_source"
    if {![dict size $limits]} {
        puts $handle "No set_max_transition -clock_path in the $mode constraints: nothing to hold the slews to."
    }
    puts $handle [format $format corner mode clock "worst" limit misses "worst pin"]
    dict for {name figure} $worst {
        lassign $figure slew pin
        set limit [expr {[dict exists $limits $name] ? [dict get $limits $name] : "none"}]
        set misses [llength [lsearch -all -index 0 $failures $name]]
        puts $handle [format $format $corner $mode $name [format %.3f $slew] $limit $misses $pin]
    }
    foreach failure [lrange [lsort -real -decreasing -index 2 $failures] 0 19] {
        lassign $failure name pin slew limit
        puts $handle [format "  FAIL %-10s %.3f > %s at %s" $name $slew $limit $pin]
    }
}
close $report

# where limits are required, a clock without one fails
set unlimited {}
if {[info exists ::env(CLOCK_SLEW_REQUIRED)] && $::env(CLOCK_SLEW_REQUIRED) ne ""} {
    foreach name [dict keys $worst] {
        if {![dict exists $limits $name]} {
            lappend unlimited $name
        }
    }
}
set report [open $::env(CHECK_REPORT) a]
foreach name $unlimited {
    puts $report "No set_max_transition -clock_path on $name"
}
close $report
if {[llength $unlimited]} {
    puts "clock slew: no limit on [join $unlimited {, }]"
    exit 1
}

# a limit on a clock that reaches no pin is a constraint that binds nothing
foreach name [dict keys $limits] {
    if {![dict exists $worst $name]} {
        puts "clock slew: limit on $name, which reaches no pin"
        exit 1
    }
}
if {[llength $failures]} {
    puts "clock slew: [llength $failures] pins over the limit at $mode $corner"
    exit 1
}
