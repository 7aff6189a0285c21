# ============================================================================
# reset_assertion.tcl : lane reset assertion timed through clear arcs
# ============================================================================

set corner   $::env(RESET_CORNER)
set netlist  $::env(RESET_NETLIST)
set spef     $::env(RESET_SPEF)
set sdc      $::env(RESET_SDC)
set report   $::env(RESET_REPORT)
set top      lane_slice

set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_corner(slow) slow_1p08V_125C
set cell_corner(fast) fast_1p32V_m40C
set sram_corner(slow) slow_1p08V_125C
set sram_corner(fast) fast_1p32V_m55C

# ----------------------------------------------------------------------------
# Design at the corner
# ----------------------------------------------------------------------------

read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner($corner).lib
foreach master {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    read_liberty $pdk/sg13g2_sram/lib/${master}_$sram_corner($corner).lib
}
read_verilog $netlist
link_design $top
read_spef $spef
read_sdc $sdc
set_propagated_clock [all_clocks]

# Flops that the front reset clears: a path that ends at one of them ends
# in a flop held in reset, so only the logic that keeps running counts
set front_output [get_pins -hierarchical -quiet *u_front_reset*stage2*/Q]
if {[llength $front_output] != 1} {
    puts "FAIL $corner: [llength $front_output] front reset outputs found, one expected"
    exit 1
}
set front_flops [dict create]
set drivers [list $front_output]
while {[llength $drivers]} {
    set driver [lindex $drivers 0]
    set drivers [lrange $drivers 1 end]
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        if {[string match */RESET_B [get_full_name $load]]} {
            dict set front_flops [get_full_name $cell] 1
        } elseif {[regexp {^sg13g2_(buf|inv|mux2|and2|dly)} [get_property $cell ref_name]]} {
            lappend drivers {*}[get_pins -of_objects $cell -filter "direction == output"]
        }
    }
}

# The assertion leaves the synchronizer on a core_clk edge and reaches the
# front end through its flops' clear pins, which timing skips by default
sta::set_preset_clr_arcs_enabled 1

set out [open $report w]
set failed 0
proc result {line} {
    upvar out out
    puts $out $line
    puts $line
}

# ----------------------------------------------------------------------------
# Launch points: the second stage of the lane reset's synchronizer
# ----------------------------------------------------------------------------

set launch [get_pins -hierarchical -quiet -filter "direction == output" *u_lane_reset_sync*stage2*/Q]
if {[llength $launch] != 1} {
    result "FAIL $corner: [llength $launch] synchronizer outputs found, one expected"
    close $out
    exit 1
}
result "launch [get_full_name $launch]"
result "flops cleared by the front reset: [dict size $front_flops]"

# ----------------------------------------------------------------------------
# Worst path of the corner through a clear arc
# ----------------------------------------------------------------------------

if {$corner eq "slow"} {
    set kind max
} else {
    set kind min
}
set paths [find_timing_paths -from [get_cells -of_objects $launch] -path_delay $kind -group_path_count 2000 \
               -endpoint_path_count 1 -unique_paths_to_endpoint]
set worst ""
set through_clear 0
set watched 0
foreach path $paths {
    set pins [lmap pin [[$path path] pins] {get_full_name $pin}]
    if {[lsearch -glob $pins *RESET_B] < 0 || [lsearch -glob $pins *u_front_reset*] < 0} {
        continue
    }
    # Recovery checks time the release, and scan data pins and outputs
    # carry data only while scan_en is high, when the synchroniser is
    # bypassed
    set endpoint [get_full_name [$path pin]]
    if {[string match *RESET_B $endpoint] || [string match */SCD $endpoint] || [string match scan_out* $endpoint]} {
        continue
    }
    set end_cell [get_cells -quiet -of_objects [$path pin]]
    if {[llength $end_cell] && [dict exists $front_flops [get_full_name $end_cell]]} {
        continue
    }
    incr through_clear
    if {[string match *u_table* $endpoint]} {
        incr watched
    }
    set slack [$path slack]
    if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_endpoint $endpoint
    }
}

if {$through_clear == 0} {
    result "FAIL $corner: no path from the synchronizer through the front reset's clear to a data or macro pin"
    set failed 1
} else {
    set worst_ns [format %.3f [expr {$worst * 1e9}]]
    result "$corner $kind paths through the front reset's clear: $through_clear, $watched of them into the correction table, worst slack $worst_ns ns at $worst_endpoint"
    if {$worst < 0} {
        result "FAIL $corner: the assertion misses $kind timing"
        set failed 1
    }
}

report_checks -from [get_cells -of_objects $launch] -path_delay $kind -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $report.paths
if {!$failed} {
    result "PASS $corner"
}
close $out
exit $failed
