# ============================================================================
# eco.tcl : scan enable slew repair of the revision's top
# ============================================================================

# Each mode holds scan_en constant, which hides the slew of its nets from
# repair. At the top, timing repair drove three accumulator scan enables
# from an inverter 2.2 mm away (1.69 ns at slow, against 1.0 ns), so the
# scan enable nets are repaired here with the constant lifted.
if {$level eq "volume_assembler"} {
    unset_case_analysis [get_ports scan_en]
    repair_design -slew_margin 15 -cap_margin 15
    set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]
}
