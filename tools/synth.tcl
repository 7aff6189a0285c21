# ============================================================================
# synth.tcl : synthesis of one level to a flat netlist
# ============================================================================

set top      $::env(SYNTH_TOP)
set netlist  $::env(SYNTH_NETLIST)
set reports  $::env(SYNTH_REPORTS)
file mkdir $reports

set_thread_count $::env(SYNTH_THREADS)

# libraries, slow corner; macros last
read_liberty -dont_use $::env(SYNTH_DONT_USE) $::env(SYNTH_CELL_LIB)
foreach lib $::env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
}
read_lef -tech $::env(SYNTH_TECH_LEF)
read_lef -library $::env(SYNTH_CELL_LEF)
foreach lef $::env(SYNTH_MACRO_LEFS) {
    read_lef -library $lef
}

# registers pair by name with the source
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources
foreach module $::env(SYNTH_BLACKBOXES) {
    read_rtl -blackbox $module
}
read_rtl -top $top {*}$::env(SYNTH_SOURCES)
link_design

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# A level can ask for more effort, and for setup margin on some clocks
# beyond the SDC's uncertainty, where placement reads its paths slower
# than the estimate does (pairs of clock and setup uncertainty in ns)
set effort medium
if {[info exists ::env(SYNTH_EFFORT)]} {
    set effort $::env(SYNTH_EFFORT)
}
if {[info exists ::env(SYNTH_SETUP_UNCERTAINTY)]} {
    foreach {clock uncertainty} $::env(SYNTH_SETUP_UNCERTAINTY) {
        set_clock_uncertainty -setup $uncertainty [get_clocks $clock]
    }
}

synthesize -effort $effort

write_netlist $netlist

# reports
set out [open $reports/area.rpt w]
puts $out [report_design_area]
close $out
report_cell_usage -flat > $reports/cells.rpt
report_checks -path_count 20 > $reports/timing.rpt
report_wns > $reports/wns.rpt
report_tns >> $reports/wns.rpt
report_results > $reports/results.rpt
