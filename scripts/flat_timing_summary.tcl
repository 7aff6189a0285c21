# ============================================================================
# flat_timing_summary.tcl : flat against abstract timing table
# ============================================================================

# Setup is judged at the slow corner, hold at both corners
set reports $::env(FLAT_REPORTS)
set modes   {func shift}
if {[info exists ::env(FLAT_MODES)]} {
    set modes $::env(FLAT_MODES)
}
set rows {}
set failures 0
set missing 0
set source ""

foreach mode $modes {
    foreach corner {slow fast} {
        set figures {}
        foreach view {flat abstract} {
            set file $reports/${mode}_${corner}_$view.txt
            if {![file exists $file]} {
                puts "FAIL no result for $mode $corner $view"
                incr missing
                set figures [concat $figures {- - - -}]
                continue
            }
            set handle [open $file]
            set line [string trim [read $handle]]
            close $handle
            set figures [concat $figures [lrange $line 3 6]]
            if {$view eq "flat"} {
                set source [lindex $line 7]
            }
        }
        lassign $figures setup_wns setup_tns hold_wns hold_tns abstract_setup - abstract_hold -
        set verdict PASS
        if {$setup_wns eq "-" || $hold_wns eq "-"} {
            set verdict FAIL
        } elseif {$hold_wns < 0 || ($corner eq "slow" && $setup_wns < 0)} {
            set verdict FAIL
            incr failures
        }
        lappend rows [list $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns \
                           $abstract_setup $abstract_hold $verdict]
    }
}

set format "%-6s %-5s %10s %10s %10s %10s %10s %10s  %s"
set out [open $reports/flat_timing.rpt w]
foreach handle [list stdout $out] {
    puts $handle "Flat timing of volume_assembler with four lane_slice placements"
    puts $handle "Parasitics: $source"
    puts $handle [format $format mode corner "setup WNS" "setup TNS" "hold WNS" "hold TNS" \
                      "abs setup" "abs hold" verdict]
    foreach row $rows {
        puts $handle [format $format {*}$row]
    }
}
close $out

if {$failures || $missing} {
    puts "flat timing: $failures misses, $missing results missing"
    exit 1
}
puts "flat timing: PASS"
