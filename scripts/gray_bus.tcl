# ============================================================================
# gray_bus.tcl : Gray-pointer spread and delay, flat
# ============================================================================

source [file join [file dirname [file normalize [info script]]] flat_design.tcl]

# Targets from the specification, in ns
set spread_limit 1.0
set delay_limit  6.0

if {[info exists ::env(CHECK_FAULTS)]} {
    source $::env(CHECK_FAULTS)
}

# ----------------------------------------------------------------------------
# Buses from the RTL
# ----------------------------------------------------------------------------

proc read_text {file} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    return $text
}

# The Gray buses are the sync_bits instances of the elastic buffer whose
# input is a Gray pointer. Synthesis keeps the hierarchy in the flat names,
# so their first stages are <buffer>.<synchroniser>.stage1[bit].
set rtl $::env(CHECK_RTL)
if {![regexp {\melastic_buffer\s+(\w+)\s*\(} [read_text $rtl/lane_slice.sv] -> buffer]} {
    error "no elastic_buffer instance in lane_slice"
}
set buses {}
foreach {-> width name ports} [regexp -all -inline \
        {sync_bits\s*#\s*\(\s*\.WIDTH\s*\(\s*(\d+)\s*\)\s*\)\s*(\w+)\s*\(([^;]*)\);} \
        [read_text $rtl/elastic_buffer.sv]] {
    if {[regexp {\.async_in\s*\(\s*(\w*gray\w*)\s*\)} $ports -> signal]} {
        lappend buses [list $buffer.$name $width $signal]
    }
}
if {[llength $buses] != 2} {
    error "expected the write and the read pointer, found: $buses"
}

# ----------------------------------------------------------------------------
# Arrivals at the first stages
# ----------------------------------------------------------------------------

proc late_arrival {pin} {
    expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}
}

# Launch to capture is the wire from the launching register's clock pin to
# the first stage, as the crossing's -ignore_clock_latency bound counts it.
# The spread is taken on the arrivals and again on the arrivals less each
# first stage's own clock arrival, and the larger counts.
set rows {}
set failures 0
foreach instance $partitions {
    foreach bus $buses {
        lassign $bus synchroniser width signal
        set arrivals {}
        set margins {}
        set worst_delay 0.0
        set bits 0
        set notes {}
        for {set bit 0} {$bit < $width} {incr bit} {
            set cell [get_cells -quiet "$instance/$synchroniser.stage1\\\[$bit\\\]*"]
            if {[llength $cell] != 1} {
                lappend notes "bit $bit: [llength $cell] first stages"
                continue
            }
            set data  [get_pins -of_objects $cell -filter "name == D"]
            set clock [get_pins -of_objects $cell -filter "name == CLK"]
            set arrival [late_arrival $data]
            lappend arrivals $arrival
            lappend margins [expr {$arrival - [get_property $clock arrival_max_rise]}]
            foreach start [get_fanin -to $data -startpoints_only -flat] {
                if {[get_property $start direction] eq "input" && [get_property $start is_port]} {
                    lappend notes "bit $bit: launched from port [get_full_name $start]"
                    continue
                }
                set delay [expr {$arrival - [get_property $start arrival_max_rise]}]
                set worst_delay [expr {max($worst_delay, $delay)}]
            }
            incr bits
        }
        set verdict PASS
        if {$bits != $width || [llength $notes]} {
            set verdict FAIL
            set spread -
            set relative -
        } else {
            set spread   [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
            set relative [expr {[tcl::mathfunc::max {*}$margins] - [tcl::mathfunc::min {*}$margins]}]
            if {max($spread, $relative) > $spread_limit || $worst_delay > $delay_limit} {
                set verdict FAIL
            }
            set spread   [format %.3f $spread]
            set relative [format %.3f $relative]
        }
        if {$verdict eq "FAIL"} {
            incr failures
        }
        lappend rows [list $corner $instance $synchroniser $signal $bits $spread $relative \
                           $spread_limit [format %.3f $worst_delay] $delay_limit $verdict [join $notes "; "]]
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set format "%-5s %-8s %-38s %-11s %4s %7s %9s %5s %7s %5s  %s"
set report [open $::env(CHECK_REPORT) w]
foreach handle [list stdout $report] {
    puts $handle "Gray buses at the first synchroniser stages, $mode mode, parasitics $parasitics_source"
    puts $handle [format $format corner instance synchroniser pointer bits spread "rel spread" limit \
                      delay limit verdict]
    foreach row $rows {
        puts $handle [format $format {*}[lrange $row 0 10]]
        if {[lindex $row 11] ne ""} {
            puts $handle "  [lindex $row 11]"
        }
    }
}
close $report

if {$failures} {
    puts "gray bus: $failures misses at the $corner corner"
    exit 1
}
