# ============================================================================
# report.tcl : stage figures for timing, cells and area
# ============================================================================

proc dict_value {dictionary key fallback} {
    if {[dict exists $dictionary $key]} {
        return [dict get $dictionary $key]
    }
    return $fallback
}

# Worst and total negative slack per capture clock at one corner
proc clock_slack_table {corner delay} {
    set worst [dict create]
    set total [dict create]
    set count [dict create]
    foreach path [find_timing_paths -path_delay $delay -corner $corner \
                      -group_path_count 1000000 -endpoint_path_count 1] {
        set clock [get_property $path endpoint_clock]
        set name [expr {$clock eq "" ? "path_delay" : [get_name $clock]}]
        set slack [get_property $path slack]
        if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
            dict set worst $name $slack
        }
        if {$slack < 0} {
            dict set total $name [expr {[dict_value $total $name 0.0] + $slack}]
            dict incr count $name
        }
    }
    set lines {}
    foreach name [lsort [dict keys $worst]] {
        lappend lines [format "%-12s %-6s %-5s %10.3f %12.3f %8d" $name $corner $delay \
            [dict get $worst $name] [dict_value $total $name 0.0] [dict_value $count $name 0]]
    }
    return $lines
}

proc report_stage {stage {mode func}} {
    global results
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

    set cells 0
    set flops 0
    set buffers 0
    set macros 0
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            incr macros
            continue
        }
        if {[$master isFiller] || [$master isEndCap]} {
            continue
        }
        incr cells
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isSequential]} {
            incr flops
        }
        if {[regexp {_(buf|dlygate)} [$master getName]]} {
            incr buffers
        }
    }
    set row_area 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
    }

    set out [open $results/reports/${stage}_$mode.rpt w]
    puts $out "stage $stage, mode $mode"
    puts $out [format "cells %d  sequential %d  buffers %d  macros %d" $cells $flops $buffers $macros]
    puts $out [format "cell area %.0f um2  row area %.0f um2  utilization %.2f %%" $area $row_area [expr {100.0 * $area / $row_area}]]
    puts $out ""
    puts $out [format "%-12s %-6s %-5s %10s %12s %8s" clock corner check wns_ns tns_ns failing]
    foreach corner $::corners {
        foreach delay {max min} {
            foreach line [clock_slack_table $corner $delay] {
                puts $out $line
            }
        }
    }
    close $out
    report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
        > $results/reports/${stage}_${mode}_paths.rpt
    report_checks -path_delay min -corner fast -group_path_count 5 \
        >> $results/reports/${stage}_${mode}_paths.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators \
        > $results/reports/${stage}_${mode}_electrical.rpt
    puts [read [set in [open $results/reports/${stage}_$mode.rpt]]][close $in]
}
