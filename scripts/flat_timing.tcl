# ============================================================================
# flat_timing.tcl : setup and hold of one mode and corner
# ============================================================================

source [file join [file dirname [file normalize [info script]]] flat_design.tcl]

set view   [expr {$abstract ? "abstract" : "flat"}]
set output $::env(FLAT_REPORTS)
file mkdir $output

proc ns {time} {
    format %.3f [sta::time_sta_ui $time]
}

# slack figures
set setup_wns [ns [sta::worst_slack_cmd max]]
set setup_tns [ns [sta::total_negative_slack_cmd max]]
set hold_wns  [ns [sta::worst_slack_cmd min]]
set hold_tns  [ns [sta::total_negative_slack_cmd min]]

set out [open $output/${mode}_${corner}_$view.txt w]
puts $out [list $mode $corner $view $setup_wns $setup_tns $hold_wns $hold_tns $parasitics_source]
close $out

# worst paths of each group
set paths $output/${mode}_${corner}_$view.paths
report_checks -path_delay max -group_path_count 3 -format end > $paths
report_checks -path_delay min -group_path_count 3 -format end >> $paths
report_checks -path_delay max -fields {slew cap fanout} -digits 3 >> $paths
report_checks -path_delay min -fields {slew cap fanout} -digits 3 >> $paths

puts [format "%-6s %-5s %-9s setup %8s %9s  hold %8s %9s" $mode $corner $view \
          $setup_wns $setup_tns $hold_wns $hold_tns]
