# ============================================================================
# clock_report.tcl : clock arrivals and fan-out of the final layout
# ============================================================================

# One corner per session, as sign-off times them
set ::env(CORNERS) $::env(CLOCK_CORNER)
source [file join [file dirname [info script]] setup.tcl]

read_db $results/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $results/6_final.spef

# Latest arrival of a rising clock edge at each pin, with the port's driver
proc arrival_figures {pins} {
    set values {}
    foreach pin $pins {
        lappend values [get_property $pin arrival_max_rise]
    }
    set values [lsort -real $values]
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    set count [llength $values]
    return [list $count [lindex $values 0] [expr {$sum / $count}] [lindex $values end]]
}

set out [open $results/reports/6_final_clocks_$::env(CLOCK_CORNER).rpt w]
puts $out "clock arrivals at corner $::env(CLOCK_CORNER), ns from the clock port"
puts $out [format "%-10s %-28s %6s %8s %8s %8s %8s" clock sinks count min mean max spread]

# Sinks by the clock that reaches them in this mode, registers and SRAM
# clock pins apart
set groups [dict create]
foreach pin [all_registers -clock_pins] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
        continue
    }
    set name [get_name [lindex $clocks 0]]
    set kind [expr {[get_property [get_cells -of_objects $pin] is_memory] ? "sram" : "registers"}]
    dict lappend groups "$name $kind" $pin
    dict lappend groups "$name all" $pin
}
if {[info exists clock_report_groups]} {
    foreach {label pattern} $clock_report_groups {
        dict set groups $label [get_pins $pattern]
    }
}
dict for {label pins} $groups {
    if {[llength $pins] == 0} {
        continue
    }
    lassign [arrival_figures $pins] count low mean high
    lassign $label clock sinks
    puts $out [format "%-10s %-28s %6d %8.3f %8.3f %8.3f %8.3f" $clock $sinks $count $low $mean $high \
        [expr {$high - $low}]]
}

# fan-out of every net in the clock network
set widest 0
set over {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    set widest [expr {max($widest, $loads)}]
    if {$loads > 8} {
        lappend over "[$net getName] $loads"
    }
}
puts $out ""
puts $out "largest fan-out of a clock net: $widest"
foreach line $over {
    puts $out "over the fan-out limit of 8: $line"
}
close $out
puts [read [set in [open $results/reports/6_final_clocks_$::env(CLOCK_CORNER).rpt]]][close $in]
