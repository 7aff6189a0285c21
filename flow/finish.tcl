# ============================================================================
# finish.tcl : fill, final database, netlist and parasitics
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db $results/5_3_eco.odb
set_routing_layers -signal $signal_layers

# Fill cells only: the kit's decap cells break rule M1.b
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

write_db  $results/6_1_fill.odb
write_def $results/6_1_fill.def

# final views of the layout
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $flow_dir/rc.tcl

write_db  $results/6_final.odb
write_def $results/6_final.def
write_verilog -remove_cells {sg13g2_fill_*} $results/6_final.v
write_verilog -include_pwr_gnd -remove_cells {sg13g2_fill_*} $results/6_final_pg.v

extract_parasitics -ext_model_file $rcx_rules
write_spef $results/6_final.spef
read_spef $results/6_final.spef

# checks of the final layout
source $flow_dir/checks.tcl
set markers [route_markers $results/reports/6_final_drc.rpt]
set antennas [check_antennas -report_file $results/reports/6_final_antennas.rpt]
set opens [wiring_faults]
puts "FINAL: $markers rule markers, $antennas antenna violations, $opens wiring faults"

source $flow_dir/report.tcl
report_stage 6_final
report_clock_skew > $results/reports/6_final_skew.rpt
file delete $results/reports/6_final_latency.rpt $results/reports/6_final_power.rpt
foreach corner $corners {
    report_clock_latency -corner $corner >> $results/reports/6_final_latency.rpt
    report_power -corner $corner >> $results/reports/6_final_power.rpt
}

# Static drop at the timer's default activity, fed over the TopMetal1
# straps. It stands in as an estimate where no workload activity is read.
sta::redirect_file_begin $results/reports/6_final_ir.rpt
foreach corner $corners {
    foreach net {VDD VSS} {
        puts "net $net, corner $corner"
        analyze_power_grid -net $net -corner $corner -source_type STRAPS
    }
}
sta::redirect_file_end
