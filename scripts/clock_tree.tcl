# ============================================================================
# clock_tree.tcl : clock insertion delay and skew, flat
# ============================================================================

source [file join [file dirname [file normalize [info script]]] flat_design.tcl]

# Targets from the specification, in ns
set core_insertion_limit 5.1
set core_skew_limit      0.8
set lane_insertion_limit 2.7
set lane_skew_limit      0.5

if {[info exists ::env(CHECK_FAULTS)]} {
    source $::env(CHECK_FAULTS)
}

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

# Sinks are the clock pins of rising-edge flops and macros. A clock gate
# passes the clock on and is part of the tree, and a lockup latch is no
# register of either tree, so neither counts.
proc passes_clock {cell} {
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        if {[llength [get_property $pin clocks]]} {
            return 1
        }
    }
    return 0
}

set sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[passes_clock [get_cells -of_objects $pin]]} {
        continue
    }
    foreach clock [get_property $pin clocks] {
        dict lappend sinks [get_name $clock] $pin
    }
}

# ----------------------------------------------------------------------------
# Insertion and skew
# ----------------------------------------------------------------------------

# Insertion is the late arrival of the rising edge at the sink, from the
# block's clock pin. Skew is the spread of those late arrivals.
proc measure {pins} {
    set latest  -1e9
    set earliest 1e9
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival > $latest} {
            set latest $arrival
            set latest_pin [get_full_name $pin]
        }
        if {$arrival < $earliest} {
            set earliest $arrival
            set earliest_pin [get_full_name $pin]
        }
    }
    list [llength $pins] $latest [expr {$latest - $earliest}] $latest_pin $earliest_pin
}

set rows {}
set failures 0
proc judge {name region pins insertion_limit skew_limit} {
    global rows failures corner
    if {![llength $pins]} {
        lappend rows [list $corner $name $region 0 - - - - FAIL "no sinks"]
        incr failures
        return
    }
    lassign [measure $pins] count insertion skew latest earliest
    set verdict PASS
    if {$insertion > $insertion_limit || $skew > $skew_limit} {
        set verdict FAIL
        incr failures
    }
    lappend rows [list $corner $name $region $count [format %.3f $insertion] $insertion_limit \
                       [format %.3f $skew] $skew_limit $verdict "latest $latest, earliest $earliest"]
}

judge core_clk block [dict get $sinks core_clk] $core_insertion_limit $core_skew_limit

foreach instance $partitions {
    set lane_clock [clock_at_port $instance lane_clk]
    set pins {}
    if {$lane_clock ne "" && [dict exists $sinks $lane_clock]} {
        set pins [lmap pin [dict get $sinks $lane_clock] {
            if {![string match $instance/* [get_full_name $pin]]} continue
            set pin
        }]
    }
    judge [expr {$lane_clock eq "" ? "lane_clk" : $lane_clock}] $instance $pins \
          $lane_insertion_limit $lane_skew_limit
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set format "%-5s %-10s %-8s %6s %10s %6s %8s %6s  %s"
set report [open $::env(CHECK_REPORT) w]
foreach handle [list stdout $report] {
    puts $handle "Clock insertion and skew, $mode mode, parasitics $parasitics_source"
    puts $handle [format $format corner clock region sinks insertion limit skew limit verdict]
    foreach row $rows {
        puts $handle [format $format {*}[lrange $row 0 8]]
    }
    foreach row $rows {
        puts $handle "  [lindex $row 1] [lindex $row 2]: [lindex $row 9]"
    }
}
close $report

if {$failures} {
    puts "clock tree: $failures misses at the $corner corner"
    exit 1
}
