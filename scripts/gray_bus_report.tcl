# ============================================================================
# gray_bus_report.tcl : Gray-bus table from the flat timing reports
# ============================================================================

source [file join [file dirname [file normalize [info script]]] report_table.tcl]

# Targets of the specification, in ns
set spread_limit 1.0
set delay_limit  6.0
set instances {u_lane0 u_lane1 u_lane2 u_lane3}
set corners   {slow fast}

# ----------------------------------------------------------------------------
# Rows of the check's reports
# ----------------------------------------------------------------------------

set rows {}
set notes {}
set sources {}
foreach report $::env(GRAY_REPORTS) {
    set header_seen 0
    set number 0
    foreach line [split [read_file $report] \n] {
        incr number
        if {[string trim $line] eq ""} {
            continue
        }
        if {[regexp {^Gray buses at the first synchroniser stages, (\w+) mode, parasitics (.*)$} $line -> mode source]} {
            if {$mode ne "func"} {
                error "$report:$number: mode $mode, the buses are timed in func"
            }
            lappend sources $source
            continue
        }
        if {[regexp {^corner +instance} $line]} {
            set header_seen 1
            continue
        }
        if {[regexp {^  (.*)$} $line -> note]} {
            dict lappend notes [lindex $rows end 0],[lindex $rows end 1],[lindex $rows end 2] $note
            continue
        }
        set fields [regexp -inline -all {\S+} $line]
        if {!$header_seen || [llength $fields] != 11} {
            error "$report:$number: line not understood: $line"
        }
        lappend rows $fields
    }
}

# ----------------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------------

# Each row is judged again from its figures, and every instance must carry
# the same two buses at both corners.
set failures {}
set table {}
set buses {}
foreach row $rows {
    lassign $row corner instance synchroniser pointer bits spread relative spread_cap delay delay_cap verdict
    set key $corner,$instance,$synchroniser
    set where "$instance $synchroniser at the $corner corner"
    if {[dict exists $buses $key]} {
        lappend failures "$where reported twice"
    }
    dict set buses $key $pointer
    set judged PASS
    if {$spread_cap != $spread_limit || $delay_cap != $delay_limit} {
        lappend failures "$where judged against $spread_cap and $delay_cap ns"
        set judged FAIL
    }
    if {![string is double -strict $spread] || ![string is double -strict $relative]
        || ![string is double -strict $delay] || ![string is integer -strict $bits] || $bits < 2} {
        set judged FAIL
    } elseif {max($spread, $relative) > $spread_limit || $delay > $delay_limit} {
        set judged FAIL
    }
    if {[dict exists $notes $key]} {
        set judged FAIL
    }
    if {$judged ne $verdict || $judged ne "PASS"} {
        lappend failures "$where: $judged, the check gave $verdict"
    }
    set bus [expr {[string match *write* $pointer] ? "write pointer" : "read pointer"}]
    lappend table [list $corner $instance "$bus ($pointer)" $bits $spread $relative \
                        [format %.1f $spread_limit] $delay [format %.1f $delay_limit] $judged]
}

set synchronisers [lsort -unique [lmap key [dict keys $buses] {lindex [split $key ,] 2}]]
if {[llength $synchronisers] != 2} {
    lappend failures "expected a write and a read pointer, found [join $synchronisers {, }]"
}
foreach corner $corners {
    foreach instance $instances {
        foreach synchroniser $synchronisers {
            if {![dict exists $buses $corner,$instance,$synchroniser]} {
                lappend failures "no row for $instance $synchroniser at the $corner corner"
            }
        }
    }
}
foreach key [dict keys $buses] {
    lassign [split $key ,] corner instance
    if {$corner ni $corners || $instance ni $instances} {
        lappend failures "unexpected row [string map {, " "} $key]"
    }
}

# Both levels must be timed on their routed layouts' extracted parasitics
foreach source [lsort -unique $sources] {
    foreach level {lane_slice volume_assembler} {
        if {![regexp "$level extracted from the routed layout (\[^,\\s\]+)" $source -> database]} {
            lappend failures "$level not timed on extracted parasitics: $source"
        } else {
            dict set databases $level $database
        }
    }
}
if {![info exists databases]} {
    lappend failures "no report named its parasitics"
    set databases {}
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set provenance {}
foreach {level database} $databases {
    set run [expr {[dict exists $::env(REPORT_RUNS) $level] ? [dict get $::env(REPORT_RUNS) $level] : "unnamed"}]
    lappend provenance "run $run (``$database``, DEF [digest $database.def], SPEF\
        [spef_digest $::env(GRAY_FLAT)/${level}_slow.spef] slow, [spef_digest $::env(GRAY_FLAT)/${level}_fast.spef] fast)"
}
set order [lsort -index 0 -decreasing [lsort -index 1 [lsort -index 2 $table]]]

set text [report_head $::env(REPORT_OUT) "Gray-bus spread and delay, every instance" \
              "Gray-Bus Report"]
append text [paragraph "Generated by ``$::env(REPORT_COMMAND)`` (``scripts/gray_bus.tcl``
    through ``make check-gray-bus``, table by ``scripts/gray_bus_report.tcl``) at checkout
    [checkout {rtl constraints scripts}], from the routed layouts of [join $provenance { and }].
    Each layout is named by the first twelve hex digits of its DEF's SHA-256, and each SPEF
    by those of its text without the ``*DATE`` line."]
append text [paragraph "The elastic buffer of each partition placement passes its write
    pointer from lane_clk to core_clk and its read pointer back, each as a 5-bit Gray bus
    through ``sync_bits``. The buses are timed flat, the top with the four placements of
    ``lane_slice`` and each level's extracted parasitics, in func mode at the slow and fast
    corners. Spread is the bit-to-bit spread of the arrivals at the first synchronizer flops,
    and spread less clock the same after each flop's own clock arrival is taken off. The
    larger of the two must be within the spread limit. Delay runs from the launching
    register's clock pin to the first stage, as the crossing's -ignore_clock_latency bound
    counts it."]
append text "The figures of every bus are below, in ns.\n\n"
append text [rst_table {Corner Instance Bus Bits Spread "Spread less clock" Limit Delay Limit Verdict} $order]
append text "\n\n"
if {[llength $failures]} {
    append text "The report fails on the items below.\n\n"
    foreach failure $failures {
        append text "* $failure\n"
    }
} else {
    append text "Every one of the [llength $order] rows passes.\n"
}
write_file $::env(REPORT_OUT) $text

puts "gray-bus report: [llength $order] rows, [llength $failures] failures, $::env(REPORT_OUT)"
foreach failure $failures {
    puts "FAIL $failure"
}
exit [expr {[llength $failures] ? 1 : 0}]
